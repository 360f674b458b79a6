# Picture of the top's outline for the integration notes: the L and its notch from the LEF
# abstract, the four banks from the routed DEF, and each pin group drawn where its pins lie
# usage: python outline_figure.py TECH_LEF TOP_LEF TOP_DEF PNG

import re
import sys

import klayout.db as db
import klayout.lay as lay

tech_lef, top_lef, top_def, png = sys.argv[1:5]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [tech_lef]
abstract = db.Layout()
abstract.read(top_lef, options)
macro = abstract.cell("dbm_top")
scale = abstract.dbu


def microns(box):
    return db.DBox(box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)


figure = db.Layout()
figure.dbu = 0.01
cell = figure.create_cell("dbm_top")
layers = {}


def layer(name):
    if name not in layers:
        number = len(layers) + 1
        layers[name] = (number, figure.layer(db.LayerInfo(number, 0, name)))
    return layers[name][1]


# outline
overlap = abstract.find_layer(db.LayerInfo("OVERLAP.OBS"))
for shape in macro.shapes(overlap).each():
    cell.shapes(layer("outline")).insert(shape.polygon.to_dtype(scale))
outline = db.Region(macro.begin_shapes_rec(overlap)).bbox()
width = outline.width() * scale
height = outline.height() * scale
notch = (db.Region(outline) - db.Region(macro.begin_shapes_rec(overlap))).bbox()
cell.shapes(layer("text")).insert(db.DText("notch (egress scheduler)", notch.center().x * scale,
                                           notch.center().y * scale))

# banks, from the placements in the routed DEF
size = None
with open(top_def) as text:
    for line in text:
        found = re.match(r"\s*- (u_bank\d) dbm_bank \+ \w+ \( (\d+) (\d+) \)", line)
        if found:
            name, x, y = found.group(1), int(found.group(2)) / 1000, int(found.group(3)) / 1000
            cell.shapes(layer("banks")).insert(db.DBox(x, y, x + 133.92, y + 133.92))
            cell.shapes(layer("text")).insert(db.DText(name, x + 50, y + 60))
        if line.startswith("PINS"):
            break

# Pins grow into marks 4 um deep, so a group reads as a bar along its edge.
groups = [("ig", "ingress"), ("eg", "egress"), ("sch", "scheduler"), ("clk", "scheduler"),
          ("rst_n", "scheduler"), ("pfc", "north"), ("ahb", "north"), ("hclk", "north"),
          ("hresetn", "north"), ("scan", "north"), ("test", "north")]
for index in abstract.layer_indexes():
    info = abstract.get_info(index)
    if not info.name.endswith(".LABEL"):
        continue
    for shape in macro.shapes(index).each():
        if not shape.is_text() or shape.text_string in ("VDD", "VSS"):
            continue
        name = shape.text_string
        group = next((kind for prefix, kind in groups if name.startswith(prefix)), None)
        if group is None:
            continue
        x = shape.text_pos.x * scale
        y = shape.text_pos.y * scale
        mark = db.DBox(x - 0.5, y - 0.5, x + 0.5, y + 0.5).enlarged(1.5, 1.5)
        cell.shapes(layer(group)).insert(mark)

labels = {"ingress": ("ig0, ig1 (west)", -95, 205), "egress": ("eg0, eg1 (south)", 250, -18),
          "scheduler": ("clk, rst_n, sch* (notch)", 305, 245), "north": ("pfc, ahb, hclk, scan (north)", 40, 290)}
for name, (text, x, y) in labels.items():
    cell.shapes(layer("text")).insert(db.DText(text, x, y))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", "6")
index = view.show_layout(figure, False)
colors = {"outline": 0x404040, "banks": 0x7090c0, "text": 0x000000, "ingress": 0xd04020,
          "egress": 0x209040, "scheduler": 0xc08000, "north": 0x8040c0}
for name, (number, _) in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (number, index + 1)
    properties.fill_color = colors[name]
    properties.frame_color = colors[name]
    properties.dither_pattern = 1 if name == "outline" else 0
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(-110, -30, width + 20, height + 25))
view.save_image(png, 900, 460)
