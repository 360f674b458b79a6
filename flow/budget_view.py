#!/usr/bin/env python3
"""Budget view of the bank: its extracted Liberty view with the port arcs held to its budgets.

Every pin of a port group of mode func gets arcs that make the top's own setup and hold checks at
that pin at least as strict as the budget's, and as the extracted view's. The clock pin, the pins in no group or named by a KEPT pattern, the
capacitances, the output slews and the rest of the extracted view stay as they are.

Every input's hold constraint asks for HOLD_MARGIN ps (an environment variable, 0 if unset) over the
window's lower end, since the top's hold checks against the view read up to 5 ps better than the
budget check (see arc_values).

Usage: budget_view.py CONFIG SDC LATENCY EXTRACTED OUTPUT [KEPT...]
"""
import os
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


def arc_values(groups, period, setup, hold, latency, early, late, margin=0.0):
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
                                      "hold_rising": latency + low + margin - hold}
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


def bounded(item, tables, bound, stricter, tally):
    """A timing group with every value of its delay or constraint tables held to the budget's bound.

    The bound replaces a value only where it is the stricter of the two, so that a repair against
    the view never leaves the bank's own timing broken. tally counts the values that the bank's own
    timing kept.
    """
    head, body, tail = item[0], split_items(item[1:-1]), item[-1]
    lines = [head]
    for sub in body:
        if sub[0].strip().split("(")[0] not in tables:
            lines += sub
            continue
        lines.append(sub[0])
        for line in sub[1:-1]:
            def bound_values(match):
                values = [float(text) for text in match.group(1).split(",")]
                tally[0] += sum(1 for value in values if stricter(value, bound) == value)
                tally[1] += len(values)
                return '"' + ",".join(f"{stricter(value, bound):.2f}" for value in values) + '"'
            lines.append(re.sub(r'"([^"]*)"', bound_values, line))
        lines.append(sub[-1])
    return lines + [tail]


def budget_pin(lines, direction, value, tally):
    """One pin group with its arcs from clk held to the window's values."""
    head, body, tail = lines[0], split_items(lines[1:-1]), lines[-1]
    written = []
    arcs = 0
    for item in body:
        if not item[0].strip().startswith("timing()"):
            written.append(item)
            continue
        if attribute(item, "related_pin") != "clk":
            stop(f"{head.strip()} has an arc from {attribute(item, 'related_pin')}, not from clk")
        kind = attribute(item, "timing_type")
        if direction == "input" and kind in ("setup_rising", "hold_rising"):
            item = bounded(item, ("rise_constraint", "fall_constraint"), value[kind], max, tally[kind])
        elif direction == "output" and kind == "rising_edge":
            # the early clock-to-output stands in the group with an sdf_cond
            edge = "early" if attribute(item, "sdf_cond") else "late"
            item = bounded(item, ("cell_rise", "cell_fall"), value[edge], min if edge == "early" else max,
                           tally[edge])
        else:
            stop(f"{head.strip()} has a {kind} arc, which the budget view has no value for")
        written.append(item)
        arcs += 1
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
    try:
        margin = float(os.environ.get("HOLD_MARGIN", "0"))
    except ValueError:
        stop(f"HOLD_MARGIN {os.environ['HOLD_MARGIN']!r} is not a number of ps")
    values = arc_values(groups, period, setup, hold, latency, early, late, margin)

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
             f"   hold = L + low + margin - hold uncertainty, with a margin of {margin:.0f}.",
             "   Output window [low, high]: late = (L + period - setup uncertainty - high) / late derate,",
             "   early = (L + hold uncertainty - low) / early derate.",
             "   Constraints and late clock-to-output are no less than these, early clock-to-output no more.",
             "   Where the extracted value is the stricter one, it stays (its share in parentheses)."]

    written = []
    counts = {}
    tallies = {}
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
        tally = tallies.setdefault((index, direction), {kind: [0, 0] for kind in values[index, direction]})
        written += budget_pin(block, direction, values[index, direction], tally)
        counts[index, direction] = counts.get((index, direction), 0) + 1

    for index, names, windows in groups:
        for direction in windows:
            if (index, direction) not in counts and not all(named(kept, name) for name in names):
                stop(f"group {index} has an {direction} window but no {direction} pin of the view")

    for index, names, windows in groups:
        for direction in sorted(windows):
            if (index, direction) not in tallies:
                continue
            text = ", ".join(f"{kind} {number:.2f} ({100.0 * tallies[index, direction][kind][0] / tallies[index, direction][kind][1]:.0f}%)"
                             for kind, number in values[index, direction].items())
            low, high = windows[direction]
            notes.append(f"   group {index} ({' '.join(names)}), {direction} [{low:.0f}, {high:.0f}]: {text}")
    if kept:
        notes.append(f"   Pins that keep their extracted arcs: {' '.join(kept)}")
    notes[-1] += " */"
    pathlib.Path(output_path).write_text("\n".join(notes + written) + "\n")
    print(f"budget view {output_path}: L {latency:.2f} ps, "
          + ", ".join(f"group {index} {direction} {count} pins" for (index, direction), count in sorted(counts.items())))


if __name__ == "__main__":
    if len(sys.argv) < 6:
        stop(__doc__.split("Usage: ")[1])
    write_view(*sys.argv[1:])
