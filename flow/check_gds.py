# Hand-off layouts read back by KLayout: each level's GDS against its LEF abstract, and the banks
# inside the top's GDS against the bank's own

import os
import sys

import klayout.db as db

report = open(os.environ["VIEWS_REPORT"], "a")
failures = 0


def judge(ok, view, message):
    global failures
    line = "%s %s: %s" % ("pass" if ok else "FAIL", view, message)
    print(line)
    report.write(line + "\n")
    if not ok:
        failures += 1


def read(path, lef=False):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        return None, "missing or empty"
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if lef:
        options.lefdef_config.lef_files = [os.environ["VIEWS_TECH_LEF"]]
    try:
        layout.read(path, options)
    except RuntimeError as error:
        return None, "KLayout could not read it: %s" % str(error).splitlines()[0]
    return layout, ""


def layer(layout, name):
    index = layout.find_layer(db.LayerInfo(name))
    return index if index is not None else -1


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts["%d/%d" % (info.layer, info.datatype)] = count
    return counts


def children(cell):
    found = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        found[name] = found.get(name, 0) + instance.size()
    return found


levels = {}
for level in ("dbm_bank", "dbm_top"):
    gds_path = os.environ["VIEWS_%s_GDS" % level[4:].upper()]
    lef_path = os.environ["VIEWS_%s_LEF" % level[4:].upper()]
    gds, message = read(gds_path)
    if gds is None:
        judge(False, gds_path, message)
        continue
    lef, message = read(lef_path, lef=True)
    if lef is None:
        judge(False, lef_path, message)
        continue
    top = gds.top_cells()
    macro = lef.cell(level)
    if len(top) != 1 or top[0].name != level or macro is None:
        judge(False, "%s GDS" % level, "top cells %s, LEF macros %s, expected %s in each"
              % ([cell.name for cell in top], [cell.name for cell in lef.each_cell()], level))
        continue
    top = top[0]

    # outline: the LEF's OUTLINE shape, the GDS's die area and cell box
    outline = db.Region(macro.begin_shapes_rec(layer(lef, "OUTLINE"))).bbox()
    die_index = gds.find_layer(235, 0)
    die = db.Region(top.begin_shapes_rec(die_index)) if die_index is not None else db.Region()
    box = top.dbbox()
    judge(not die.is_empty() and die.bbox().to_dtype(gds.dbu) == outline.to_dtype(lef.dbu)
          and abs(box.width() - outline.to_dtype(lef.dbu).width()) < 0.001,
          "%s GDS" % level, "die area %s and cell box %s against the LEF's %s"
          % (die.bbox().to_dtype(gds.dbu), box, outline.to_dtype(lef.dbu)))

    # every pin of the LEF has its label in the GDS
    lef_pins = set()
    gds_pins = set()
    for name in ["M%d" % number for number in range(1, 10)]:
        index = layer(lef, name + ".LABEL")
        if index >= 0:
            for shape in macro.shapes(index).each():
                if shape.is_text():
                    lef_pins.add(shape.text_string)
        info_index = gds.find_layer(int(name[1:]) * 10 if name != "M1" else 19, 2)
        if info_index is not None:
            for shape in top.shapes(info_index).each():
                if shape.is_text():
                    gds_pins.add(shape.text_string)
    missing = sorted(lef_pins - gds_pins)
    judge(len(lef_pins) > 0 and not missing, "%s GDS" % level,
          "%d pin labels of the LEF, %d of them missing in the GDS%s"
          % (len(lef_pins), len(missing), " (%s)" % ", ".join(missing[:10]) if missing else ""))
    levels[level] = (gds, top, lef, macro)

# the banks in the top's GDS
if "dbm_bank" in levels and "dbm_top" in levels:
    bank_gds, bank, _, _ = levels["dbm_bank"]
    top_gds, top, top_lef, top_macro = levels["dbm_top"]
    merged = top_gds.cell("dbm_bank")
    placed = children(top).get("dbm_bank", 0)
    if merged is None:
        judge(False, "dbm_top GDS", "no cell dbm_bank in it")
    else:
        same = shape_counts(top_gds, merged) == shape_counts(bank_gds, bank) and children(merged) == children(bank)
        judge(same and placed == 4 and merged.bbox().area() > 0, "dbm_top GDS",
              "dbm_bank placed %d times, %d shapes and %d placed cells, %s the bank's own GDS"
              % (placed, sum(shape_counts(top_gds, merged).values()), sum(children(merged).values()),
                 "the same as in" if same else "different from"))

    # Nothing of the top may lie in the notch, which the LEF leaves out of its OVERLAP polygon.
    overlap = db.Region(top_macro.begin_shapes_rec(layer(top_lef, "OVERLAP.OBS")))
    notch = (db.Region(overlap.bbox()) - overlap).sized(-1)
    intruders = 0
    for index in top_gds.layer_indexes():
        if top_gds.get_info(index).layer == 235:
            continue
        iterator = top.begin_shapes_rec_touching(index, notch.bbox().to_dtype(top_lef.dbu).to_itype(top_gds.dbu))
        intruders += sum(1 for _ in iterator.each())
    judge(not overlap.is_empty() and intruders == 0, "dbm_top GDS",
          "%d shapes in the notch of %s" % (intruders, notch.bbox().to_dtype(top_lef.dbu)))

    # The kit has no layout of its SRAMs, so their cells are empty in both GDS.
    empty = sorted({cell.name for gds, cell, _, _ in levels.values()
                    for cell in [gds.cell(index) for index in cell.each_child_cell()]
                    if cell.is_empty() or cell.bbox().empty()})
    line = "note GDS: cells without layout, placed as empty boxes: %s" % ", ".join(empty)
    print(line)
    report.write(line + "\n")

report.close()
if failures:
    sys.stderr.write("views: %d layout checks failed\n" % failures)
    sys.exit(1)
