#!/usr/bin/env python3
"""Budget view of the bank: its extracted Liberty view with the port arcs set by its budgets.

Every pin of a port group of mode func gets the arcs that make the top's own setup and hold checks
at that pin the budget's. The clock pin, the pins in no group or named by a KEPT pattern, the
capacitances, the output slews and the rest of the extracted view stay as they are.

Usage: budget_view.py CONFIG SDC LATENCY EXTRACTED OUTPUT [KEPT...]
"""
import fnmatch
import pathlib
import re
import sys

from budgets import clock_limits, port_groups, read_config, read_figures, stop

PIN = re.compile(r'\s*pin\("([^"]+)"\)\s*\{\s*$')
DERATE = re.compile(r"^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$")


def cell_derates(sdc_path):
    """The early and late derates of every cell delay, which the top puts on the bank's arcs too."""
    found = {}
    for line in pathlib.Path(sdc_path).read_text().splitlines():
        match = DERATE.match(line.strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"early", "late"}:
        stop(f"{sdc_path} sets no early and late derate on all cell delays")
    return found["early"], found["late"]


def bank_latency(path):
    """The bank's clock latency from its pin to the mean of its registers, as the budgets take it."""
    latencies = read_figures(path)["latency"]
    if not latencies:
        stop(f"{path} holds no clock latency")
    return sum(latencies.values()) / len(latencies)


def arc_values(groups, period, setup, hold, latency, early, late):
    """Per group and direction, the constraint or clock-to-output values that stand for its window.

    An input's setup check at the pin then reads arrival <= pin clock + latency + upper end, and its
    hold check arrival >= pin clock + latency + lower end. An output leaves at the pin clock plus
    latency plus the cycle less the setup uncertainty less the upper end of its window, so the top
    keeps exactly that upper end from the pin to its register, and at the earliest the lower end's
    mirror image on the hold side. The top derates the bank's clock-to-output like every cell delay,
    so those values are given before the derate.

    The top's checks take the early or the late clock at the pin, less the common path's share,
    where the budgets take the midway. On the top of the release run r30 the view's slacks at the
    limiting pins were 4 to 18 ps below the budget margins at SS, and at FF between 5 ps above and
    12 ps below them.
    """
    values = {}
    for index, names, windows in groups:
        if "input" in windows:
            low, high = windows["input"]
            values[index, "input"] = {"setup_rising": period - setup - latency - high,
                                      "hold_rising": latency + low - hold}
        if "output" in windows:
            low, high = windows["output"]
            values[index, "output"] = {"late": (latency + period - setup - high) / late,
                                       "early": (latency + hold - low) / early}
    return values


def split_items(lines):
    """The lines inside a group as items: single attribute lines and whole subgroups."""
    items = []
    depth = 0
    for line in lines:
        if depth == 0:
            items.append([line])
        else:
            items[-1].append(line)
        depth += line.count("{") - line.count("}")
    if depth:
        stop("unbalanced braces in a pin group of the extracted view")
    return items


def attribute(item, name):
    for line in item:
        match = re.match(rf"\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if match:
            return match.group(1)
    return None


def scalar(indent, name, value):
    return [f"{indent}{name}(scalar) {{", f'{indent}  values("{value:.2f}");', f"{indent}}}"]


def constraint_arc(indent, timing_type, value):
    inner = indent + "  "
    return ([f"{indent}timing() {{", f'{inner}related_pin : "clk";', f"{inner}timing_type : {timing_type};"]
            + scalar(inner, "rise_constraint", value) + scalar(inner, "fall_constraint", value) + [f"{indent}}}"])


def output_arc(item, value):
    """A clock-to-output group with its delays set to one value and its slew tables kept."""
    head, body, tail = item[0], split_items(item[1:-1]), item[-1]
    lines = [head]
    for sub in body:
        name = sub[0].strip().split("(")[0]
        if name in ("cell_rise", "cell_fall"):
            lines += scalar(re.match(r"\s*", sub[0]).group(0), name, value)
        else:
            lines += sub
    return lines + [tail]


def budget_pin(lines, direction, value):
    """One pin group with its arcs from clk replaced by those of its window."""
    head, body, tail = lines[0], split_items(lines[1:-1]), lines[-1]
    written = []
    arcs = 0
    indent = re.match(r"\s*", head).group(0) + "  "
    for item in body:
        if not item[0].strip().startswith("timing()"):
            written.append(item)
            continue
        if attribute(item, "related_pin") != "clk":
            stop(f"{head.strip()} has an arc from {attribute(item, 'related_pin')}, not from clk")
        kind = attribute(item, "timing_type")
        if direction == "input" and kind in ("setup_rising", "hold_rising"):
            arcs += 1
        elif direction == "output" and kind == "rising_edge":
            # the early clock-to-output stands in the group with an sdf_cond
            written.append(output_arc(item, value["early" if attribute(item, "sdf_cond") else "late"]))
            arcs += 1
        else:
            stop(f"{head.strip()} has a {kind} arc, which the budget view has no value for")
    if direction == "input":
        written += [constraint_arc(indent, kind, value[kind]) for kind in ("hold_rising", "setup_rising")]
    if arcs != 2:
        stop(f"{head.strip()} has {arcs} arcs from clk, where the extracted view gives two to every timed pin")
    return [head] + [line for item in written for line in item] + [tail]


def named(patterns, name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def pin_group(groups, name, direction, kept):
    """The first group that names the pin and has a window of its direction, as the budget check takes it."""
    if named(kept, name):
        return None
    for index, names, windows in groups:
        if direction in windows and named(names, name):
            return index
    return None


def write_view(config_path, sdc_path, latency_path, extracted_path, output_path, *kept):
    config = read_config(config_path)
    groups = port_groups(config)
    period, setup, hold = clock_limits(config)
    early, late = cell_derates(sdc_path)
    latency = bank_latency(latency_path)
    values = arc_values(groups, period, setup, hold, latency, early, late)

    lines = pathlib.Path(extracted_path).read_text().splitlines()
    if not any(line.strip() == 'time_unit : "1ps";' for line in lines[:40]):
        stop(f"{extracted_path} does not count time in ps")
    library = pathlib.Path(output_path).stem
    source = pathlib.Path(extracted_path).stem

    # what each value stands for
    notes = [f"/* Budget view {library}, written by flow/budget_view.py from {source} and the bank's",
             "   port budgets of mode func, for the top's repair stages only.",
             f"   Times in ps: period {period:.0f}, setup uncertainty {setup:.0f}, hold uncertainty {hold:.0f},",
             f"   clock latency L from the clk pin to the mean of the registers {latency:.2f},",
             f"   cell delay derates {early:.2f} early and {late:.2f} late.",
             "   Input window [low, high]: setup = period - setup uncertainty - L - high,",
             "   hold = L + low - hold uncertainty.",
             "   Output window [low, high]: late = (L + period - setup uncertainty - high) / late derate,",
             "   early = (L + hold uncertainty - low) / early derate."]
    for index, names, windows in groups:
        for direction in sorted(windows):
            text = ", ".join(f"{kind} {number:.2f}" for kind, number in values[index, direction].items())
            low, high = windows[direction]
            notes.append(f"   group {index} ({' '.join(names)}), {direction} [{low:.0f}, {high:.0f}]: {text}")
    if kept:
        notes.append(f"   Pins that keep their extracted arcs: {' '.join(kept)}")
    notes[-1] += " */"

    written = []
    counts = {}
    position = 0
    while position < len(lines):
        line = lines[position]
        match = PIN.match(line)
        if not match:
            written.append(line.replace(f"library ({source})", f"library ({library})"))
            position += 1
            continue
        end = position
        depth = 0
        while True:
            depth += lines[end].count("{") - lines[end].count("}")
            if depth == 0:
                break
            end += 1
            if end == len(lines):
                stop(f"pin {match.group(1)} of {extracted_path} is not closed")
        block = lines[position:end + 1]
        position = end + 1
        name = match.group(1)
        direction = attribute(block, "direction")
        index = pin_group(groups, name, direction, kept)
        if index is None:
            written += block
            continue
        written += budget_pin(block, direction, values[index, direction])
        counts[index, direction] = counts.get((index, direction), 0) + 1

    for index, names, windows in groups:
        for direction in windows:
            if (index, direction) not in counts and not all(named(kept, name) for name in names):
                stop(f"group {index} has an {direction} window but no {direction} pin of the view")
    pathlib.Path(output_path).write_text("\n".join(notes + written) + "\n")
    print(f"budget view {output_path}: L {latency:.2f} ps, "
          + ", ".join(f"group {index} {direction} {count} pins" for (index, direction), count in sorted(counts.items())))


if __name__ == "__main__":
    if len(sys.argv) < 6:
        stop(__doc__.split("Usage: ")[1])
    write_view(*sys.argv[1:])
