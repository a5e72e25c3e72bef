#!/usr/bin/env python3
"""Registers behind each clock gate of a netlist, and each gate's enable rate from an activity file."""
import argparse
import collections
import re
import sys

STATEMENT = re.compile(r'^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$', re.S)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')
KEYWORDS = ('module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg', 'supply0', 'supply1')
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
TREE = re.compile(r'^sg13g2_(buf|inv|slgcp)_')


def fail(message):
    print(f'gated_banks: {message}', file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    """Cells by name, with their master and pin connections, from a flat structural netlist."""
    cells = {}
    with open(path) as source:
        text = source.read()
    body = text[text.index(');') + 2:] if 'module' in text else text
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement or statement.split()[0] in KEYWORDS:
            continue
        match = STATEMENT.match(statement)
        if not match:
            fail(f'{path}: unreadable statement {statement[:80]!r}')
        pins = dict(PIN.findall(match.group(3)))
        rest = PIN.sub('', match.group(3)).replace(',', '').strip()
        if rest:
            fail(f'{path}: unreadable pins of {match.group(2)}: {rest[:80]!r}')
        cells[match.group(2).lstrip('\\')] = (match.group(1), {pin: net.strip() for pin, net in pins.items()})
    return cells


def report_places(def_file, registers):
    text = open(def_file).read()
    places = {}
    for match in re.finditer(r'\n\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text):
        places[match.group(1).replace('\\', '')] = (int(match.group(3)), int(match.group(4)))
    unit = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    banks = collections.defaultdict(list)
    for line in open(registers):
        gate, register = line.split()
        banks[gate].append(register)
    distances = []
    for gate, members in sorted(banks.items()):
        missing = [name for name in [gate] + members if name not in places]
        if missing:
            fail(f'{def_file}: no place for {missing[0]}')
        x = sum(places[name][0] for name in members) / len(members)
        y = sum(places[name][1] for name in members) / len(members)
        distance = (abs(places[gate][0] - x) + abs(places[gate][1] - y)) / unit
        distances.append(distance)
        print(f'place {gate:42s} {distance:7.1f} um from the centre of its {len(members)} registers')
    distances.sort()
    print(f'places: {len(distances)} gates, median {distances[len(distances) // 2]:.1f} um, '
          f'largest {distances[-1]:.1f} um (x plus y)')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--activity', help="the sign-off's activity file of the same netlist")
    parser.add_argument('--clock-rate', type=float, default=1e9 / 7.2727 * 2,
                        help='toggle rate of the root clock in transitions per second')
    parser.add_argument('--registers', help='file to write each gate and the registers behind it, one a line')
    parser.add_argument('--skip', help='pattern of gates left out of that file')
    parser.add_argument('--def', dest='def_file',
                        help='placed DEF: each listed gate\'s distance from the centre of its registers')
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ('CLK', 'A') and net:
                loads[net].append((name, master, pin))

    gates = sorted(name for name, (master, _) in cells.items() if master.startswith('sg13g2_slgcp'))
    if not gates:
        fail('no clock gate in the netlist')

    rates = {}
    if args.activity:
        with open(args.activity) as source:
            for number, line in enumerate(source, 1):
                match = ACTIVITY.match(line.strip())
                if match:
                    rates[match.group(1).replace('\\', '')] = float(match.group(2))
                elif line.startswith('set "::so::activity('):
                    fail(f'{args.activity}:{number}: unreadable activity line')

    listing = open(args.registers, 'w') if args.registers else None
    print(f'{"gate":42s} {"registers":>9s} {"buffers":>7s} {"enable":>7s}')
    total_flops = 0
    weighted = 0.0
    for gate in gates:
        flops = 0
        buffers = 0
        pending = [cells[gate][1].get('GCLK')]
        seen = set()
        while pending:
            net = pending.pop()
            if not net or net in seen:
                continue
            seen.add(net)
            for name, master, pin in loads[net]:
                if pin == 'CLK' and not TREE.match(master):
                    flops += 1
                    if listing and not (args.skip and re.search(args.skip, gate)):
                        listing.write(f'{gate} {name}\n')
                elif pin == 'A' and re.match(r'^sg13g2_(buf|inv)_', master):
                    buffers += 1
                    pending.append(cells[name][1].get('X') or cells[name][1].get('Y'))
        enable = ''
        if args.activity:
            key = f'{gate}.GCLK'
            if key not in rates:
                fail(f'no activity for {key}')
            enable = f'{rates[key] / args.clock_rate:7.3f}'
            weighted += flops * rates[key] / args.clock_rate
        total_flops += flops
        print(f'{gate:42s} {flops:9d} {buffers:7d} {enable:>7s}')
    if listing:
        listing.close()
    if listing and args.def_file:
        report_places(args.def_file, args.registers)
    line = f'{len(gates)} gates, {total_flops} registers behind them'
    if args.activity:
        line += f', mean enable rate {weighted / total_flops:.3f} by register'
    print(line)


if __name__ == '__main__':
    main()
