#!/usr/bin/env python3
"""Gate-level change of a functional ECO, from the routed netlist and the patched synthesized one.

Both netlists are simulated on the same random values of their registers, macro outputs and input
ports. A register of the patched netlist whose next state differs from the routed one's is
changed. Its new fan-in cone is copied from the patched netlist gate by gate, down to the nets
whose values some net of the routed netlist already has, and those nets are taken as they are.
Routed cells that drive nothing afterwards are swept. The result is a Tcl file of lists for the
layout's ECO script and a text report.
"""

import argparse
import gzip
import random
import re
import subprocess
import time
import sys
from collections import defaultdict

WIDTH = 2048
MASK = (1 << WIDTH) - 1


# Liberty: the function of each output pin, and which cells hold state

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = block_at(text, match.end() - 1)
            cells[name] = read_cell(body)
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced Liberty group")


def read_cell(body):
    cell = {"inputs": [], "outputs": {}, "state": False}
    if re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body):
        cell["state"] = True
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
        pin = match.group(1)
        pin_body = block_at(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        direction = direction.group(1) if direction else ""
        function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
        if direction == "input":
            cell["inputs"].append(pin)
        elif direction == "output":
            cell["outputs"][pin] = compile_function(function.group(1)) if function else None
            if function:
                cell.setdefault("smt", {})[pin] = smt_function(function.group(1))
    return cell


def smt_function(text):
    """The function as an SMT-LIB term over its pins, written {PIN}."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expression():
        terms = [product()]
        while peek() in ("+", "^"):
            operator = take()
            right = product()
            terms = ["(%s %s %s)" % ("or" if operator == "+" else "xor", " ".join(terms), right)]
        return terms[0]

    def product():
        factors = [factor()]
        while peek() is not None and peek() not in ("+", "^", ")"):
            if peek() == "*":
                take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else "(and %s)" % " ".join(factors)

    def factor():
        token = take()
        if token == "!":
            result = "(not %s)" % factor()
        elif token == "(":
            result = expression()
            take()
        elif token == "0":
            result = "false"
        elif token == "1":
            result = "true"
        else:
            result = "{%s}" % token
        while peek() == "'":
            take()
            result = "(not %s)" % result
        return result

    return expression()


def compile_function(text):
    expression = text.strip()
    if expression in ("0", "1"):
        value = 0 if expression == "0" else MASK
        return (lambda pins: value), []
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|").replace("'", "")
    python = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda m: "p['%s']" % m.group(0), python)
    code = compile(python, "<liberty>", "eval")
    return (lambda pins: eval(code, {}, {"p": pins}) & MASK), names


# Verilog netlists: flat cells with named pins; modules of the file are flattened



def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_modules(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, re.S):
        name = match.group(1).lstrip("\\")
        modules[name] = parse_module(match.group(3))
    return modules


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def parse_module(body):
    module = {"ports": {}, "widths": {}, "cells": [], "assigns": []}
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = words[1] if len(words) > 1 else ""
            width = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", rest, re.S)
            msb, lsb = (int(width.group(1)), int(width.group(2))) if width else (None, None)
            names = width.group(3) if width else rest
            for name in names.split(","):
                name = net_name(name)
                if not name:
                    continue
                if msb is not None:
                    module["widths"][name] = (msb, lsb)
                if keyword != "wire":
                    module["ports"][name] = keyword
        elif keyword == "assign":
            left, right = words[1].split("=", 1)
            module["assigns"].append((net_name(left), net_name(right)))
        else:
            match = re.match(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError("unread statement: " + statement[:120])
            master, instance, pins = match.group(1).lstrip("\\"), match.group(2).lstrip("\\"), match.group(3)
            connections = {}
            for pin_match in re.finditer(r"\.\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
                pin = pin_match.group(1).lstrip("\\")
                value = pin_match.group(2).strip()
                if value == "":
                    continue
                if value.startswith("{"):
                    bits = [net_name(part) for part in value[1:-1].split(",")]
                    connections[pin] = bits
                else:
                    connections[pin] = net_name(value)
            module["cells"].append((master, instance, connections))
    return module


def split_statements(body):
    for statement in body.split(";"):
        yield statement.strip()


def expand_bus(name, widths):
    """A bus net named whole becomes its bits, most significant first."""
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
    part = re.match(r"(.+)\[(\d+):(\d+)\]$", name)
    if part:
        base, msb, lsb = part.group(1), int(part.group(2)), int(part.group(3))
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (base, index) for index in range(msb, lsb + step, step)]
    return [name]


class Netlist:
    """A flat netlist: each cell with its master and its pins' nets, bit by bit."""

    def __init__(self, modules, top):
        self.cells = {}
        self.assigns = []
        self.ports = {}
        module = modules[top]
        for port, direction in module["ports"].items():
            for bit in expand_bus(port, module["widths"]):
                self.ports[bit] = direction
        self.flatten(modules, module, "", {})

    def flatten(self, modules, module, prefix, outer):
        def local(net):
            if re.match(r"\d+'", net):
                return "const:" + ("1" if net.endswith("1") else "0")
            if net in outer:
                return outer[net]
            return prefix + net

        for left, right in module["assigns"]:
            for lbit, rbit in zip(expand_bus(left, module["widths"]), expand_bus(right, module["widths"])):
                self.assigns.append((local(lbit), local(rbit)))
        for master, instance, connections in module["cells"]:
            name = prefix + instance
            if master in modules:
                inner = modules[master]
                binding = {}
                for pin, value in connections.items():
                    bits = value if isinstance(value, list) else expand_bus(value, module["widths"])
                    port_bits = expand_bus(pin, inner["widths"])
                    for port_bit, bit in zip(port_bits, bits):
                        binding[port_bit] = local(bit)
                self.flatten(modules, inner, name + ".", binding)
                continue
            pins = {}
            for pin, value in connections.items():
                if isinstance(value, list):
                    for index, bit in enumerate(reversed(value)):
                        pins["%s[%d]" % (pin, index)] = local(bit)
                else:
                    bits = expand_bus(value, module["widths"])
                    if len(bits) == 1:
                        pins[pin] = local(bits[0])
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins["%s[%d]" % (pin, index)] = local(bit)
            self.cells[name] = (master, pins)


# simulation

PATTERNS = []
PATTERN_BITS = defaultdict(dict)


def add_pattern(model, copies):
    for copy in range(copies):
        index = len(PATTERNS)
        PATTERNS.append(model)
        for key, bit in model.items():
            PATTERN_BITS[key][index] = bit


def leaf_value(key):
    """Random values of a free net, then its values in the patterns that the solver found."""
    generator = random.Random(key)
    value = generator.getrandbits(WIDTH)
    if PATTERNS:
        value |= generator.getrandbits(len(PATTERNS)) << WIDTH
    for index, bit in PATTERN_BITS.get(key, {}).items():
        if bit:
            value |= 1 << (WIDTH + index)
        else:
            value &= ~(1 << (WIDTH + index))
    return value


def mask():
    return (1 << (WIDTH + len(PATTERNS))) - 1


class Simulation:
    def __init__(self, netlist, library, held):
        self.netlist = netlist
        self.library = library
        self.held = held
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.leaf = {}
        for name, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            for pin, net in pins.items():
                if cell is not None and pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)
            self.loads[right].append(("assign", left))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.leaf[port] = "port " + port
        for name, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                # a macro: its outputs are free
                for pin, net in pins.items():
                    if net not in self.driver and net not in self.leaf and not net.startswith("const:"):
                        self.leaf[net] = "macro %s %s" % (name, pin)
                continue
            if cell["state"]:
                for pin, net in pins.items():
                    if pin in cell["outputs"]:
                        self.leaf[net] = ("register " if pin in ("QN", "Q") else "state %s " % pin) + name
                        if pin == "Q":
                            self.leaf[net] = "register-complement " + name
                if "QN" in cell["outputs"] or "Q" in cell["outputs"]:
                    self.registers[name] = pins
        self.reset_values()

    def reset_values(self):
        global MASK
        MASK = mask()
        self.values = {"const:0": 0, "const:1": MASK}
        for net, key in self.leaf.items():
            port = key[5:] if key.startswith("port ") else None
            if port in self.held:
                self.values[net] = MASK if self.held[port] else 0
            elif key.startswith("register-complement "):
                self.values[net] = leaf_value("register " + key.split(" ", 1)[1]) ^ MASK
            else:
                self.values[net] = leaf_value(key)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.leaf[current] = "undriven " + current
                self.values[current] = leaf_value(self.leaf[current])
                stack.pop()
                continue
            name, pin = source
            if name == "assign":
                inputs = [pin]
            else:
                master, pins = self.netlist.cells[name]
                function, names = self.library[master]["outputs"][pin]
                inputs = [pins[input_pin] for input_pin in names if input_pin in pins]
            pending = [item for item in inputs if item not in self.values]
            if pending:
                stack.extend(pending)
                continue
            if name == "assign":
                self.values[current] = self.values[pin]
            else:
                master, pins = self.netlist.cells[name]
                function, names = self.library[master]["outputs"][pin]
                self.values[current] = function({input_pin: self.values[pins[input_pin]] for input_pin in names})
            stack.pop()
        return self.values[net]

    def smt(self, net, tag, lines, leaves, done):
        """Definitions of a net's cone, in topological order, into lines."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            name = "|%s %s|" % (tag, current)
            if current in self.leaf or current.startswith("const:") or self.driver.get(current) is None:
                key = self.leaf.get(current, "undriven " + current)
                port = key[5:] if key.startswith("port ") else None
                if current.startswith("const:"):
                    term = "true" if current.endswith("1") else "false"
                elif port in self.held:
                    term = "true" if self.held[port] else "false"
                elif key.startswith("register-complement "):
                    leaves.add("register " + key.split(" ", 1)[1])
                    term = "(not |%s|)" % ("register " + key.split(" ", 1)[1])
                else:
                    leaves.add(key)
                    term = "|%s|" % key
                lines.append("(define-fun %s () Bool %s)" % (name, term))
                done[current] = name
                stack.pop()
                continue
            cell_name, pin = self.driver[current]
            if cell_name == "assign":
                inputs = {"A": pin}
                term = "{A}"
            else:
                master, pins = self.netlist.cells[cell_name]
                term = self.library[master]["smt"][pin]
                inputs = {input_pin: pins[input_pin] for input_pin in re.findall(r"\{(\w+)\}", term)}
            pending = [item for item in inputs.values() if item not in done]
            if pending:
                stack.extend(pending)
                continue
            body = re.sub(r"\{(\w+)\}", lambda match: done[inputs[match.group(1)]], term)
            lines.append("(define-fun %s () Bool %s)" % (name, body))
            done[current] = name
            stack.pop()
        return done[net]


def cone(simulation, net, limit):
    """The driven nets of a net's fan-in cone, or None where it holds more than limit."""
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current in simulation.leaf or current.startswith("const:"):
            continue
        source = simulation.driver.get(current)
        if source is None:
            continue
        seen.add(current)
        if len(seen) > limit:
            return None
        name, pin = source
        if name == "assign":
            stack.append(pin)
        else:
            stack.extend(simulation.netlist.cells[name][1][input_pin]
                         for input_pin in simulation.library[simulation.netlist.cells[name][0]]["inputs"]
                         if input_pin in simulation.netlist.cells[name][1])
    return seen


def solve(lines, leaves, goal):
    """A model of the leaves that satisfies goal, or None where none exists."""
    text = ["(set-logic QF_UF)"]
    text += ["(declare-const |%s| Bool)" % leaf for leaf in sorted(leaves)]
    text += lines
    text.append("(assert %s)" % goal)
    text.append("(check-sat)")
    if leaves:
        text.append("(get-value (%s))" % " ".join("|%s|" % leaf for leaf in sorted(leaves)))
    result = subprocess.run(["z3", "-in", "-smt2", "-T:60"], input="\n".join(text) + "\n",
                            capture_output=True, text=True)
    output = result.stdout
    if output.startswith("unsat"):
        return None
    if not output.startswith("sat"):
        raise SystemExit("rev2_patch: the solver gave no answer: " + (output + result.stderr)[:300])
    model = {}
    for key, value in re.findall(r"\(\|([^|]*)\| (true|false)\)", output):
        model[key] = 1 if value == "true" else 0
    return model


def read_locations(def_path):
    locations = {}
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--start", required=True, help="routed netlist")
    parser.add_argument("--start-def", required=True, help="routed DEF, for the cells' places")
    parser.add_argument("--new", required=True, help="patched synthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--prefix", default="rev2")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.libs)
    held = {}
    for item in args.hold:
        port, level = item.split("=")
        held[port] = MASK if level == "1" else 0

    start = Simulation(Netlist(read_modules(args.start), args.top), library, held)
    new = Simulation(Netlist(read_modules(args.new), args.top), library, held)
    missing = sorted({cell[0] for cell in list(start.netlist.cells.values()) + list(new.netlist.cells.values())
                      if cell[0] not in library and not cell[0].startswith(("fake", "dbm_"))})
    if missing:
        sys.exit("rev2_patch: no Liberty function for " + ", ".join(missing))
    report = []

    def tied(simulation, net):
        source = simulation.driver.get(net)
        return net.startswith("const:") or (source is not None and source[0] != "assign"
                                            and simulation.netlist.cells[source[0]][0].startswith("TIE"))

    # Nets that random values leave constant, such as an address decode or a long carry, get
    # values from the solver that move them, or are proved constant.
    constant = set()
    for round_number in range(4):
        rare = [net for net in new.driver if new.value(net) in (0, MASK) and not tied(new, net) and net not in constant]
        if not rare:
            break
        found = 0
        for net in rare:
            if new.value(net) not in (0, MASK):
                continue
            lines, leaves = [], set()
            term = new.smt(net, "new", lines, leaves, {})
            model = solve(lines, leaves, term if new.value(net) == 0 else "(not %s)" % term)
            if model is None:
                constant.add(net)
                continue
            # each model with several random values of the nets outside its cone
            add_pattern(model, 16)
            found += 1
            if found % 64 == 0:
                new.reset_values()
        new.reset_values()
        start.reset_values()
        report.append("round %d: %d rare nets, %d patterns from the solver, %d proved constant"
                      % (round_number + 1, len(rare), found, len(constant)))
        print(report[-1], time.strftime("%H:%M:%S"), flush=True)

    only_new = sorted(set(new.registers) - set(start.registers))
    only_start = sorted(set(start.registers) - set(new.registers))
    report.append("registers only in the patched netlist: %d %s" % (len(only_new), " ".join(only_new[:20])))
    report.append("registers only in the routed netlist: %d %s" % (len(only_start), " ".join(only_start[:20])))

    def rare(simulation, net):
        ones = simulation.value(net).bit_count()
        return ones * 50 < MASK.bit_length() or (MASK.bit_length() - ones) * 50 < MASK.bit_length()

    def equal_by_solver(start_net, new_net):
        lines, leaves = [], set()
        left = start.smt(start_net, "start", lines, leaves, {})
        right = new.smt(new_net, "new", lines, leaves, {})
        return solve(lines, leaves, "(distinct %s %s)" % (left, right)) is None

    # A register differs where its next state differs on the random values, or, where a cone holds
    # a net that those values seldom move, where the solver finds a difference. Larger cones rest
    # on the random values, and the sign-off equivalence check proves the result.
    changed = []
    solved = unsolved = 0
    for name in sorted(new.registers):
        if name not in start.registers:
            continue
        start_d, new_d = start.registers[name]["D"], new.registers[name]["D"]
        if new.value(new_d) != start.value(start_d):
            changed.append(name)
            continue
        start_cone, new_cone = cone(start, start_d, 400), cone(new, new_d, 400)
        if start_cone is None or new_cone is None:
            unsolved += 1
            continue
        if any(rare(start, net) for net in start_cone) or any(rare(new, net) for net in new_cone):
            solved += 1
            if not equal_by_solver(start_d, new_d):
                changed.append(name)
    report.append("registers compared by the solver: %d; with cones over 400 nets, by random values alone: %d"
                  % (solved, unsolved))
    print(report[-1], time.strftime("%H:%M:%S"), flush=True)
    outputs = [port for port, direction in start.netlist.ports.items() if direction == "output"]
    changed_outputs = [port for port in outputs if port in new.netlist.ports and start.value(port) != new.value(port)]

    # every routed net by its value; clock and scan nets are left out
    by_value = defaultdict(list)
    for net in list(start.driver) + [port for port, direction in start.netlist.ports.items() if direction == "input"]:
        if net.startswith(("clknet", "scan_enable")) or "clk" in net.split("[")[0].split(".")[-1]:
            continue
        by_value[start.value(net)].append(net)

    locations = read_locations(args.start_def)

    def place_of_driver(net):
        source = start.driver.get(net)
        if source and source[0] in locations:
            return locations[source[0]]
        return None

    new_cells = []
    built = {}
    counter = [0]
    checks = [0, 0]

    def add_tie(net, value):
        counter[0] += 1
        cell_name = "%s_cell_%d" % (args.prefix, counter[0])
        net_name_new = "%s_net_%d" % (args.prefix, counter[0])
        master = "TIEHIx1_ASAP7_75t_R" if value else "TIELOx1_ASAP7_75t_R"
        new_cells.append((cell_name, master, {"H" if value else "L": net_name_new}, "constant"))
        built[net] = net_name_new
        return net_name_new

    def build(net, near, current):
        if net in built:
            return built[net]
        if start.netlist.ports.get(net) == "input":
            built[net] = net
            return net
        value = new.value(net)
        if value in (0, MASK) and (net in constant or tied(new, net)):
            ties = [candidate for candidate in by_value.get(value, []) if tied(start, candidate)]
            if ties:
                built[net] = ties[0]
                return ties[0]
            return add_tie(net, value)
        candidates = by_value.get(value, []) if value not in (0, MASK) else []
        def distance(candidate):
            place = place_of_driver(candidate)
            if place is None or near is None:
                return 0
            return abs(place[0] - near[0]) + abs(place[1] - near[1])
        ordered = sorted(candidates, key=lambda candidate: (candidate != current, distance(candidate), candidate))
        for candidate in ordered[:8]:
            checks[0] += 1
            if equal_by_solver(candidate, net):
                built[net] = candidate
                return candidate
            checks[1] += 1
        source = new.driver.get(net)
        if source is None or source[0] == "assign":
            raise SystemExit("rev2_patch: no driver to copy for net %s" % net)
        name, pin = source
        master, pins = new.netlist.cells[name]
        counter[0] += 1
        cell_name = "%s_cell_%d" % (args.prefix, counter[0])
        net_name_new = "%s_net_%d" % (args.prefix, counter[0])
        built[net] = net_name_new
        connections = {pin: net_name_new}
        for input_pin in library[master]["inputs"]:
            if input_pin in pins:
                connections[input_pin] = build(pins[input_pin], near, None)
        new_cells.append((cell_name, master, connections, name))
        return net_name_new

    def add_cell(master, connections, origin):
        counter[0] += 1
        cell_name = "%s_cell_%d" % (args.prefix, counter[0])
        net_name_new = "%s_net_%d" % (args.prefix, counter[0])
        output = "Y"
        connections = dict(connections)
        connections[output] = net_name_new
        new_cells.append((cell_name, master, connections, origin))
        return net_name_new

    inverted = {}

    def inverse(net):
        if net not in inverted:
            inverted[net] = add_cell("INVx1_ASAP7_75t_R", {"A": net}, "select")
        return inverted[net]

    def on_start_side(simulation, net, near):
        """A net of the routed netlist with the value of this one: itself, or one built from the patched netlist."""
        if simulation is start:
            return net
        return build(net, near, None)

    # Each changed register first tries one select s of the patched or the routed netlist: where s
    # is low the new next state is the old one, and where it is high a constant or another net.
    # The register then takes one gate behind its old next state, and its old cone stays.
    rectified = {}
    reconnect = []
    for register in changed:
        pins = start.registers[register]
        near = locations.get(register)
        old_d, new_d = pins["D"], new.registers[register]["D"]
        difference = start.value(old_d) ^ new.value(new_d)
        new_value = new.value(new_d)
        pool = []
        for simulation in (start, new):
            nets = cone(simulation, old_d if simulation is start else new_d, 3000) or set()
            for net in nets:
                value = simulation.value(net)
                for polarity in (1, 0):
                    select = value if polarity else value ^ MASK
                    if select == 0 or difference & ~select & MASK:
                        continue
                    wanted = new_value & select
                    if wanted not in (0, select):
                        continue
                    form = "low" if wanted == 0 else "high"
                    pool.append((len(cone(simulation, net, 3000) or ()), simulation is new, net, polarity,
                                 simulation, form))
        pool.sort(key=lambda item: item[:4])
        target = None
        tried = 0
        for size, from_new, net, polarity, simulation, form in pool:
            tried += 1
            if tried > 40:
                break
            lines, leaves = [], set()
            done = {"start": {}, "new": {}}
            old_term = start.smt(old_d, "start", lines, leaves, done["start"])
            new_term = new.smt(new_d, "new", lines, leaves, done["new"])
            tag = "new" if from_new else "start"
            s_term = simulation.smt(net, tag, lines, leaves, done[tag])
            s_true = s_term if polarity else "(not %s)" % s_term
            same = solve(lines, leaves, "(and (not %s) (distinct %s %s))" % (s_true, old_term, new_term)) is None
            if not same:
                continue
            constant_term = "false" if form == "low" else "true"
            if solve(lines, leaves, "(and %s (distinct %s %s))" % (s_true, new_term, constant_term)) is not None:
                continue
            key = (net, from_new, polarity)
            if key not in rectified:
                rectified[key] = on_start_side(simulation, net, near)
            select_net = rectified[key]
            if form == "low":
                gate = select_net if not polarity else inverse(select_net)
                target = add_cell("AND2x2_ASAP7_75t_R", {"A": old_d, "B": gate}, register)
            else:
                gate = select_net if polarity else inverse(select_net)
                target = add_cell("OR2x2_ASAP7_75t_R", {"A": old_d, "B": gate}, register)
            break
        if target is None:
            target = build(new_d, near, old_d)
            report.append("copied cone: %s" % register)
        if target != old_d:
            reconnect.append((register, "D", target, old_d))

    # routed cells that drive nothing once the registers take their new nets
    moved = defaultdict(int)
    for register, pin, target, old in reconnect:
        moved[old] += 1
    removed = []
    load_count = {net: len(loads) for net, loads in start.loads.items()}
    for net, count in moved.items():
        load_count[net] = load_count.get(net, 0) - count
    used = set()
    for cell_name, master, connections, origin in new_cells:
        for pin, net in connections.items():
            if pin in library[master]["inputs"]:
                used.add(net)
    queue = [net for net, count in moved.items() if load_count[net] == 0 and net not in used]
    while queue:
        net = queue.pop()
        source = start.driver.get(net)
        if source is None or source[0] == "assign" or net in start.netlist.ports:
            continue
        name, pin = source
        master, pins = start.netlist.cells[name]
        cell = library[master]
        if cell["state"] or any(load_count.get(pins[out], 0) > 0 or pins[out] in used
                                for out in cell["outputs"] if out in pins):
            continue
        removed.append((name, master))
        for input_pin in cell["inputs"]:
            if input_pin in pins:
                input_net = pins[input_pin]
                load_count[input_net] = load_count.get(input_net, 0) - 1
                if load_count[input_net] == 0 and input_net not in used:
                    queue.append(input_net)

    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/rev2_patch.py from %s and %s: do not edit\n" % (args.start, args.new))
        out.write("set rev2_new_cells {\n")
        for cell_name, master, connections, origin in new_cells:
            pins = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(connections.items()))
            out.write("  {%s %s {%s}}\n" % (cell_name, master, pins))
        out.write("}\nset rev2_reconnect {\n")
        for register, pin, target, old in reconnect:
            out.write("  {{%s} %s {%s} {%s}}\n" % (register, pin, target, old))
        out.write("}\nset rev2_removed {\n")
        for name, master in removed:
            out.write("  {{%s} %s}\n" % (name, master))
        out.write("}\n")

    report.append("matches tried by the solver: %d, refused: %d" % tuple(checks))
    report.append("changed registers: %d" % len(changed))
    for register in changed:
        report.append("  %s" % register)
    report.append("changed output ports: %d %s" % (len(changed_outputs), " ".join(changed_outputs)))
    report.append("new cells: %d" % len(new_cells))
    kinds = defaultdict(int)
    for cell_name, master, connections, origin in new_cells:
        kinds[master] += 1
    for master, count in sorted(kinds.items()):
        report.append("  %-28s %d" % (master, count))
    report.append("reconnected pins: %d" % len(reconnect))
    report.append("removed cells: %d" % len(removed))
    for name, master in removed:
        report.append("  %s %s" % (name, master))
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report[:60]))


if __name__ == "__main__":
    main()
