#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

from cell_models import parse as parse_liberty

UNITS = ['u_e1', 'u_e2', 'u_e3', 'u_bist', 'u_regs', 'u_regport', 'u_capture', 'u_select', 'resets', 'top']
UNIT_OF_PREFIX = {unit: unit for unit in UNITS if unit.startswith('u_')}
UNIT_OF_PREFIX.update({'u_core_reset': 'resets', 'u_reg_reset': 'resets'})
CATEGORIES = ['clock', 'sequential', 'combinational', 'macro']
KINDS = ['clock buffers', 'clock gates', 'flops', 'hold buffers', 'lane arithmetic', 'transforms',
         'register file', 'BIST', 'macros', 'other']
HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
METHODS = {
    'name': 'named for its unit by synthesis',
    'layout': 'spare or filler cell, placed by the layout for no unit',
    'load': 'every register, macro pin or port that its output cone reaches lies in one block',
    'load unit': 'its loads span blocks of one unit',
    'driver': 'its loads span units, and every register, macro or port driving it lies in one block',
    'driver unit': 'its loads span units, and its drivers lie in one unit',
    'shared': 'its loads and its drivers span units (clock and scan trunks), counted under top',
    'isolated': 'drives no load and has no driven input (a tie cell left without loads)',
}


class Failure(Exception):
    pass


# liberty: pin directions and the role of each cell
def read_cells(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"{path}: {error.strerror}")
        for library in parse_liberty(text).children('library'):
            for cell in library.children('cell'):
                directions = {}
                gate_clocks = set()
                for pin in cell.children('pin') + cell.children('bus'):
                    direction = pin.attributes.get('direction')
                    if direction in ('input', 'output', 'inout'):
                        directions[pin.arguments[0]] = direction
                    if pin.attributes.get('clock_gate_clock_pin') == 'true':
                        gate_clocks.add(pin.arguments[0])
                if cell.children('memory') or cell.attributes.get('is_macro_cell') == 'true':
                    role = 'macro'
                elif 'clock_gating_integrated_cell' in cell.attributes:
                    role = 'clock gate'
                elif cell.children('ff') or cell.children('latch') or cell.children('statetable'):
                    role = 'sequential'
                else:
                    role = 'combinational'
                cells[cell.arguments[0]] = (role, directions, gate_clocks)
    if not cells:
        raise Failure("no cells in the liberty files")
    return cells


# netlist: every instance's pins and nets
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(//[^\n]*|/\*.*?\*/)|([()\[\]{},.;:])|(\S)",
                   re.S)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    tokens = []
    lines = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count('\n', position, match.start())
        position = match.start()
        escaped, word, number, comment, symbol, other = match.groups()
        if comment is not None:
            continue
        if other is not None:
            raise Failure(f"{path}:{line}: cannot read '{other}'")
        tokens.append(escaped or word or number or symbol)
        lines.append(line)

    ports = {}
    instances = {}
    index = 0

    def expect(value):
        nonlocal index
        if tokens[index] != value:
            raise Failure(f"{path}:{lines[index]}: '{value}' expected, '{tokens[index]}' found")
        index += 1

    def net_list():
        nonlocal index
        nets = []
        if tokens[index] == '{':
            index += 1
            while True:
                nets += net_list()
                if tokens[index] == ',':
                    index += 1
                    continue
                expect('}')
                return nets
        if tokens[index] == ')':
            return nets
        name = tokens[index]
        index += 1
        if index < len(tokens) and tokens[index] == '[':
            name += f"[{tokens[index + 1]}]"
            index += 2
            expect(']')
        return [name]

    while index < len(tokens) and tokens[index] != 'module':
        index += 1
    if index == len(tokens):
        raise Failure(f"{path}: no module")
    index += 1
    while tokens[index] != ';':
        index += 1
    index += 1
    while tokens[index] != 'endmodule':
        keyword = tokens[index]
        if keyword in ('input', 'output', 'inout', 'wire'):
            index += 1
            width = 1
            if tokens[index] == '[':
                high, low = int(tokens[index + 1]), int(tokens[index + 3])
                width = abs(high - low) + 1
                bits = range(min(high, low), max(high, low) + 1)
                index += 5
            names = []
            while tokens[index] != ';':
                if tokens[index] != ',':
                    names.append(tokens[index])
                index += 1
            index += 1
            if keyword != 'wire':
                for name in names:
                    for net in ([f"{name}[{bit}]" for bit in bits] if width > 1 else [name]):
                        ports[net] = keyword
            continue
        if keyword == 'assign':
            raise Failure(f"{path}:{lines[index]}: an assign statement, which this reader does not follow")
        cell, name = tokens[index], tokens[index + 1]
        start = lines[index]
        index += 2
        expect('(')
        pins = {}
        while tokens[index] != ')':
            expect('.')
            pin = tokens[index]
            index += 1
            expect('(')
            pins[pin] = net_list()
            expect(')')
            if tokens[index] == ',':
                index += 1
        index += 1
        expect(';')
        if name in instances:
            raise Failure(f"{path}:{start}: instance {name} twice")
        instances[name] = (cell, pins, start)
    return ports, instances


# which unit and block each instance belongs to
def owner_of_name(name):
    match = re.match(r'(u_[A-Za-z0-9_]+)\.', name)
    if not match:
        return None
    unit = UNIT_OF_PREFIX.get(match.group(1))
    if unit is None:
        raise Failure(f"instance {name}: no unit is known for {match.group(1)}")
    base = re.sub(r'\$.*$', '', name)
    block = base.rsplit('.', 1)[0]
    block = re.sub(r'\[\d+\]', '[*]', block)
    return block, unit


def bank_of(name):
    base = re.sub(r'\$.*$', '', name)
    base = re.sub(r'(\[\d+\])+$', '', base)
    base = re.sub(r'\[\d+\]', '[*]', base)
    if owner_of_name(name) is None:
        base = re.sub(r'\d+', '#', base)
    return base


def attribute(ports, instances, cells, clock_ports):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, (cell, pins, line) in instances.items():
        if cell not in cells:
            raise Failure(f"netlist line {line}: cell {cell} of {name} is in no liberty file")
        directions = cells[cell][1]
        for pin, nets in pins.items():
            direction = directions.get(pin)
            if direction is None:
                raise Failure(f"netlist line {line}: {cell} has no pin {pin}")
            for net in nets:
                (drivers if direction == 'output' else loads)[net].append((name, pin))
    for port, direction in ports.items():
        (drivers if direction == 'input' else loads)[port].append((None, port))

    named = {}
    for name in instances:
        owner = owner_of_name(name)
        if owner is not None:
            named[name] = owner
    blocks = sorted({block for block, unit in named.values()} | {'top'})
    bit = {block: 1 << number for number, block in enumerate(blocks)}
    unit_of_block = {block: unit for block, unit in named.values()}
    unit_of_block['top'] = 'top'

    def stop(name):
        return name is None or name in named or cells[instances[name][0]][0] != 'combinational' \
            or name.startswith('spare_')

    def owner_bits(name):
        return bit['top'] if name is None else (bit[named[name][0]] if name in named else bit['top'])

    def cone(start, forward):
        # blocks reached through flat combinational cells, kept for each cell as a bit mask
        memo = {}
        for root in start:
            if root in memo:
                continue
            stack = [(root, False)]
            while stack:
                name, done = stack.pop()
                if name in memo and not done:
                    continue
                cell, pins, _ = instances[name]
                directions = cells[cell][1]
                neighbours = []
                for pin, nets in pins.items():
                    if (directions[pin] == 'output') != forward:
                        continue
                    for net in nets:
                        neighbours += [other for other, _ in (loads if forward else drivers)[net]]
                if not done:
                    memo[name] = 0
                    stack.append((name, True))
                    for other in neighbours:
                        if other is not None and not stop(other) and other not in memo:
                            stack.append((other, False))
                    continue
                mask = 0
                for other in neighbours:
                    mask |= owner_bits(other) if stop(other) else memo.get(other, 0)
                memo[name] = mask
        return memo

    flat = [name for name in instances if name not in named and not name.startswith(('spare_', 'FILLER_'))]
    forward = cone(flat, True)
    backward = cone(flat, False)

    def blocks_of(mask):
        return [block for block in blocks if mask & bit[block]]

    owner = {}
    for name in instances:
        if name in named:
            owner[name] = (named[name][0], named[name][1], 'name')
            continue
        if name.startswith(('spare_', 'FILLER_')):
            owner[name] = ('top', 'top', 'layout')
            continue
        reached = blocks_of(forward[name])
        driving = blocks_of(backward[name])
        if not reached and not driving:
            owner[name] = ('top', 'top', 'isolated')
            continue
        reached_units = sorted({unit_of_block[block] for block in reached})
        driving_units = sorted({unit_of_block[block] for block in driving})
        if len(reached) == 1:
            owner[name] = (reached[0], unit_of_block[reached[0]], 'load')
        elif len(reached_units) == 1:
            owner[name] = (reached_units[0], reached_units[0], 'load unit')
        elif len(driving) == 1:
            owner[name] = (driving[0], unit_of_block[driving[0]], 'driver')
        elif len(driving_units) == 1:
            owner[name] = (driving_units[0], driving_units[0], 'driver unit')
        else:
            owner[name] = ('top', 'top', 'shared')

    # the clock networks: every combinational cell that a clock port reaches before a register or macro
    clock_cells = set()
    frontier = [port for port in clock_ports]
    for port in clock_ports:
        if ports.get(port) != 'input':
            raise Failure(f"clock port {port} is no input of the netlist")
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            if name is None:
                continue
            cell, pins, _ = instances[name]
            role, directions, gate_clocks = cells[cell]
            if role == 'clock gate' and pin not in gate_clocks:
                continue
            if role not in ('combinational', 'clock gate'):
                continue
            clock_cells.add(name)
            for other_pin, nets in pins.items():
                if directions[other_pin] == 'output':
                    frontier += nets
    return owner, clock_cells


def classify(name, cell, cells, owner, clock_cells):
    role = cells[cell][0]
    block = owner[name][0]
    if role == 'macro':
        return 'macro', 'macros'
    if role == 'clock gate':
        return 'clock', 'clock gates'
    if name in clock_cells:
        return 'clock', 'clock buffers'
    if role == 'sequential':
        return 'sequential', 'flops'
    if re.fullmatch(r'hold\d+', name):
        return 'combinational', 'hold buffers'
    if '.g_lane[' in block:
        return 'combinational', 'lane arithmetic'
    if '.u_idft' in block:
        return 'combinational', 'transforms'
    if block.startswith('u_regs'):
        return 'combinational', 'register file'
    if block.startswith('u_bist'):
        return 'combinational', 'BIST'
    return 'combinational', 'other'


def read_table(path, instances):
    rows = []
    try:
        source = open(path)
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip('\n').split('\t')
            if number == 1:
                if fields != HEADER:
                    raise Failure(f"{path}:{number}: header is not {' '.join(HEADER)}")
                continue
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields, not 6: {line.strip()[:80]}")
            name, cell = fields[:2]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: a power that is no number: {line.strip()[:80]}")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise Failure(f"{path}:{number}: a power that is negative or not finite: {line.strip()[:80]}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(values[3], 1e-12) + 1e-15:
                raise Failure(f"{path}:{number}: total is not the sum of its parts: {line.strip()[:80]}")
            if name not in instances:
                raise Failure(f"{path}:{number}: instance {name} is not in the netlist")
            if instances[name][0] != cell:
                raise Failure(f"{path}:{number}: {name} is {instances[name][0]} in the netlist, not {cell}")
            rows.append((name, cell, values))
    if not rows:
        raise Failure(f"{path}: no instances")
    missing = len(instances) - len({name for name, _, _ in rows})
    if missing:
        raise Failure(f"{path}: {missing} instances of the netlist are missing")
    return rows


def table(title, columns, rows, tsv, key, leading=1):
    if tsv is not None:
        for row in rows:
            tsv.append('\t'.join([key] + [str(value) for value in row]))
        return
    texts = [[f"{value:.3f}" if isinstance(value, float) else str(value) for value in row] for row in rows]
    widths = [max([len(str(column))] + [len(text[number]) for text in texts]) for number, column in enumerate(columns)]

    def line(values):
        return '  '.join(str(value).ljust(width) if number < leading else str(value).rjust(width)
                         for number, (value, width) in enumerate(zip(values, widths))).rstrip()

    print(title)
    print(line(columns))
    for text in texts:
        print(line(text))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('tables', nargs='+', metavar='[LABEL=]TABLE',
                        help='instance power table (instance, cell, internal_w, switching_w, leakage_w, total_w)')
    parser.add_argument('--netlist', required=True, help='the final netlist the tables were computed on')
    parser.add_argument('--liberty', action='append', required=True, help='liberty of the cells and macros')
    parser.add_argument('--clock', action='append', default=None, help='clock port (clk_core and clk_reg)')
    parser.add_argument('--banks', type=int, default=40, help='flop banks listed, 0 for all')
    parser.add_argument('--tsv', action='store_true',
                        help='tab-separated rows for machines: table, keys, then instances and mW of each table')
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.liberty)
        ports, instances = read_netlist(arguments.netlist)
        owner, clock_cells = attribute(ports, instances, cells, arguments.clock or ['clk_core', 'clk_reg'])
        windows = []
        for entry in arguments.tables:
            label, _, path = entry.rpartition('=')
            windows.append((label or path, read_table(path, instances)))
    except Failure as failure:
        sys.exit(f"power_breakdown: {failure}")

    sums = [defaultdict(float) for _ in windows]
    counts = defaultdict(int)
    for number, (label, rows) in enumerate(windows):
        for name, cell, (internal, switching, leakage, total) in rows:
            category, kind = classify(name, cell, cells, owner, clock_cells)
            block, unit, method = owner[name]
            window = sums[number]
            for part, value in zip(('internal', 'switching', 'leakage'), (internal, switching, leakage)):
                window[('category', category, part)] += value
            window[('unit category', unit, category)] += total
            keys = [('unit', unit), ('kind', kind), ('method', method), ('all',)]
            if kind == 'flops':
                keys.append(('bank', unit, bank_of(name)))
            for key in keys:
                window[key] += total
                if number == 0:
                    counts[key] += 1
            if number == 0:
                counts[('category', category)] += 1

    tsv = [] if arguments.tsv else None
    labels = [label for label, _ in windows]
    milliwatts = [{key: value * 1e3 for key, value in window.items()} for window in sums]

    for label, window in zip(labels, milliwatts):
        rows = []
        for category in CATEGORIES:
            parts = [window[('category', category, part)] for part in ('internal', 'switching', 'leakage')]
            rows.append([category, counts[('category', category)], *parts, sum(parts)])
        parts = [sum(window[('category', category, part)] for category in CATEGORIES)
                 for part in ('internal', 'switching', 'leakage')]
        rows.append(['total', sum(counts[('category', category)] for category in CATEGORIES), *parts, sum(parts)])
        table(f"Power by category, {label} (mW)", ['category', 'instances', 'internal', 'switching',
                                                   'leakage', 'total'],
              rows if tsv is None else [[label] + row for row in rows], tsv, 'category')

    for label, window in zip(labels, milliwatts):
        rows = []
        for unit in UNITS:
            values = [window.get(('unit category', unit, category), 0.0) for category in CATEGORIES]
            rows.append([unit, *values, sum(values)])
        table(f"Power by unit and category, {label} (mW)", ['unit', *CATEGORIES, 'total'],
              rows if tsv is None else [[label] + row for row in rows], tsv, 'unit_category')

    def by(name, keys, title, leading):
        rows = []
        for key in keys:
            row = [*key[1:], counts.get(key, 0)]
            for window in milliwatts:
                value = window.get(key, 0.0)
                row += [value, f"{value / window[('all',)] * 100:.1f}"]
            rows.append(row)
        columns = [*leading, 'instances']
        for label in labels:
            columns += [f"{label} mW", '%']
        table(title, columns, rows, tsv, name, len(leading))

    by('unit', [('unit', unit) for unit in UNITS], "Power by unit", ['unit'])
    by('kind', [('kind', kind) for kind in KINDS], "Power by kind of cell", ['kind'])
    banks = sorted((key for key in counts if key[0] == 'bank'), key=lambda key: -milliwatts[0].get(key, 0.0))
    if arguments.banks:
        banks = banks[:arguments.banks]
    by('bank', banks, f"Flop banks by power in {labels[0]}"
       + ("" if not arguments.banks else f", first {len(banks)}"), ['unit', 'bank'])
    by('method', [('method', method) for method in METHODS], "Attribution of instances to units", ['method'])

    if tsv is not None:
        print('\n'.join(tsv))
        return
    print("Registers, clock gates and macros carry their unit in the name that synthesis gave them; a")
    print("combinational cell with a flat name is attributed through the netlist, to the block of the")
    print("registers, macro pins or ports that its output cone reaches through other flat cells, else to")
    print("the unit of them all, else to the block or unit driving its inputs, else to top as shared logic:")
    for method, text in METHODS.items():
        print(f"  {method}: {text}")
    print("Clock buffers are the combinational cells that a clock port reaches before a register, macro or")
    print("clock gate's output. Hold buffers are the cells that hold repair named hold<N>.")


if __name__ == '__main__':
    main()
