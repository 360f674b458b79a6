#!/usr/bin/env python3
"""Port windows of the sign-off configuration against the port delays of the written constraints"""
import pathlib
import re
import sys
import tomllib
from collections import defaultdict

TOLERANCE_PS = 0.1
SHOWN = 3
DELAY_COMMANDS = {"set_input_delay": "input", "set_output_delay": "output"}
DIRECTIONS = {"input": ("input",), "output": ("output",), "tristate": ("output",), "bidirect": ("input", "output")}
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")


class Unread(Exception):
    pass


def stop(message):
    print(f"windows: FAIL, {message}")
    sys.exit(1)


def read_ports(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        stop(f"{path}: {error}")
    unit = None
    ports = {}
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == "time_unit" and NUMBER.fullmatch(words[1]):
            unit = float(words[1])
        elif len(words) == 2 and words[0] in DIRECTIONS:
            ports[words[1]] = words[0]
        else:
            stop(f"unparsed line in {path}: {line}")
    if unit is None or not ports:
        stop(f"{path} names no time unit or no port")
    return unit, ports


def words(text):
    """Tcl words of one command, each bracket or brace kept whole."""
    found = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        start = position
        depth = 0
        while position < len(text) and (depth or not text[position].isspace()):
            if text[position] in "[{":
                depth += 1
            elif text[position] in "]}":
                depth -= 1
                if depth < 0:
                    raise Unread("unbalanced brackets")
            position += 1
        if depth:
            raise Unread("unbalanced brackets")
        found.append(text[start:position])
    return found


def objects(word, command):
    """The names in [get_ports {a b}], or in a [list ...] of those."""
    match = re.fullmatch(r"\[(\w+)\s+(.*)\]", word, re.S)
    if not match:
        raise Unread(f"'{word}' is no object query")
    if match[1] == "list":
        return [name for inner in words(match[2]) for name in objects(inner, command)]
    if match[1] != command:
        raise Unread(f"{match[1]} where {command} was expected")
    names = []
    for inner in words(match[2]):
        braced = inner.startswith("{") and inner.endswith("}")
        inner = inner[1:-1] if braced else inner
        if inner.startswith("-") or re.search(r"[*?\\${}]" if braced else r"[][*?\\${}]", inner):
            raise Unread(f"'{inner}' is no plain name")
        names.extend(inner.split())
    return names


def read_delay(text, ports, unit):
    """Kind, clock, sides, edges, value in ps and port names of one port delay command."""
    command, *rest = words(text)
    if command not in DELAY_COMMANDS:
        raise Unread("a port delay inside another command")
    value = clock = None
    sides, edges, names = set(), set(), []
    rest = iter(rest)
    for word in rest:
        if word in ("-min", "-max"):
            sides.add(word[1:])
        elif word in ("-rise", "-fall"):
            edges.add(word[1:])
        elif word == "-add_delay":
            continue
        elif word == "-clock":
            clocks = objects(next(rest, ""), "get_clocks")
            if len(clocks) != 1:
                raise Unread("not one clock")
            clock = clocks[0]
        elif word == "-reference_pin":
            if not re.fullmatch(r"\[get_pins\s+.+\]", next(rest, ""), re.S):
                raise Unread("no pin after -reference_pin")
        elif word.startswith("["):
            names += objects(word, "get_ports")
        elif value is None and NUMBER.fullmatch(word):
            value = float(word) * unit * 1e12
        else:
            raise Unread(f"'{word}' is not read here")
    if value is None or clock is None or not names:
        raise Unread("no value, clock or port")
    stray = [name for name in names if name not in ports]
    if stray:
        raise Unread(f"{stray[0]} is no port of the design")
    return DELAY_COMMANDS[command], clock, sides or {"min", "max"}, edges or {"rise", "fall"}, value, names


def read_constraints(path, ports, unit):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        stop(f"{path}: {error}")
    delays = defaultdict(lambda: {"clocks": set(), "values": defaultdict(set)})
    unread = []
    text = ""
    for number, line in enumerate(lines, 1):
        if not text:
            first = number
        if line.endswith("\\"):
            text += line[:-1] + " "
            continue
        text, command = "", (text + line).strip()
        if command.startswith("#") or not any(name in command for name in DELAY_COMMANDS):
            continue
        try:
            kind, clock, sides, edges, value, names = read_delay(command, ports, unit)
        except Unread as error:
            unread.append(f"line {first} not read, {error}: {command[:100]}")
            continue
        for name in names:
            delays[(name, kind)]["clocks"].add(clock)
            for side in sides:
                for edge in edges:
                    delays[(name, kind)]["values"][(side, edge)].add(value)
    if text:
        unread.append(f"line {first} not read, it ends in a continuation")
    return delays, unread


def read_entries(path, seen):
    if path in seen:
        stop(f"{path} includes itself")
    try:
        config = tomllib.loads(pathlib.Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop(f"{path}: {error}")
    entries = config.get("timing", {}).get("port", [])
    included = config.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        entries = entries + read_entries(other, seen | {path})
    return entries


def window(entry, key):
    value = entry.get(key)
    if value is None:
        return None
    if len(value) != 2 or not all(isinstance(end, (int, float)) and not isinstance(end, bool) for end in value):
        stop(f"{entry.get('name')}: {key} is not [low, high]")
    return (1000.0 * value[0], 1000.0 * value[1])


def read_groups(path):
    groups = []
    for entry in read_entries(path, frozenset()):
        if "func" not in entry.get("modes", ["func"]):
            continue
        names = entry.get("name")
        names = [names] if isinstance(names, str) else names
        if not names or not all(isinstance(name, str) for name in names):
            stop(f"a [[timing.port]] entry of {path} has no list of names")
        windows = {}
        for kind in ("input", "output"):
            found = window(entry, f"{kind}_ns")
            if found:
                windows[kind] = found
        groups.append({"names": names, "windows": windows})
    if not groups:
        stop(f"{path} has no [[timing.port]] entry in mode func")
    return groups


def matcher(pattern):
    expression = re.compile("".join(".*" if character == "*" else "." if character == "?" else re.escape(character)
                                    for character in pattern))
    return lambda name: expression.fullmatch(name) or expression.fullmatch(re.sub(r"\[\d+\]$", "", name))


def order(key):
    name, kind = key
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match[1], int(match[2]), kind) if match else (name, -1, kind)


def apart(first, second):
    return any(abs(one - other) > TOLERANCE_PS for one, other in zip(first, second))


def plural(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def span(low_high):
    return f"{low_high[0]:.1f} to {low_high[1]:.1f} ps"


def compare(kind, expected, record):
    if record is None:
        return f"{kind} window {span(expected)}, no {kind} delay in the SDC"
    if expected is None:
        return f"{kind} delay in the SDC, no {kind} window in the configuration"
    if len(record["clocks"]) > 1:
        return f"{kind} delays against {len(record['clocks'])} clocks in the SDC"
    for side, end in zip(("min", "max"), expected):
        values = [record["values"].get((side, edge), set()) for edge in ("rise", "fall")]
        if not all(values):
            return f"no -{side} {kind} delay in the SDC"
        if len(values[0] | values[1]) > 1:
            return f"-{side} {kind} delays of {len(values[0] | values[1])} values in the SDC"
        value = next(iter(values[0]))
        if abs(value - end) > TOLERANCE_PS:
            return f"-{side} {kind} {value:.1f} ps in the SDC, {end:.1f} ps in the configuration"
    return None


def main(arguments):
    if len(arguments) != 3:
        stop("usage: check_windows.py CONSTRAINTS PORTS CONFIGURATION")
    constraints, ports_file, config = arguments
    unit, ports = read_ports(ports_file)
    delays, unread = read_constraints(constraints, ports, unit)
    groups = read_groups(config)

    # The first group that gives a port a window of its kind binds it, as in the sign-off. A group
    # without windows needs only to match some port.
    bound = {}
    member = {}
    empty = defaultdict(list)
    conflicts = defaultdict(dict)
    for index, group in enumerate(groups):
        for pattern in group["names"]:
            matches = matcher(pattern)
            hits = [name for name in ports if matches(name)]
            kinds = group["windows"] or ("input", "output")
            if not any(kind in kinds for name in hits for kind in DIRECTIONS[ports[name]]):
                empty[index].append(pattern)
            for name in hits:
                member.setdefault(name, index)
                for kind in DIRECTIONS[ports[name]]:
                    if kind not in group["windows"]:
                        continue
                    earlier = groups[bound.setdefault((name, kind), index)]
                    if apart(earlier["windows"][kind], group["windows"][kind]):
                        conflicts[index][name] = (f"{name} {kind} {span(group['windows'][kind])} here, "
                                                  f"{span(earlier['windows'][kind])} in {' '.join(earlier['names'])}")

    # every port delay against its window
    problems = defaultdict(list)
    failed = set()
    for name, kind in sorted(set(bound) | set(delays), key=order):
        owner = bound.get((name, kind), member.get(name))
        expected = groups[owner]["windows"][kind] if (name, kind) in bound else None
        message = compare(kind, expected, delays.get((name, kind)))
        if message:
            problems[owner].append(f"{name} {message}")
            failed.add(name)

    # one line a group
    for index, group in enumerate(groups):
        label = " ".join(group["names"])
        counts = defaultdict(int)
        for name, kind in bound:
            if bound[(name, kind)] == index:
                counts[kind] += 1
        if group["windows"]:
            summary = ", ".join(f"{kind} {span(low_high)} on {plural(counts[kind], 'port')}"
                                for kind, low_high in group["windows"].items())
        else:
            summary = f"no window on {plural(sum(1 for name in member if member[name] == index), 'port')}"
        details = [f"pattern {pattern} matches no port" for pattern in empty.get(index, [])]
        details += [conflicts[index][name] for name in sorted(conflicts.get(index, {}))]
        details += problems.get(index, [])
        print(f"{label}: {summary}, {'FAIL' if details else 'agree'}")
        for line in details[:SHOWN]:
            print(f"  {line}")
        if len(details) > SHOWN:
            print(f"  and {len(details) - SHOWN} more")

    if None in problems:
        print(f"no group: FAIL on {plural(len(problems[None]), 'port delay')}")
        for line in problems[None][:SHOWN]:
            print(f"  {line}")
    for line in unread:
        print(line)

    # verdict
    checked = {name for name, kind in bound} | {name for name, kind in delays}
    faults = []
    if failed:
        faults.append(f"{len(failed)} of {plural(len(checked), 'port')} differ")
    if empty:
        faults.append(f"{plural(sum(len(patterns) for patterns in empty.values()), 'pattern')} matching no port")
    if conflicts:
        faults.append(f"{plural(len({name for names in conflicts.values() for name in names}), 'port')} in two groups")
    if unread:
        faults.append(f"{plural(len(unread), 'port delay line')} not read")
    if faults:
        stop(", ".join(faults))
    print(f"windows: pass, {len(checked)} ports agree")


if __name__ == "__main__":
    main(sys.argv[1:])
