#!/usr/bin/env python3
"""Reads the abstract back against the final DEF."""

import argparse
import re
import sys

SIDES = [("west", ["smp_*", "clk_core", "rst_core_n"]), ("east", ["car_*"]),
         ("north", ["reg_*", "clk_reg", "rst_reg_n"]), ("south", ["bist_*", "scan_*"])]
SIDE_LAYER = {"west": "Metal3", "east": "Metal3", "north": "Metal4", "south": "Metal4"}
BLOCKED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYER = "TopMetal2"
SUPPLY_LAYER = "TopMetal1"
GRID = 0.001


def side_of(name):
    for side, patterns in SIDES:
        for pattern in patterns:
            if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name):
                return side
    return None


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    touching = [side for side, hit in (("west", x0 <= GRID), ("east", x1 >= width - GRID),
                                       ("south", y0 <= GRID), ("north", y1 >= height - GRID)) if hit]
    return touching[0] if len(touching) == 1 else None


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.M | re.S)
    if not macro:
        sys.exit(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        use = re.search(r"USE (\w+) ;", pin)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END\b", pin, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(word) for word in words[1:5])))
                elif words:
                    sys.exit(f"{path}: pin {name}: line not read: {line.strip()}")
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\b", body, re.M | re.S)
    blocked = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return float(size.group(1)), float(size.group(2)), pins, blocked


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]
    pins = {}
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not layer or not placed:
            sys.exit(f"{path}: pin {name} has no layer or placement")
        x, y = float(placed.group(1)) / units, float(placed.group(2)) / units
        low = [float(value) / units for value in layer.group(2, 3)]
        high = [float(value) / units for value in layer.group(4, 5)]
        orient = placed.group(3)
        if orient not in ("N", "S", "E", "W"):
            sys.exit(f"{path}: pin {name} has orientation {orient}")
        # rotate the pin's shape about its origin as DEF does
        turn = {"N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v), "E": lambda u, v: (v, -u), "W": lambda u, v: (-v, u)}[orient]
        corners = [turn(*low), turn(*high)]
        rect = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                x + max(c[0] for c in corners), y + max(c[1] for c in corners))
        pins[name] = (layer.group(1), rect)
    straps = {}
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        for entry in re.split(r"^\s*- ", special.group(1), flags=re.M)[1:]:
            net, body = entry.split(None, 1)
            for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE ((?:\( [^)]* \) ?)+)", body):
                coordinates = [tuple(point.split()) for point in re.findall(r"\( ([^)]*) \)", points)]
                if layer != SUPPLY_LAYER or len(coordinates) != 2:
                    continue
                (x0, y0), (x1, y1) = coordinates
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                half = float(width) / 2 / units
                xs = sorted(float(value) / units for value in (x0, x1))
                ys = sorted(float(value) / units for value in (y0, y1))
                if xs[0] == xs[1]:
                    straps.setdefault(net, []).append((xs[0] - half, ys[0], xs[1] + half, ys[1]))
                else:
                    straps.setdefault(net, []).append((xs[0], ys[0] - half, xs[1], ys[1] + half))
    return die, pins, straps


def inside(inner, outer):
    return all(inner[i] >= outer[i] - GRID for i in (0, 1)) and all(inner[i] <= outer[i] + GRID for i in (2, 3))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_", required=True)
    args = parser.parse_args()
    width, height, lef_pins, blocked = read_lef(args.lef)
    die, def_pins, straps = read_def(args.def_)
    faults = []

    die_width, die_height = die[2] - die[0], die[3] - die[1]
    if abs(width - die_width) > GRID or abs(height - die_height) > GRID or die[:2] != [0.0, 0.0]:
        faults.append(f"size {width} by {height}, die {die}")

    for name, (layer, rect) in sorted(def_pins.items()):
        if name not in lef_pins:
            faults.append(f"pin {name} is missing")
            continue
        use, shapes = lef_pins[name]
        side = side_of(name)
        if side is None:
            faults.append(f"pin {name} belongs to no edge")
            continue
        if len(shapes) != 1:
            faults.append(f"pin {name} has {len(shapes)} shapes")
            continue
        shape_layer, shape = shapes[0]
        if edge_of(shape, width, height) != side:
            faults.append(f"pin {name} is not on the {side} edge: {shape}")
        if shape_layer != SIDE_LAYER[side] or shape_layer != layer:
            faults.append(f"pin {name} is on {shape_layer}, the {side} edge uses {SIDE_LAYER[side]}, the DEF {layer}")
        if any(abs(a - b) > GRID for a, b in zip(shape, rect)):
            faults.append(f"pin {name} at {shape}, the DEF at {rect}")
    extra = [name for name, (use, _) in lef_pins.items() if use == "SIGNAL" and name not in def_pins]
    faults += [f"pin {name} is not in the DEF" for name in extra]

    missing = [layer for layer in BLOCKED if layer not in blocked]
    if missing:
        faults.append(f"no obstruction on {', '.join(missing)}")
    if CHIP_LAYER in blocked:
        faults.append(f"obstruction on {CHIP_LAYER}, which belongs to the chip")
    for name, (use, shapes) in lef_pins.items():
        for layer, shape in shapes:
            if layer == CHIP_LAYER:
                faults.append(f"pin {name} has a shape on {CHIP_LAYER}")

    supplies = {name: shapes for name, (use, shapes) in lef_pins.items() if use in ("POWER", "GROUND")}
    if sorted(supplies) != sorted(straps):
        faults.append(f"supply pins {sorted(supplies)}, straps in the DEF on {sorted(straps)}")
    for name, shapes in sorted(supplies.items()):
        found = straps.get(name, [])
        for layer, shape in shapes:
            if layer != SUPPLY_LAYER or not any(inside(shape, strap) for strap in found):
                faults.append(f"supply pin {name} shape {layer} {shape} is on no {SUPPLY_LAYER} strap")
        if len(shapes) != len(found):
            faults.append(f"supply pin {name} has {len(shapes)} shapes for {len(found)} straps")
        print(f"lef: {name} on {len(shapes)} {SUPPLY_LAYER} straps")

    print(f"lef: die {width} by {height} um, {len(def_pins)} signal pins, obstructions on {', '.join(sorted(blocked))}")
    for fault in faults:
        print(f"lef: {fault}, FAIL")
    if faults:
        sys.exit(1)
    print("LEF PASS")


if __name__ == "__main__":
    main()
