#!/usr/bin/env python3
import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
SRAMS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
LEFS = [
    os.path.join(PLATFORM, "sg13g2_tech.lef"),
    os.path.join(PLATFORM, "sg13g2_stdcell.lef"),
    os.path.join(SRAMS, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
    os.path.join(SRAMS, "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"),
]

# starting utilization by outline: the base's was sized to it, the compact derivative's slot gives it
UTILIZATION = {"base": (46.0, 0.5), "compact": (55.0, 1.0)}
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
COLUMN_OF_ENGINE = {"1": 0, "2": 1, "3": 2}
ROLES = {"hist0": ("N", 3), "hist1": ("FS", 2), "coef0": ("N", 1), "coef1": ("FS", 0)}
HALO_X = 10.08
HALO_Y = 7.56
BAND_DEPTH = 100.0
CORE_CHAINS = 7
SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1",
                 "Via1", "Via2", "Via3", "Via4", "TopVia1"}
EDGES = [
    ("west", ("smp_", "clk_core", "rst_core_n")),
    ("east", ("car_",)),
    ("north", ("reg_", "clk_reg", "rst_reg_n")),
    ("south", ("bist_", "scan_")),
]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, good, detail=""):
        print(f"{'PASS' if good else 'FAIL'}  {name}{': ' + detail if detail else ''}")
        if not good:
            self.failures += 1


def read_lefs():
    masters = {}
    grid = None
    for path in LEFS:
        text = open(path).read()
        found = re.search(r"MANUFACTURINGGRID\s+([\d.]+)", text)
        if found:
            grid = float(found.group(1))
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body).group(1)
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INPUT"
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind, "pins": pins}
    return masters, grid


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


def read_def(path):
    text = open(path).read().replace("\\", "")
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"unit": unit, "die": die, "rows": [], "components": {}, "pins": {},
              "blockages": [], "nets": {}, "special_layers": set(), "vias": {}}
    for x, y, count, step in re.findall(
            r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        design["rows"].append((float(x) / unit, float(y) / unit,
                               (float(x) + int(count) * float(step)) / unit))
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", rest)
        if placed:
            design["components"][name] = {"master": master, "x": float(placed.group(2)) / unit,
                                          "y": float(placed.group(3)) / unit,
                                          "orient": placed.group(4)}
        else:
            design["components"][name] = {"master": master, "x": None, "y": None, "orient": None}
    for name, body in re.findall(r"^\s*- (\S+) \+ NET(.*?);", section(text, "PINS"), re.S | re.M):
        use = re.search(r"USE (\w+)", body)
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = re.findall(r"\+ LAYER (\S+)", body)
        places = [tuple(float(v) / unit for v in p) for p in re.findall(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", body)]
        design["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "layers": set(shapes), "places": places,
                                "direction": direction.group(1) if direction else "INPUT"}
    for density, x0, y0, x1, y1 in re.findall(
            r"- PLACEMENT(?: \+ PARTIAL ([\d.]+))? RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section(text, "BLOCKAGES")):
        design["blockages"].append((float(density) if density else 100.0,
                                    [float(v) / unit for v in (x0, y0, x1, y1)]))
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section(text, "VIAS"), re.S | re.M):
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        design["vias"][name] = set(layers.groups()) if layers else set()
    special = section(text, "SPECIALNETS")
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", special))
    for via in re.findall(r"\) (\S+)\s*$", special, re.M):
        design["special_layers"] |= design["vias"].get(via, set())
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        design["nets"][name] = {"terms": re.findall(r"\( (\S+) (\S+) \)", body),
                                "layers": set(re.findall(r"(?:ROUTED|NEW) (Metal\d|TopMetal\d)", body))}
    return design


def bbox(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b, margin=1e-4):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def core_box(design, row_height):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + row_height)


def cell_areas(design, masters, plain_flops):
    cells = macros = 0.0
    for component in design["components"].values():
        master = component["master"]
        if plain_flops and re.match(r"sg13g2_sdf", master):
            master = master.replace("sg13g2_s", "sg13g2_", 1)
        size = masters[master]
        if size["class"] == "BLOCK":
            macros += size["width"] * size["height"]
        else:
            cells += size["width"] * size["height"]
    return cells, macros


def check_outline(report, design, floorplan, masters, outline_given, targets):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("die outline 2:1, long side west to east",
                 abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE, f"{width:.2f} x {height:.2f} um")
    core = core_box(floorplan, masters["sg13g2_inv_1"]["height"])
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    report.check("core outline 2:1", abs(core_width / core_height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                 f"{core_width:.2f} x {core_height:.2f} um")
    cells, macros = cell_areas(floorplan, masters, plain_flops=True)
    start = 100 * (cells + macros) / core_width / core_height
    target, tolerance = UTILIZATION[targets]
    if outline_given:
        print(f"INFO  starting utilization {start:.2f} %, not judged: the outline is given by an earlier layout")
    else:
        report.check(f"starting utilization, cells as synthesized and macros over the core, {target:.1f} "
                     f"+- {tolerance:.1f} % ({targets})", abs(start - target) <= tolerance, f"{start:.2f} %")
    cells, macros = cell_areas(design, masters, plain_flops=False)
    placed = 100 * (cells + macros) / core_width / core_height
    print(f"INFO  placed utilization {placed:.2f} % (cells {cells:.0f} um2, macros {macros:.0f} um2)")
    return core, core_width, core_height


def check_macros(report, design, masters, grid, core):
    found = {}
    unit = design["unit"]
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] != "BLOCK":
            continue
        kind = "hist" if "_2P_" in component["master"] else "coef"
        match = re.search(rf"u_e([123])\W.*{kind}\D*([01])", name)
        if not match:
            report.check(f"macro {name} has an engine and a role", False)
            continue
        found[(match.group(1), kind + match.group(2))] = (name, component, bbox(component, master))
    report.check("twelve macros, four for each engine", len(found) == 12, f"{len(found)} found")
    boxes = [entry[2] for entry in found.values()]
    for (engine, role), (name, component, box) in sorted(found.items()):
        orient, level = ROLES[role]
        problems = []
        if component["orient"] != orient:
            problems.append(f"orientation {component['orient']}, {orient} wanted")
        if any(round(v * unit) % round(grid * unit) for v in box[:2]):
            problems.append("off the manufacturing grid")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append("outside the core")
        if sum(overlaps(box, other) for other in boxes) != 1:
            problems.append("overlaps a macro")
        column = sorted(b for (e, r), (_, _, b) in found.items() if e == engine)
        if sorted(column, key=lambda b: b[1]).index(box) != level:
            problems.append(f"not in row {level} of its column")
        peers = sorted(b[0] for (e, r), (_, _, b) in found.items() if r == role)
        if len(peers) != 3 or peers.index(box[0]) != COLUMN_OF_ENGINE[engine]:
            problems.append(f"not in column {COLUMN_OF_ENGINE[engine]}")
        south = component["orient"] in ("N", "FN")
        pin_edge = box[1] if south else box[3]
        facing = (box[0], pin_edge - BAND_DEPTH, box[2], pin_edge) if south else \
                 (box[0], pin_edge, box[2], pin_edge + BAND_DEPTH)
        if any(overlaps(facing, other) for other in boxes) or facing[1] < core[1] or facing[3] > core[3]:
            problems.append("pins face no band")
        band = "N" if role.startswith("hist") else "S"
        report.check(f"{name} in row {level}, column {COLUMN_OF_ENGINE[engine]}, {orient}, pins to band {band}",
                     not problems, ", ".join(problems))
    return found


def check_keepouts(report, design, masters, found, core):
    halos = [(b[0] - HALO_X, b[1] - HALO_Y, b[2] + HALO_X, b[3] + HALO_Y) for _, _, b in found.values()]
    intruders = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or component["x"] is None:
            continue
        box = bbox(component, master)
        if any(overlaps(box, halo) for halo in halos):
            intruders.append(name)
    report.check("no cell in a macro or its halo", not intruders,
                 f"{len(intruders)} cells, such as {intruders[0]}" if intruders else "")
    row_height = masters["sg13g2_inv_1"]["height"]
    rows_in = [r for r in design["rows"] if any(overlaps((r[0], r[1], r[2], r[1] + row_height), h) for h in halos)]
    report.check("no row under a macro or its halo", not rows_in, f"{len(rows_in)} rows" if rows_in else "")
    for west, east in (("1", "2"), ("2", "3")):
        left = found[(west, "hist1")][2][2]
        right = found[(east, "hist1")][2][0]
        low = found[(west, "coef0")][2][1]
        high = found[(west, "hist1")][2][3]
        covered = [d for d, b in design["blockages"]
                   if b[0] <= left + HALO_X + 1 and b[2] >= right - HALO_X - 1 and b[1] <= low and b[3] >= high and d < 100]
        report.check(f"partial blockage in the E{west}/E{east} channel of the middle stack", bool(covered),
                     f"max density {covered[0]:.0f} %" if covered else "")


def report_bands(design, masters, found):
    row_height = masters["sg13g2_inv_1"]["height"]
    bands = {
        "band N": (found[("1", "hist1")][2][3], found[("1", "hist0")][2][1]),
        "band S": (found[("1", "coef1")][2][3], found[("1", "coef0")][2][1]),
        "middle stack rows": (found[("1", "coef0")][2][1], found[("1", "hist1")][2][3]),
    }
    for band, (low, high) in bands.items():
        rows = sum(r[2] - r[0] for r in design["rows"] if low - 1e-3 <= r[1] and r[1] + row_height <= high + 1e-3)
        cells = 0.0
        for component in design["components"].values():
            master = masters[component["master"]]
            if master["class"] == "BLOCK" or component["x"] is None:
                continue
            centre = component["y"] + master["height"] / 2
            if low <= centre < high:
                cells += master["width"] * master["height"]
        if rows <= 0:
            print(f"INFO  {band}: no rows")
            continue
        print(f"INFO  {band} density {100 * cells / rows / row_height:.1f} % ({cells:.0f} um2 of cells on "
              f"{rows * row_height:.0f} um2 of rows, {high - low:.1f} um high)")


def check_pins(report, design, found):
    die = design["die"]
    spans = {
        "north": ("reg_", found[("2", "hist0")][2][2], found[("3", "hist0")][2][0]),
        "bist": ("bist_", found[("1", "coef1")][2][2], found[("2", "coef1")][2][0]),
        "scan": ("scan_", found[("2", "coef1")][2][2], found[("3", "coef1")][2][0]),
    }
    band_low = found[("1", "hist1")][2][3]
    band_high = found[("1", "hist0")][2][1]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        edge = next((e for e, prefixes in EDGES if name.startswith(prefixes)), None)
        if edge is None or not pin["places"]:
            wrong.append(f"{name} (no edge)")
            continue
        x, y = pin["places"][0]
        side = ("west" if x - die[0] < 1 else "east" if die[2] - x < 1 else
                "south" if y - die[1] < 1 else "north" if die[3] - y < 1 else "inside")
        if side != edge:
            wrong.append(f"{name} on the {side} edge")
            continue
        if edge in ("west", "east") and not band_low <= y <= band_high:
            wrong.append(f"{name} outside band N")
        for prefix, low, high in spans.values():
            if name.startswith(prefix) or (prefix == "reg_" and name in ("clk_reg", "rst_reg_n")):
                if not low <= x <= high:
                    wrong.append(f"{name} outside its channel")
        if not pin["layers"] <= SIGNAL_LAYERS:
            wrong.append(f"{name} on {sorted(pin['layers'])}")
    report.check("every signal pin on its edge, channel and layer", not wrong,
                 f"{len(wrong)} wrong, such as {wrong[0]}" if wrong else "")


def driver_of(design, masters, net):
    for inst, pin in design["nets"].get(net, {"terms": []})["terms"]:
        if inst == "PIN":
            if design["pins"][pin]["direction"] == "INPUT":
                return ("PIN", pin)
            continue
        component = design["components"].get(inst)
        if component and masters[component["master"]]["pins"].get(pin) == "OUTPUT":
            return (inst, pin)
    return None


def build_pin_nets(design):
    pin_net = {}
    for net, entry in design["nets"].items():
        for inst, pin in entry["terms"]:
            pin_net[(inst, pin)] = net
    return pin_net


# source of a pin through cells whose master matches through, and the inverters passed
def trace_back(design, masters, pin_net, inst, pin, through):
    inversions = 0
    for _ in range(64):
        net = pin_net.get((inst, pin))
        if net is None:
            return None, inversions
        source = driver_of(design, masters, net)
        if source is None or source[0] == "PIN":
            return source, inversions
        master = design["components"][source[0]]["master"]
        if not re.match(through, master):
            return source, inversions
        inversions += master.startswith("sg13g2_inv")
        inst = source[0]
        pin = "CLK" if "CLK" in masters[master]["pins"] else "A"
    return None, inversions


def check_chains(report, design, masters, chain_file):
    pin_net = build_pin_nets(design)
    flops = {n for n, c in design["components"].items() if c["master"].startswith("sg13g2_sdf")}
    plain = [n for n, c in design["components"].items() if re.match(r"sg13g2_df", c["master"])]
    report.check("every flop is a scan flop", not plain, f"{len(plain)} plain flops" if plain else "")
    clocks = {}
    for flop in flops:
        source, _ = trace_back(design, masters, pin_net, flop, "CLK", r"sg13g2_(buf|inv|slgcp)")
        clocks[flop] = source[1] if source and source[0] == "PIN" else None
    enables = [n for n, c in design["components"].items() if "SCE" in masters[c["master"]]["pins"]]
    loose = []
    for name in enables:
        source, inversions = trace_back(design, masters, pin_net, name, "SCE", r"sg13g2_(buf|inv)")
        if source != ("PIN", "scan_en") or inversions % 2:
            loose.append(name)
    report.check("scan_en drives every scan enable", not loose,
                 f"{len(loose)} not, such as {loose[0]}" if loose else f"{len(enables)} pins")

    chains = []
    for block in open(chain_file).read().strip().split("\n\n"):
        lines = block.split("\n")
        _, index, clock, length = lines[0].split()
        chains.append((int(index), clock, int(length), [line.replace("\\", "") for line in lines[1:]]))
    report.check("eight chains", sorted(c[0] for c in chains) == list(range(8)))
    listed = [f for c in chains for f in c[3]]
    report.check("every scan flop on exactly one chain", sorted(listed) == sorted(flops),
                 f"{len(listed)} listed, {len(flops)} flops")
    core_lengths = [c[2] for c in chains if c[0] < CORE_CHAINS]
    report.check("chains 0 to 6 balanced", core_lengths and max(core_lengths) - min(core_lengths) <= 1,
                 f"lengths {core_lengths}")
    for index, clock, length, order in sorted(chains):
        wanted = "clk_core" if index < CORE_CHAINS else "clk_reg"
        report.check(f"chain {index} on {wanted}", clock == wanted and all(clocks.get(f) == wanted for f in order),
                     f"{length} flops")
        previous = ("PIN", f"scan_in[{index}]")
        linked = len(order) == length
        for flop in order + [None]:
            inst, pin = (flop, "SCD") if flop else ("PIN", f"scan_out[{index}]")
            source, inversions = trace_back(design, masters, pin_net, inst, pin, r"sg13g2_(buf|inv)")
            if source != previous or inversions % 2:
                linked = False
                break
            previous = (flop, "Q")
        report.check(f"chain {index} stitched in the listed order from scan_in to scan_out", linked)
        last = order[-1]
        source, _ = trace_back(design, masters, pin_net, last, "D", r"sg13g2_(buf|inv)")
        first_stage = source is not None and source[0] != "PIN" and (
            design["components"][source[0]]["master"].startswith("sg13g2_tie") or
            (source[0] in clocks and clocks[source[0]] != clocks[last]))
        report.check(f"chain {index} ends on no synchronizer first stage", not first_stage, last)


def check_layers(report, design, flow_dir):
    special = design["special_layers"]
    report.check("supply wiring on Metal1 to TopMetal1 only, TopMetal2 unused", special <= SUPPLY_LAYERS,
                 ", ".join(sorted(special - SUPPLY_LAYERS)))
    supply_pins = {n: p["layers"] for n, p in design["pins"].items() if p["use"] in ("POWER", "GROUND")}
    report.check("supply pins VDD and VSS on TopMetal1", sorted(supply_pins) == ["VDD", "VSS"] and
                 all(layers == {"TopMetal1"} for layers in supply_pins.values()))
    routed = set().union(*(n["layers"] for n in design["nets"].values())) if design["nets"] else set()
    report.check("signal wiring on Metal1 to Metal5", routed <= SIGNAL_LAYERS | {"Metal1"}, ", ".join(sorted(routed)))
    setting = re.search(r"set signal_layers (\S+)-(\S+)", open(os.path.join(flow_dir, "setup.tcl")).read())
    report.check("flow's signal layers end at Metal5", setting is not None and setting.group(2) == "Metal5",
                 setting.group(0) if setting else "no setting")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan checks of the placed design")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placement stage")
    parser.add_argument("--chains", required=True, help="chain lists of the placement stage")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--targets", choices=sorted(UTILIZATION), default="base",
                        help="outline whose starting utilization is judged")
    parser.add_argument("--outline-given", action="store_true",
                        help="the outline is an earlier layout's, held by sign-off's frozen check")
    args = parser.parse_args()

    masters, grid = read_lefs()
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    report = Report()
    core, _, _ = check_outline(report, placed, floorplan, masters, args.outline_given, args.targets)
    found = check_macros(report, placed, masters, grid, core)
    if len(found) == 12:
        report_bands(placed, masters, found)
        check_keepouts(report, placed, masters, found, core)
        check_pins(report, placed, found)
    check_chains(report, placed, masters, args.chains)
    check_layers(report, placed, args.flow)
    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
