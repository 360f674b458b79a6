#!/usr/bin/env python3
"""Bank port budgets of the sign-off configuration against the pin times of the four placements.

A budget counts from the mean clock arrival at the bank's registers. An input's figure is its
arrival at the bank pin after that mean, and an output's is the time the top takes from the pin to
its capture register, before the same mean plus a period less the setup uncertainty. The slow
corner judges the window's upper end (setup), the fast corner its lower end (hold).

Usage: budgets.py groups CONFIG GROUPS
       budgets.py table CONFIG GROUPS FOLDER REPORT
"""
import pathlib
import sys
import tomllib

BANKS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")
CORNERS = {"slow": ("SS", "setup"), "fast": ("FF", "hold")}
SOURCES = ("views", "flat")
PATH_KEYS = {"start", "end", "clock", "launch", "top", "along", "straight", "slew", "cells"}
PORT_KEYS = {"name", "modes", "input_ns", "output_ns", "driver", "load_ff", "against"}


def stop(message):
    raise SystemExit(f"budgets: {message}")


def read_config(path):
    try:
        config = tomllib.loads(pathlib.Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop(f"{path}: {error}")
    if "include" in config:
        limits = read_config(config["include"])
        config.setdefault("timing", {}).setdefault("clock", []).extend(limits.get("timing", {}).get("clock", []))
    return config


def port_groups(config):
    groups = []
    for entry in config.get("timing", {}).get("port", []):
        unknown = set(entry) - PORT_KEYS
        if unknown:
            stop(f"a [[timing.port]] entry has keys that this check does not judge: {sorted(unknown)}")
        if entry.get("against", "mean") != "mean":
            stop(f"{entry['name']} counts against '{entry['against']}', and only the mean is judged here")
        if "func" not in entry.get("modes", ["func"]):
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        windows = {}
        for key in ("input_ns", "output_ns"):
            if key in entry:
                low, high = entry[key]
                windows[key[:-3]] = (1000.0 * low, 1000.0 * high)
        groups.append((len(groups) + 1, names, windows))
    if not groups:
        stop("no [[timing.port]] group of mode func")
    return groups


def clock_limits(config):
    for entry in config.get("timing", {}).get("clock", []):
        if entry.get("name") in ("clk", "*") and "func" in entry.get("modes", ["func"]):
            hold, setup = entry["uncertainty_ns"]
            return 1000.0 * entry["period_ns"], 1000.0 * setup, 1000.0 * hold
    stop("no [[timing.clock]] entry of clk in mode func")


def write_groups(config_path, groups_path):
    lines = []
    for index, names, windows in port_groups(read_config(config_path)):
        lines.append(f"{index} {int('input' in windows)} {int('output' in windows)} {' '.join(names)}")
    pathlib.Path(groups_path).write_text("\n".join(lines) + "\n")


def read_figures(path):
    """The records of one session: clocks, latencies, worst pins and pins in no group."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        stop(f"{path}: {error}")
    if not lines or lines[-1] != "done":
        stop(f"{path} is incomplete: the session did not reach its end")
    found = {"clock": {}, "latency": {}, "worst": {}, "untimed": set(), "unjudged": set(), "period": None}
    for line in lines[:-1]:
        words = line.split()
        try:
            if words[0] == "period" and len(words) == 2:
                found["period"] = float(words[1])
            elif words[0] in ("clock", "latency") and len(words) in (3, 5):
                found[words[0]][words[1]] = float(words[2])
            elif words[0] == "worst" and len(words) == 6 + len(PATH_KEYS):
                details = dict(word.split("=", 1) for word in words[6:])
                if set(details) != PATH_KEYS:
                    raise ValueError
                details.update(pin=words[4], time=float(words[5]))
                found["worst"][(words[1], int(words[2]), words[3])] = details
            elif words[0] == "untimed" and len(words) == 4:
                found["untimed"].add((words[1], int(words[2]), words[3]))
            elif words[0] == "unjudged" and len(words) == 3:
                found["unjudged"].add(words[2])
            else:
                raise ValueError
        except ValueError:
            stop(f"unparsed line in {path}: {line}")
    return found


def figure(direction, check, time, mean, period, setup, hold):
    """The budget figure of an arrival (input) or required time (output) at a bank pin."""
    if direction == "input":
        return time - mean
    if check == "setup":
        return period - setup - (time - mean)
    return mean + hold - time


def margin(window, value, check):
    low, high = window
    return high - value if check == "setup" else value - low


def path_lines(direction, details, mean):
    def after_mean(time):
        return "-" if time == "-" else f"{float(time) - mean:+.1f} ps"

    cells = [cell.split(":") for cell in details["cells"].split(",") if cell]
    repeaters = sum(1 for name, ref in cells if ref.startswith(("BUF", "INV", "HB")))
    if direction == "input":
        timing = (f"register clock {after_mean(details['clock'])} and its output {after_mean(details['launch'])} "
                  f"after the bank's mean, {details['top']} ps from there to the pin")
    else:
        timing = f"register clock {after_mean(details['clock'])} after the bank's mean, {details['top']} ps from the pin to it"
    length = "" if details["along"] == "-" else f", {details['along']} um along them ({details['straight']} um straight)"
    lines = [f"      from {details['start']}", f"      to   {details['end']}", f"      {timing}",
             f"      slew at the pin {details['slew']} ps, {len(cells)} top cells ({repeaters} buffers or inverters){length}"]
    names = [f"{name} ({ref})" for name, ref in cells]
    for start in range(0, len(names), 3):
        lines.append("        " + ", ".join(names[start:start + 3]))
    return lines


def write_table(config_path, groups_path, folder, report_path):
    config = read_config(config_path)
    groups = port_groups(config)
    period, setup, hold = clock_limits(config)
    written = [line.split(maxsplit=3) for line in pathlib.Path(groups_path).read_text().splitlines()]
    if [(int(index), names.split()) for index, _, _, names in written] != [(index, names) for index, names, _ in groups]:
        stop(f"{groups_path} does not hold the groups of {config_path}")

    sessions = {}
    for corner in CORNERS:
        for source in SOURCES + ("bank",):
            sessions[source, corner] = read_figures(pathlib.Path(folder) / f"{source}_{corner}.txt")
    means = {}
    for (source, corner), found in sessions.items():
        if source == "bank":
            continue
        if found["period"] != period:
            stop(f"{source} at {corner}: clk has a period of {found['period']} ps, the limits {period} ps")
        for bank in BANKS:
            if bank not in found["clock"]:
                stop(f"{source} at {corner}: no clock of {bank}")
            latency = 0.0
            if source == "views":
                latency = sessions["bank", corner]["latency"].get(bank)
                if latency is None:
                    stop(f"bank at {corner}: no clock latency for {bank}")
            means[source, corner, bank] = found["clock"][bank] + latency

    rows = []
    for index, names, windows in groups:
        for direction, window in sorted(windows.items()):
            for corner, (corner_name, check) in CORNERS.items():
                for bank in BANKS:
                    row = {"group": index, "name": names[0], "direction": direction, "check": check,
                           "bank": bank, "corner": corner_name,
                           "budget": window[1] if check == "setup" else window[0]}
                    for source in SOURCES:
                        key = (bank, index, direction)
                        if key in sessions[source, corner]["untimed"]:
                            stop(f"group {index}: no {direction} of {bank} has a timed path in {source} at {corner}")
                        if key not in sessions[source, corner]["worst"]:
                            stop(f"group {index}: {source} at {corner} gives no figure for {bank}")
                        details = sessions[source, corner]["worst"][key]
                        mean = means[source, corner, bank]
                        value = figure(direction, check, details["time"], mean, period, setup, hold)
                        row[source] = (value, margin(window, value, check), details, mean)
                    row["pass"] = all(row[source][1] >= 0 for source in SOURCES)
                    rows.append(row)

    failed = [row for row in rows if not row["pass"]]
    lines = ["Bank port budgets against the four placements, mode func (ps)", "",
             "Figures count from the mean clock arrival at each bank's registers: inputs give the arrival at",
             "the bank pin, outputs the time the top takes from the pin to its register. 'views' is the top",
             "with the bank's Liberty view, 'flat' both netlists with their parasitics. A margin below zero",
             "breaks the budget.", ""]
    for index, names, windows in groups:
        text = ", ".join(f"{key} [{low / 1000:.3f}, {high / 1000:.3f}] ns" for key, (low, high) in sorted(windows.items()))
        text = text or "no window, not judged"
        lines.append(f"  group {index}: {' '.join(names)}: {text}")
    lines.append("")
    lines.append("  clock mean (views / flat), ps: " + "; ".join(
        f"{bank} SS {means['views', 'slow', bank]:.1f} / {means['flat', 'slow', bank]:.1f}, "
        f"FF {means['views', 'fast', bank]:.1f} / {means['flat', 'fast', bank]:.1f}" for bank in BANKS))
    lines.append("")
    header = (f"{'result':6} {'group':14} {'dir':6} {'check':5} {'bank':7} {'corner':6} {'budget':>7} "
              f"{'views':>7} {'margin':>7} {'flat':>7} {'margin':>7}  limiting pin (flat)")
    lines += [header, "-" * len(header)]
    for row in rows:
        lines.append(f"{'pass' if row['pass'] else 'FAIL':6} {str(row['group']) + ' ' + row['name']:14} "
                     f"{row['direction']:6} {row['check']:5} {row['bank']:7} {row['corner']:6} {row['budget']:7.1f} "
                     f"{row['views'][0]:7.1f} {row['views'][1]:7.1f} {row['flat'][0]:7.1f} {row['flat'][1]:7.1f}  "
                     f"{row['flat'][2]['pin']}")
    unjudged = sorted(set().union(*(found["unjudged"] for found in sessions.values())))
    lines += ["", f"Pins in no group with a window of their direction: {', '.join(unjudged) or 'none'}"]

    if failed:
        lines += ["", "Limiting paths of the rows that break their budget"]
    for row in failed:
        lines.append(f"  group {row['group']} {row['direction']} {row['check']} {row['bank']} {row['corner']}")
        for source in SOURCES:
            value, left, details, mean = row[source]
            lines.append(f"    {source}: {details['pin']} figure {value:.1f}, margin {left:.1f}")
            lines += path_lines(row['direction'], details, mean)

    if failed:
        worst = min(failed, key=lambda row: min(row[source][1] for source in SOURCES))
        left = min(worst[source][1] for source in SOURCES)
        summary = (f"budgets: FAIL, {len(failed)} of {len(rows)} rows break their budget, worst {left:.1f} ps "
                   f"(group {worst['group']} {worst['name']} {worst['direction']} {worst['check']} at "
                   f"{worst['bank']}, {worst['corner']})")
    else:
        least = min(min(row[source][1] for source in SOURCES) for row in rows)
        summary = f"budgets: pass, {len(rows)} rows within their budget, least margin {least:.1f} ps"
    lines += ["", summary]
    pathlib.Path(report_path).write_text("\n".join(lines) + "\n")
    print(summary)
    return not failed


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "groups":
        write_groups(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "table":
        sys.exit(0 if write_table(*sys.argv[2:]) else 1)
    else:
        stop(__doc__.split("Usage: ")[1])
