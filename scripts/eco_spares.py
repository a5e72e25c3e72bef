#!/usr/bin/env python3
"""A metal-only ECO from spare cells, planned on the netlists alone.

Each changed register follows a rule of the register file. A new register
(rule cone) takes a spare flop, and the part of its data cone that the
database lacks is mapped by synthesis onto the spare gates' masters. A flag
(rule hold) takes its new set term through the hold and clear inputs of its
hold gate. A register whose new value adds one term (rule or) takes an OR
with a net of the database at an input of its data cone. Every gate goes to
the nearest free spare of its master. The patched database netlist is then
proved equal to the revision's netlist at each changed register input.
"""

import argparse
import math
import re
import subprocess
import sys
import os
from fnmatch import fnmatchcase

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones as cones  # noqa: E402

SPARE = re.compile(r"^spare_c(\d+)_")
FLOP = "sg13g2_sdfrbpq_1"
LOGIC = ["sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_1", "sg13g2_and2_1", "sg13g2_or2_1", "sg13g2_xor2_1",
         "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_mux2_1", "sg13g2_nand2b_1", "sg13g2_buf_2"]
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv)_\d+$")


def fail(message):
    sys.exit(f"eco_spares: {message}")


def read_positions(path):
    positions = {}
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = match.group(1).replace("\\", "")
        positions[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    if not positions:
        fail(f"no placed components in {path}")
    return positions


def read_spares(path):
    free = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and SPARE.match(words[0]):
            free.setdefault(words[1], []).append(words[0])
    if not free:
        fail(f"no spare cells in {path}")
    return free


def net_name(prefix, net):
    """A new net's name in the database, in the characters that every view writes plainly."""
    return re.sub(r"[^A-Za-z0-9_]", "_", f"{prefix}_{net}")


def read_liberty_text(path):
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin and "IQ" not in match.group(1):
            functions[(cell, pin)] = match.group(1)
    return functions


class Netlists:
    def __init__(self, args):
        self.outputs = cones.read_directions(args.lef)
        self.functions = cones.read_functions(args.liberty)
        self.inputs, self.cells = cones.read_netlist(args.netlist)
        self.start_inputs, self.start_cells = cones.read_netlist(args.start)
        self.driver = self.drivers(self.cells)
        self.start_driver = self.drivers(self.start_cells)
        self.revision = cones.Simulation(self.inputs, self.cells, self.outputs, self.functions)
        self.start = cones.Simulation(self.start_inputs, self.start_cells, self.outputs, self.functions)
        self.prover = cones.Prover(self.revision, self.start, self.functions)
        self.known = {}
        for net, (name, pin) in self.start.driver.items():
            master = self.start_cells[name][0]
            if re.match(r"^sg13g2_(s?lgcp|dfrbp|sdf)", master) or "clk" in net.lower() or SPARE.match(name):
                continue
            value = self.start.value(net)
            if value in (0, cones.MASK):
                continue
            if value not in self.known or PASS_THROUGH.match(self.start_cells[self.known[value][1]][0]):
                self.known[value] = (net, name)

    def drivers(self, cells):
        driver = {}
        for name, (master, pins) in cells.items():
            if master not in self.outputs:
                fail(f"no LEF macro for {master}")
            for pin, net in pins.items():
                if pin in self.outputs[master]:
                    driver[net] = (name, pin)
        return driver

    def register(self, cells, pattern):
        glob = pattern.replace("[", "[[]")
        found = sorted(n for n, (m, _) in cells.items() if cones.REGISTER_MASTERS.match(m) and fnmatchcase(n, glob))
        if len(found) != 1:
            fail(f"{pattern} matches {len(found)} registers")
        return found[0]

    def match(self, net):
        """The database net that is proved to carry a revision net's function, or None."""
        value = self.revision.value(net)
        if value in self.known and self.prover.equal(net, self.known[value][0]):
            return self.known[value][0]
        return None

    def cone(self, register, boundary_names):
        """Cells of a register's data cone back to nets that the database has."""
        cells, boundary = set(), {}
        pending = [self.cells[register][1]["D"]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in boundary_names:
                boundary[net] = ("net", boundary_names[net])
                continue
            driver = self.driver.get(net)
            if driver and cones.BOUNDARY_MASTERS.match(self.cells[driver[0]][0]):
                if driver[0] not in self.start_cells:
                    fail(f"{register} reads {driver[0]}, which the database lacks")
                boundary[net] = ("net", self.start_cells[driver[0]][1][driver[1]])
                continue
            if net in self.inputs:
                boundary[net] = ("net", net)
                continue
            found = self.match(net)
            if found:
                boundary[net] = ("net", found)
                continue
            if not driver:
                fail(f"net {net} has no driver")
            cells.add(driver[0])
            master, pins = self.cells[driver[0]]
            pending += [other for pin, other in pins.items() if pin not in self.outputs[master]]
        return cells, boundary


def remap(netlists, liberty_text, cells, boundary, output_net, command, folder, liberty, sdc):
    """Maps a cone onto the spare gates' masters and returns its cells."""
    ports = sorted(boundary)
    lines = ["module eco_residual (" + ", ".join(f"\\{p} " for p in ports + [output_net]) + ");"]
    lines += [f"  input \\{p} ;" for p in ports]
    lines.append(f"  output \\{output_net} ;")
    wires = set()
    for name in sorted(cells):
        master, pins = netlists.cells[name]
        for pin, net in pins.items():
            if pin in netlists.outputs[master]:
                if net != output_net:
                    wires.add(net)
    lines += [f"  wire \\{w} ;" for w in sorted(wires)]
    for name in sorted(cells):
        master, pins = netlists.cells[name]
        for pin, net in pins.items():
            if pin in netlists.outputs[master]:
                text = liberty_text.get((master, pin))
                if text is None:
                    fail(f"no function for {master} {pin}")
                body = text.replace("!", "~").replace("*", "&").replace("+", "|")
                for word in sorted(set(re.findall(r"[A-Za-z_]\w*", text)), key=len, reverse=True):
                    body = re.sub(rf"\b{word}\b", lambda _: f"\\{pins[word]} ", body)
                lines.append(f"  assign \\{net} = {body};")
    lines.append("endmodule")
    source = os.path.join(folder, f"residual_{len(os.listdir(folder))}.v")
    mapped = source.replace("residual_", "mapped_")
    open(source, "w").write("\n".join(lines) + "\n")
    masters = set(re.findall(r'cell\s*\(\s*"?(sg13g2_\w+)', open(liberty).read()))
    dont_use = []
    for master in sorted(masters - set(LOGIC)):
        dont_use += ["--dont-use", master]
    result = subprocess.run(command.replace("@SDC@", sdc).split() + [mapped] + dont_use + [source],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(mapped):
        fail(f"mapping {source} failed: {result.stdout[-400:]} {result.stderr[-400:]}")
    text = open(mapped).read()
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)
    text = re.sub(r"^\s*assign\b.*$", "", text, flags=re.M)
    open(mapped, "w").write(text)
    _, mapped_cells = cones.read_netlist(mapped)
    alias = {cones.unescape(a): cones.unescape(b) for a, b in assigns}
    gates = []
    for name, (master, pins) in sorted(mapped_cells.items()):
        if master not in LOGIC:
            fail(f"mapping used {master}, which no cluster holds")
        gates.append((master, {pin: alias.get(net, net) for pin, net in pins.items()}))
    if alias and any(a == output_net for a in alias):
        fail(f"the mapped cone of {output_net} is a bare wire")
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the revision's synthesized netlist")
    parser.add_argument("--start", required=True, help="netlist of the database that the ECO changes")
    parser.add_argument("--def", dest="def_file", required=True, help="the database's DEF, for places")
    parser.add_argument("--spares", required=True, help="spare cells by cluster, as the spare stage lists them")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--registers", required=True, help="changed registers and their rules")
    parser.add_argument("--remap", required=True, help="synthesis command that maps a module, output path last")
    parser.add_argument("--remap-sdc", required=True, help="constraints of the mapping")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    for name in os.listdir(args.folder):
        os.remove(os.path.join(args.folder, name))

    netlists = Netlists(args)
    liberty_text = read_liberty_text(args.liberty)
    positions = read_positions(args.def_file)
    free = read_spares(args.spares)
    for master in LOGIC + [FLOP]:
        free.setdefault(master, [])

    # the plan: new cells as (master, pins), pins naming revision nets or database nets
    rules = [line.split() for line in open(args.registers) if line.strip() and not line.startswith("#")]
    new_registers = {}
    register_gates = {}
    gates = []
    rewires = []
    for words in rules:
        if words[1] == "cone":
            name = netlists.register(netlists.cells, words[0])
            cells, boundary = netlists.cone(name, {})
            data = netlists.cells[name][1]["D"]
            mapped = remap(netlists, liberty_text, cells, boundary, data, args.remap, args.folder, args.liberty,
                           args.remap_sdc)
            space = f"{name.split('$')[0]}_"
            register_gates[name] = []
            for master, pins in mapped:
                gates.append((master, {pin: ("start", boundary[net][1]) if net in boundary
                                       else ("new", net if net == data else space + net)
                                       for pin, net in pins.items()}))
                register_gates[name].append(gates[-1])
            new_registers[name] = data
            print(f"eco_spares: {name}, {len(cells)} cone cells mapped onto {len(mapped)} spare gates, "
                  f"{len(boundary)} nets of the database read")
        elif words[1] == "hold":
            flag = netlists.register(netlists.start_cells, words[0])
            term = netlists.register(netlists.cells, words[2])
            master, pins = netlists.start_cells[flag]
            flag_q = pins["Q"]

            # the database's hold gate: an o21ai whose B1 is the flag itself
            cone = set()
            pending = [pins["D"]]
            while pending:
                net = pending.pop()
                driver = netlists.start_driver.get(net)
                if not driver or driver[0] in cone or cones.BOUNDARY_MASTERS.match(netlists.start_cells[driver[0]][0]):
                    continue
                cone.add(driver[0])
                gate_master, gate_pins = netlists.start_cells[driver[0]]
                pending += [n for p, n in gate_pins.items() if p not in netlists.outputs[gate_master]]
            holds = [c for c in cone if netlists.start_cells[c][1].get("B1") == flag_q
                     and netlists.start_cells[c][0].startswith("sg13g2_o21ai_")]
            if len(holds) != 1:
                fail(f"{flag} has {len(holds)} hold gates of the expected kind")
            hold = holds[0]
            hold_pins = netlists.start_cells[hold][1]

            # the new term's partner in the revision: the input ANDed with the new register
            term_q = netlists.cells[term][1]["Q"]
            partners = []
            for cell, (cell_master, cell_pins) in netlists.cells.items():
                for first, second in (("A", "B"), ("A1", "A2"), ("B1", "B2")):
                    if re.match(r"^sg13g2_(and2|a22oi|a21oi|a21o|nand2)_", cell_master) and first in cell_pins \
                            and second in cell_pins and term_q in (cell_pins[first], cell_pins[second]):
                        partners.append(cell_pins[second] if cell_pins[first] == term_q else cell_pins[first])
            partners = [p for p in partners if p != term_q]
            if len(set(partners)) != 1:
                fail(f"the term of {term} meets {len(set(partners))} partners")
            partner = netlists.match(partners[0])
            if partner is None:
                fail(f"no net of the database carries {partners[0]}, the partner of {term}")
            term_net = f"{flag}_term"
            gates.append(("sg13g2_and2_1", {"A": ("new", term_q), "B": ("start", partner), "X": ("new", term_net)}))
            gates.append(("sg13g2_or2_1", {"A": ("start", flag_q), "B": ("new", term_net), "X": ("new", f"{flag}_hold")}))
            gates.append(("sg13g2_or2_1", {"A": ("start", hold_pins["A1"]), "B": ("new", term_net),
                                           "X": ("new", f"{flag}_clear")}))
            rewires.append((hold, "B1", ("new", f"{flag}_hold")))
            rewires.append((hold, "A1", ("new", f"{flag}_clear")))
            print(f"eco_spares: {flag} takes {term} through hold gate {hold}, with {partner}")
        elif words[1] == "or":
            register = netlists.register(netlists.start_cells, words[0])
            sibling = netlists.register(netlists.start_cells, words[2])
            found = or_term(netlists, register, sibling)
            pin_owner, pin, net, term = found
            gates.append(("sg13g2_or2_1", {"A": ("start", net), "B": ("start", term),
                                           "X": ("new", f"{register}_or")}))
            rewires.append((pin_owner, pin, ("new", f"{register}_or")))
            print(f"eco_spares: {register} takes {term} at {pin_owner}/{pin}")
        else:
            fail(f"unknown rule {words[1]}")

    # taps
    # A database net that the change would load past the fanout limit of 8
    # gives the new gates to a proved copy of itself with room, or else feeds
    # them through a spare buffer, which also takes over existing loads where
    # the net is full.
    existing = {}
    load_pins = {}
    for name, (master, pins) in sorted(netlists.start_cells.items()):
        for pin, net in pins.items():
            if pin not in netlists.outputs[master]:
                existing[net] = existing.get(net, 0) + 1
                load_pins.setdefault(net, []).append((name, pin))
    added = {}
    for master, pins in gates:
        for pin, (side, net) in pins.items():
            if side == "start" and pin not in netlists.outputs[master]:
                added[net] = added.get(net, 0) + 1
    alike = {}
    for net in netlists.start.driver:
        if "clk" not in net.lower():
            alike.setdefault(netlists.start.value(net), []).append(net)
    same = cones.Prover(netlists.start, netlists.start, netlists.functions)
    for net, count in sorted(added.items()):
        if existing.get(net, 0) + count <= 8:
            continue
        references = [(pins, pin) for master, pins in gates for pin, where in pins.items()
                      if where == ("start", net) and pin not in netlists.outputs[master]]
        for copy in alike.get(netlists.start.value(net), []):
            room = 8 - existing.get(copy, 0) - added.get(copy, 0)
            if copy == net or room <= 0 or not same.equal(net, copy):
                continue
            for pins, pin in references[:room]:
                pins[pin] = ("start", copy)
            moved = min(room, len(references))
            added[copy] = added.get(copy, 0) + moved
            added[net] -= moved
            references = references[moved:]
            print(f"eco_spares: {net} gives {moved} new gates to its copy {copy}")
            if not references:
                break
        if not references:
            continue
        tap = ("new", f"{net}_tap")
        for pins, pin in references:
            pins[pin] = tap
        gates.append(("sg13g2_buf_2", {"A": ("start", net), "X": tap}))
        surplus = existing.get(net, 0) + 1 - 8
        for owner, pin in load_pins.get(net, [])[:max(surplus, 0)]:
            rewires.append((owner, pin, tap))
        print(f"eco_spares: {net} ({existing.get(net, 0)} loads) feeds {len(references)} new gates through a "
              f"spare buffer, which takes {max(surplus, 0)} of its loads")

    start_loads = {}
    for name, (master, pins) in netlists.start_cells.items():
        for pin, net in pins.items():
            start_loads.setdefault(net, []).append(name)
    placed = {}

    def centre(references):
        xs = [positions[r][0] for r in references if r in positions]
        ys = [positions[r][1] for r in references if r in positions]
        if not xs:
            return None
        return (sum(xs) / len(xs), sum(ys) / len(ys))

    def take(master, target):
        options = [s for s in free[master] if s in positions]
        if not options:
            fail(f"no free spare {master} is left")
        best = min(options, key=lambda s: math.dist(positions[s], target))
        free[master].remove(best)
        return best

    new_net_names = {}
    connections = []
    register_spares = {}

    def resolve(side, net):
        if side == "new" and net in new_net_names:
            return new_net_names[net]
        return (side, net)

    # gates first, each beside the database cells of its nets, then each new
    # register on the spare flop nearest to the gates of its cone
    gate_spares = []
    for master, pins in gates:
        refs = []
        for pin, (side, net) in pins.items():
            if side == "start":
                refs += start_loads.get(net, [])[:4]
            else:
                refs += [s for s, conns in gate_spares if ("new", net) in conns.values()]
        refs += [owner for owner, pin, where in rewires if where in pins.values()]
        target = centre(refs)
        if target is None:
            fail(f"a {master} of the change connects to no placed cell")
        spare = take(master, target)
        gate_spares.append((spare, pins))
        print(f"eco_spares: {master} on {spare}, {math.dist(positions[spare], target):.0f} um from its nets")
    for name, data in new_registers.items():
        members = [spare for (spare, _), gate in zip(gate_spares, gates)
                   if any(gate is own for own in register_gates[name])]
        spare = take(FLOP, centre(members))
        register_spares[name] = spare
        new_net_names[netlists.cells[name][1]["Q"]] = ("start", netlists.start_cells[spare][1]["Q"])
        connections.append((spare, {"D": ("new", data)}))
        print(f"eco_spares: {name} on spare flop {spare}")
    for spare, pins in gate_spares:
        connections.append((spare, {pin: resolve(*where) for pin, where in pins.items()}))

    # the patched database, proved equal at each changed register input
    patched = {name: (master, dict(pins)) for name, (master, pins) in netlists.start_cells.items()}
    prefix = args.prefix

    def database_net(side, net):
        return net if side == "start" else net_name(prefix, net)

    for spare, pins in connections:
        master, old = patched[spare]
        for pin, (side, net) in pins.items():
            old[pin] = database_net(side, net)
    for owner, pin, (side, net) in rewires:
        patched[owner][1][pin] = database_net(side, net)
    renamed = {}
    for name, spare in register_spares.items():
        renamed[spare] = name
    patched = {renamed.get(n, n): cell for n, cell in patched.items()}
    check = cones.Simulation(netlists.start_inputs, patched, netlists.outputs, netlists.functions)
    prover = cones.Prover(netlists.revision, check, netlists.functions)
    for words in rules:
        register = netlists.register(netlists.cells, words[0])
        revision_d = netlists.cells[register][1]["D"]
        patched_d = patched[register][1]["D"]
        if netlists.revision.value(revision_d) != check.value(patched_d):
            fail(f"the patched database differs at {register} in simulation")
        if not prover.equal(revision_d, patched_d):
            fail(f"the patched database is not proved equal at {register}")
        print(f"eco_spares: {register} proved equal to the revision's netlist")

    names = {}
    for _, pins in connections:
        for side, net in pins.values():
            if side == "new":
                names.setdefault(net_name(prefix, net), set()).add(net)
    for _, _, (side, net) in rewires:
        if side == "new":
            names.setdefault(net_name(prefix, net), set()).add(net)
    clashes = [name for name, nets in names.items() if len(nets) > 1]
    if clashes:
        fail(f"new nets share the names {', '.join(sorted(clashes))}")

    def written(side, net):
        return net if side == "start" else net_name(prefix, net)

    lines = [f"# generated by scripts/eco_spares.py from {args.netlist} and {args.start}"]
    lines.append("set eco_spares {")
    for spare, pins in connections:
        text = " ".join(f"{pin} {{{side} {{{written(side, net)}}}}}" for pin, (side, net) in sorted(pins.items()))
        lines.append(f"  {{{spare} {{{text}}}}}")
    lines.append("}")
    lines.append("set eco_rewires {")
    for owner, pin, (side, net) in rewires:
        lines.append(f"  {{{{{owner}}} {pin} {{{side} {{{written(side, net)}}}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name, spare in register_spares.items():
        lines.append(f"  {{{{{name}}} {spare}}}")
    lines.append("}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco_spares: {len(connections)} spare cells used, {len(rewires)} database pins rewired")


def or_term(netlists, register, sibling):
    """An input of the register's data cone and a net of the sibling's cone whose OR gives the new data."""
    master, pins = netlists.start_cells[register]
    revision_d = netlists.cells[netlists.register(netlists.cells, register.split("$")[0] + "*")][1]["D"]
    inputs = []
    pending = [(pins["D"], 0)]
    while pending:
        net, depth = pending.pop()
        driver = netlists.start_driver.get(net)
        if not driver or depth > 2 or cones.BOUNDARY_MASTERS.match(netlists.start_cells[driver[0]][0]):
            continue
        gate_master, gate_pins = netlists.start_cells[driver[0]]
        for pin, other in gate_pins.items():
            if pin not in netlists.outputs[gate_master]:
                inputs.append((driver[0], pin, other))
                pending.append((other, depth + 1))
    candidates = set()
    pending = [(netlists.start_cells[sibling][1]["D"], 0)]
    while pending:
        net, depth = pending.pop()
        if net in candidates or depth > 12:
            continue
        candidates.add(net)
        driver = netlists.start_driver.get(net)
        if driver and not cones.BOUNDARY_MASTERS.match(netlists.start_cells[driver[0]][0]):
            gate_master, gate_pins = netlists.start_cells[driver[0]]
            pending += [(n, depth + 1) for p, n in gate_pins.items() if p not in netlists.outputs[gate_master]]
    ordered = sorted(candidates, key=lambda n: bin(netlists.start.value(n)).count("1"))
    for owner, pin, net in inputs:
        cells = dict(netlists.start_cells)
        master, owner_pins = cells[owner]
        owner_pins = dict(owner_pins)
        owner_pins[pin] = "eco_or_probe"
        cells[owner] = (master, owner_pins)
        probe_pins = {"A": net, "B": net, "X": "eco_or_probe"}
        cells["eco_or_probe_gate"] = ("sg13g2_or2_1", probe_pins)
        probe = cones.Simulation(netlists.start_inputs, cells, netlists.outputs, netlists.functions)
        for term in ordered:
            probe_pins["B"] = term
            probe.values = {}
            if probe.value(pins["D"]) != netlists.revision.value(revision_d):
                continue
            if cones.Prover(netlists.revision, probe, netlists.functions).equal(revision_d, pins["D"]):
                return owner, pin, net, term
    fail(f"no OR of a net of {sibling}'s cone at an input of {register}'s cone gives the new data")


if __name__ == "__main__":
    main()
