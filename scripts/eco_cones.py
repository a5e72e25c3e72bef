#!/usr/bin/env python3
"""Fan-in cones of changed registers, taken from a synthesized netlist for an ECO.

The cones stop at registers, latches, clock gates, macros and input ports,
whose names the routed database shares with the synthesized netlist, and at
any net whose function a net of the database already has. Functions are
compared by simulating both netlists from the same random values at those
shared points, so a match is only probable: the equivalence check of the
result decides. The Tcl written here lists the cone cells with their
connections, how each boundary net is found in the database, and each
register input that the cones drive.
"""

import argparse
import hashlib
import re
import subprocess
import sys
from fnmatch import fnmatchcase

import numpy as np

BOUNDARY_MASTERS = re.compile(r"^(sg13g2_(s?df\w+|dl(?!ygate)\w+|s?lgcp_\d)|RM_IHPSG13_\w+)$")
REGISTER_MASTERS = re.compile(r"^sg13g2_s?df\w+$")
GATE_MASTERS = re.compile(r"^sg13g2_s?lgcp_\d$")
CLOCK_PINS = {"CLK", "GATE", "RESET_B", "SET_B"}


def data_pin(master):
    # a clock gate's enable is its GATE pin
    return "GATE" if GATE_MASTERS.match(master) else "D"


def read_directions(lef_paths):
    outputs = {}
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def read_functions(liberty):
    functions = {}
    cell = pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1)
    compiled = {}
    for cell, pins in functions.items():
        for pin, text in pins.items():
            if "IQ" in text:
                continue
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
            body = text.replace("!", "~").replace("*", "&").replace("+", "|")
            if body.strip() == "1":
                body = "-1"
            compiled[(cell, pin)] = (names, eval(f"lambda {', '.join(names)}: {body}"), smt_expression(text))
    return compiled


def smt_expression(text):
    """A Liberty function as an SMT-LIB term over its pin names."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^&|()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def level(operators, inner, name):
        terms = [inner()]
        while peek() in operators:
            take()
            terms.append(inner())
        return terms[0] if len(terms) == 1 else f"({name} {' '.join(terms)})"

    def atom():
        token = take()
        if token == "!":
            return f"(not {atom()})"
        if token == "(":
            term = either()
            take()
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return f"pin_{token}"

    def both():
        return level(("*", "&"), atom, "and")

    def differ():
        return level(("^",), both, "xor")

    def either():
        return level(("+", "|"), differ, "or")

    return either()


# Each shared point gets the same pattern in both netlists. Blocks of the
# pattern are mostly zeros or mostly ones, so that rare cases such as an exact
# half in the rounding occur too.
WIDTH = 4096
DENSITIES = [0.5, 0.5, 0.5, 0.5, 0.1, 0.9, 0.03, 0.97, 0.01, 0.99, 0.25, 0.75, 0.002, 0.998, 0.05, 0.95]
MASK = (1 << WIDTH) - 1


def pattern(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    rng = np.random.default_rng(seed)
    block = WIDTH // len(DENSITIES)
    bits = np.concatenate([rng.random(block) < density for density in DENSITIES])
    return int.from_bytes(np.packbits(bits).tobytes(), "big")


class Simulation:
    def __init__(self, inputs, cells, outputs, functions):
        self.cells = cells
        self.functions = functions
        self.inputs = inputs
        self.driver = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
        self.values = {}

    def source_key(self, net):
        if net in self.driver:
            name, pin = self.driver[net]
            master = self.cells[name][0]
            if BOUNDARY_MASTERS.match(master):
                return f"{name}/{pin}"
            return None
        if net in self.inputs:
            return f"port {net}"
        return "undriven"

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.source_key(current)
            if key == "undriven":
                self.values[current] = 0
                stack.pop()
                continue
            if key is not None:
                self.values[current] = pattern(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            if (master, pin) not in self.functions:
                sys.exit(f"eco_cones: no function for {master} {pin}")
            names, function, _ = self.functions[(master, pin)]
            missing = [pins.get(n) for n in names if pins.get(n) is not None and pins[n] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = [self.values[pins[n]] if n in pins else 0 for n in names]
            self.values[current] = function(*arguments) & MASK
            stack.pop()
        return self.values[net]


class Prover:
    """Proves a net of the revision's netlist equal to a net of the database.

    Both are written as terms over the shared points and handed to an SMT
    solver. A match stands only when the solver finds no input that tells the
    two apart; a timeout or any other answer rejects it.
    """

    def __init__(self, revision, start, functions):
        self.sides = {"rev": revision, "start": start}
        self.functions = functions
        self.proved = 0
        self.refuted = 0

    def definitions(self, side, net, lines, defined, sources):
        simulation = self.sides[side]
        stack = [net]
        while stack:
            current = stack[-1]
            name = f"{side}_{len(defined)}" if (side, current) not in defined else defined[(side, current)]
            if (side, current) in defined:
                stack.pop()
                continue
            key = simulation.source_key(current)
            if key is not None:
                if key == "undriven":
                    term = "false"
                else:
                    variable = "point_" + hashlib.sha256(key.encode()).hexdigest()[:16]
                    if variable not in sources:
                        sources.add(variable)
                        lines.append(f"(declare-const {variable} Bool)")
                    term = variable
                defined[(side, current)] = term
                stack.pop()
                continue
            cell, pin = simulation.driver[current]
            master, pins = simulation.cells[cell]
            names, _, expression = self.functions[(master, pin)]
            missing = [pins[n] for n in names if n in pins and (side, pins[n]) not in defined]
            if missing:
                stack.extend(missing)
                continue
            term = expression
            for pin_name in sorted(names, key=len, reverse=True):
                value = defined[(side, pins[pin_name])] if pin_name in pins else "false"
                term = re.sub(rf"\bpin_{pin_name}\b", value, term)
            lines.append(f"(define-fun {name} () Bool {term})")
            defined[(side, current)] = name
            stack.pop()
        return defined[(side, net)]

    def equal(self, revision_net, start_net):
        lines = ["(set-logic QF_UF)"]
        defined = {}
        sources = set()
        left = self.definitions("rev", revision_net, lines, defined, sources)
        right = self.definitions("start", start_net, lines, defined, sources)
        lines += [f"(assert (not (= {left} {right})))", "(check-sat)"]
        try:
            answer = subprocess.run(["z3", "-in", "-T:60"], input="\n".join(lines), capture_output=True,
                                    text=True, timeout=120).stdout.strip()
        except FileNotFoundError:
            sys.exit("eco_cones: the SMT solver z3 is not installed")
        except subprocess.TimeoutExpired:
            answer = "timeout"
        if answer == "unsat":
            self.proved += 1
            return True
        self.refuted += 1
        return False


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;", text, re.M):
        name = unescape(match.group(4))
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{name}[{bit}]")
        else:
            inputs.add(name)
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            net = unescape(pin.group(2))
            if net:
                pins[pin.group(1)] = net
        cells[name] = (master, pins)
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit("eco_cones: the netlist has assign statements, which this script does not follow")
    return inputs, cells


def boundary_names(cells, driver, inputs, net):
    # a register output or a port is found by its own name, never by a match
    if net in inputs:
        return {net}
    if net in driver and BOUNDARY_MASTERS.match(cells[driver[net][0]][0]):
        return {net}
    return set()


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--start", required=True, help="netlist of the database that the ECO changes")
    parser.add_argument("--registers", required=True, help="file of register name patterns, one a line")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    functions = read_functions(args.liberty)
    inputs, cells = read_netlist(args.netlist)
    start_inputs, start_cells = read_netlist(args.start)

    driver = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            sys.exit(f"eco_cones: no LEF macro for {master}")
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = (name, pin)

    # A pattern followed by the word "whole" takes the register's cone whole,
    # without matching: random values rarely reach a decode of one address. One
    # followed by "optional" may match nothing, for a register that only some
    # revisions have, and "near" and a pattern places a new register at the
    # registers of the database that the second pattern names. A pattern may
    # also name a clock gate, whose enable is then taken as a register input is.
    patterns = [line.split() for line in open(args.registers) if line.strip() and not line.startswith("#")]
    targets = []
    whole = set()
    near = {}
    for words in patterns:
        if words[1:2] == ["near"] and len(words) == 3:
            glob = words[2].replace("[", "[[]")
            found = sorted(n for n, (m, _) in start_cells.items() if REGISTER_MASTERS.match(m) and fnmatchcase(n, glob))
            if not found:
                sys.exit(f"eco_cones: no register of the database matches {words[2]}")
            for name in cells:
                if fnmatchcase(name, words[0].replace("[", "[[]")):
                    near[name] = found
            words = words[:1]
        pattern = words[0]
        # only '*' is a wildcard, so that bus brackets match literally
        glob = pattern.replace("[", "[[]")
        found = sorted(n for n, (m, _) in cells.items()
                       if (REGISTER_MASTERS.match(m) or GATE_MASTERS.match(m)) and fnmatchcase(n, glob))
        if not found and words[1:] != ["optional"]:
            sys.exit(f"eco_cones: no register matches {pattern}")
        targets += found
        if words[1:] == ["whole"]:
            whole.update(found)
        elif words[1:] and words[1:] != ["optional"]:
            sys.exit(f"eco_cones: unknown word after {pattern}")

    # functions of the database's nets, but clock nets and constants
    start = Simulation(start_inputs, start_cells, outputs, functions)
    known = {}
    for net, (name, pin) in start.driver.items():
        master = start_cells[name][0]
        if re.match(r"^sg13g2_(s?lgcp|dfrbp|sdf)", master) or "clk" in net.lower():
            continue
        value = start.value(net)
        if value in (0, MASK):
            continue
        # a net straight from a gate is preferred to a buffered copy of it
        if value not in known or re.match(r"^sg13g2_buf_", start_cells[known[value][1]][0]):
            known[value] = (net, name)
    revision = Simulation(inputs, cells, outputs, functions)
    prover = Prover(revision, start, functions)

    # a register of the database whose input keeps its function is left as it is
    kept = []
    for name in targets:
        if name in start_cells and name not in whole:
            pin = data_pin(cells[name][0])
            net, start_net = cells[name][1][pin], start_cells[name][1].get(pin)
            if (start_net is not None and revision.value(net) == start.value(start_net)
                    and prover.equal(net, start_net)):
                kept.append(name)
    targets = [name for name in targets if name not in kept]
    if not targets:
        sys.exit("eco_cones: every register that the patterns match keeps its input function")

    # cones, from each register's data input back to the boundary
    cone = set()
    matched = 0
    boundary = {}
    pending = [(cells[t][1][data_pin(cells[t][0])], t in whole) for t in targets]
    seen = set()
    copied = set()
    while pending:
        net, exact = pending.pop()
        if (net, exact) in seen or net in copied:
            continue
        seen.add((net, exact))
        value = revision.value(net)
        if (not exact and value in known and net not in boundary_names(cells, driver, inputs, net)
                and prover.equal(net, known[value][0])):
            boundary[net] = ("net", known[value][0])
            matched += 1
            continue
        if net in driver:
            name, pin = driver[net]
            master, pins = cells[name]
            if BOUNDARY_MASTERS.match(master):
                boundary[net] = ("pin", name, pin)
                continue
            cone.add(name)
            copied.add(net)
            boundary.pop(net, None)
            for other, other_net in pins.items():
                if other not in outputs[master]:
                    pending.append((other_net, exact))
        elif net in inputs:
            boundary[net] = ("port", net)
        else:
            sys.exit(f"eco_cones: net {net} has no driver")

    lines = [f"# generated by scripts/eco_cones.py from {args.netlist}"]
    lines.append(f"set eco_prefix {args.prefix}")
    lines.append("set eco_cells {")
    for name in sorted(cone):
        master, pins = cells[name]
        connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{tcl_word(name)} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_boundary {")
    for net, where in sorted(boundary.items()):
        lines.append(f"  {tcl_word(net)} {{{' '.join(tcl_word(w) for w in where)}}}")
    lines.append("}")

    # each changed register: its master and every connection but the scan pins
    lines.append("set eco_registers {")
    for name in targets:
        master, pins = cells[name]
        connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{tcl_word(name)} {master} {{{connections}}}}}")
    lines.append("}")

    # registers of the same unit in the whole fan-in cone of each new register,
    # whose centre is the new register's place
    start_registers = {n for n, (m, _) in start_cells.items() if REGISTER_MASTERS.match(m)}
    lines.append("set eco_anchors {")
    for name in targets:
        if name in start_registers or name in start_cells:
            continue
        if name in near:
            lines.append(f"  {tcl_word(name)} {{{' '.join(tcl_word(a) for a in near[name])}}}")
            continue
        unit = name.split(".")[0] + "."
        anchors = set()
        pending = [cells[name][1]["D"]]
        visited = set()
        while pending:
            net = pending.pop()
            if net in visited or net not in driver:
                continue
            visited.add(net)
            source, pin = driver[net]
            master, pins = cells[source]
            if BOUNDARY_MASTERS.match(master):
                if source != name and source.startswith(unit) and source in start_registers:
                    anchors.add(source)
                continue
            pending += [n for p, n in pins.items() if p not in outputs[master]]
        if not anchors:
            sys.exit(f"eco_cones: no register of {unit[:-1]} feeds {name}")
        lines.append(f"  {tcl_word(name)} {{{' '.join(tcl_word(a) for a in sorted(anchors))}}}")
    lines.append("}")

    # a register that shares a clock or reset net, for each such net of a changed register
    lines.append("set eco_siblings {")
    for name in targets:
        master, pins = cells[name]
        if name in start_cells:
            continue
        for pin in sorted(CLOCK_PINS & pins.keys()):
            net = pins[pin]
            sibling = next((other for other, (m, p) in sorted(cells.items())
                            if other not in targets and REGISTER_MASTERS.match(m) and p.get(pin) == net), None)
            if sibling is None:
                sys.exit(f"eco_cones: no other register shares {pin} net {net} of {name}")
            lines.append(f"  {tcl_word(name)} {pin} {tcl_word(sibling)}")
    lines.append("}")

    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco_cones: {len(targets)} registers changed, {len(kept)} kept, {len(cone)} cone cells, {len(boundary)} boundary nets, "
          f"{matched} of them matched to nets of the database; {prover.proved} matches proved, "
          f"{prover.refuted} refuted")


if __name__ == "__main__":
    main()
