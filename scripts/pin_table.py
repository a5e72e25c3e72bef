#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = [
    ("smp_*, clk_core, rst_core_n", ("smp_", "clk_core", "rst_core_n")),
    ("car_*", ("car_",)),
    ("reg_*, clk_reg, rst_reg_n", ("reg_", "clk_reg", "rst_reg_n")),
    ("bist_*", ("bist_",)),
    ("scan_*", ("scan_",)),
]


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not section:
        raise SystemExit(f"pin table: no pins in {path}")
    pins = {}
    for name, body in re.findall(r"- (\S+) \+ NET \S+(.*?);", section.group(2), re.S):
        if "USE SIGNAL" not in body:
            continue
        found = re.search(r"\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body, re.S)
        if not found:
            raise SystemExit(f"pin table: pin {name} has no layer or place")
        layer, x, y = found.group(1), int(found.group(2)), int(found.group(3))
        edge = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
        along = y if edge in ("west", "east") else x
        pins[name.replace("\\", "")] = (edge, layer, along / units)
    return pins


def main():
    parser = argparse.ArgumentParser(description="pin groups of a layout as a reStructuredText table")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    pins = read_pins(args.def_file)
    rows = []
    placed = set()
    for title, prefixes in GROUPS:
        members = sorted((p[2], name, p[0], p[1]) for name, p in pins.items() if name.startswith(prefixes))
        if not members:
            raise SystemExit(f"pin table: no pin of {title}")
        edges = {m[2] for m in members}
        layers = {m[3] for m in members}
        if len(edges) != 1 or len(layers) != 1:
            raise SystemExit(f"pin table: {title} spans edges {sorted(edges)} and layers {sorted(layers)}")
        steps = sorted({round(b[0] - a[0], 3) for a, b in zip(members, members[1:])})
        rows.append((title, edges.pop(), layers.pop(), len(members), members[0][0], members[-1][0],
                     ", ".join(f"{s:.2f}" for s in steps), members[0][1], members[-1][1]))
        placed |= {m[1] for m in members}
    if placed != set(pins):
        raise SystemExit(f"pin table: pins in no group: {sorted(set(pins) - placed)[:5]}")
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["Pins", "Edge", "Layer", "Count", "From (um)", "To (um)", "Pitch (um)", "First", "Last"]
    for row in [header] + [list(r) for r in rows]:
        cells = [f"{c:.2f}" if isinstance(c, float) else str(c) for c in row]
        print("   * - " + cells[0])
        for cell in cells[1:]:
            print("     - " + (f"``{cell}``" if cell.startswith(("smp", "car", "reg", "bist", "scan", "clk", "rst")) and row is not header else cell))
    return 0


if __name__ == "__main__":
    sys.exit(main())
