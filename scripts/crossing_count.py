#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

STACK_LAYERS = ("Metal2", "Metal4")
ADJUSTMENT = {"Metal2": 0.65, "Metal4": 0.15}
BAR = 0.8
HALO_X = 10.08
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
BUFFERS = r"sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)"
ANONYMOUS = r"^(_\d+_|net\d+|n_\d+|_\d+)$|^(rebuffer|split|wire|max_length|max_cap|hold|input|output|fanout|load_slew|remap|clkbuf|clkload)\w*$"

GROUPS = [
    ("clock", r"^clk_core$|^clk_reg$|clknet|clkbuf|datapath_clk|gated_clk|\bclk\b"),
    ("resets", r"^rst_|rst_n|reset"),
    ("scan", r"^scan_|\bscan_|test_en"),
    ("register port", r"^reg_|u_regport\.|req_level|req_we|req_addr|req_wdata|ack_level|resp_data|core_alive|reg_alive|u_req_sync"),
    ("plans and scales", r"plan[01]\b|plan[01]\[|\bscale[01]|shift[01]\b|shift[01]\[|serial_shift"),
    ("coefficient words", r"coef[01]_q|coef[01]_dout|lane_coef|u_coef[01]\.u_macro\.A_DOUT"),
    ("coefficient writes", r"\bcw_|coef_value|lane_select|coef_lane|coef_word|coef_fields|coef_wr_|coef_addr|coef_rd_en|u_coef[01]\.u_macro\.A_"),
    ("BIST read data", r"hist[01]_q|\bhist_q|\bcoef_q|read_word|u_bist\.(sel|read)_pipe|bist_rdata|u_hist[01]\.u_macro\.[AB]_DOUT"),
    ("BIST history bus", r"hist_bist|u_bist\.hist_|\bhist_(addr|data|mask|wr|rd)\b|"
                         r"u_bist\.(addr|wdata|wmask|we|re|sel)_in"),
    ("BIST control", r"u_bist\.|bist"),
]
CONSTANTS = "tie constants"
OTHERS = "others"
GROUP_ORDER = [name for name, _ in GROUPS] + [CONSTANTS, OTHERS]


class Failure(Exception):
    pass


# lefs

def lef_paths(def_masters):
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        raise Failure("FLOW_HOME and PDK_ROOT must be set to find the LEFs")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef")
    srams = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    paths = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
    for master in sorted(m for m in def_masters if not m.startswith("sg13g2_")):
        found = [os.path.join(folder, master + ".lef") for folder in (platform, srams)
                 if os.path.exists(os.path.join(folder, master + ".lef"))]
        if not found:
            raise Failure(f"no LEF for macro master {master} in {platform} or {srams}")
        paths.append(found[0])
    for path in paths:
        if not os.path.exists(path):
            raise Failure(f"LEF {path} not found")
    return paths


def read_lefs(paths):
    layers = {}
    vias = {}
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", text, re.S | re.M):
            kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
            if not kind or kind.group(1) != "ROUTING":
                layers.setdefault(name, {"routing": False})
                continue
            spacing = re.search(r"^\s*SPACING\s+([\d.]+)", body, re.M)
            table = re.search(r"SPACINGTABLE.*?WIDTH\s+[\d.]+\s+([\d.]+)", body, re.S)
            layers[name] = {
                "routing": True,
                "direction": re.search(r"DIRECTION\s+(\w+)", body).group(1),
                "pitch": float(re.search(r"PITCH\s+([\d.]+)", body).group(1)),
                "width": float(re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M).group(1)),
                "spacing": float((spacing or table).group(1)),
            }
        for name, body in re.findall(r"^VIA\s+(\S+).*?$(.*?)^\s*END \1", text, re.S | re.M | re.I):
            vias[name] = [layer for layer in re.findall(r"^\s*LAYER\s+(\S+)", body, re.M)]
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1) if kind else "CORE", "pins": pins}
    for name in STACK_LAYERS:
        if not layers.get(name, {}).get("routing"):
            raise Failure(f"no routing layer {name} in the LEFs")
    vias = {name: [l for l in found if layers.get(l, {}).get("routing")] for name, found in vias.items()}
    return layers, vias, masters


# def

def section_statements(lines, start, section, declared):
    found = []
    text = []
    index = start
    while index < len(lines):
        stripped = lines[index].strip()
        index += 1
        if stripped.startswith("END " + section):
            if text:
                raise Failure(f"{section}: statement not closed before END {section}: {' '.join(text)[:120]}")
            if len(found) != declared:
                raise Failure(f"{section}: {declared} declared, {len(found)} read")
            return index, found
        if not stripped or stripped.startswith("#"):
            continue
        if not text and not stripped.startswith("-"):
            raise Failure(f"{section}: cannot read line {index}: {stripped[:120]}")
        text.append(stripped)
        if stripped.endswith(";"):
            found.append((index, " ".join(text)))
            text = []
    raise Failure(f"{section}: no END {section}")


def via_rects(body, unit):
    rects = collections.defaultdict(list)
    if "VIARULE" in body:
        values = {}
        for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2),
                           ("ORIGIN", 2), ("OFFSET", 4)):
            found = re.search(rf"\+ {key}((?:\s+-?\d+){{{count}}})", body)
            values[key] = [int(v) for v in found.group(1).split()] if found else None
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
        if not layers or None in (values["CUTSIZE"], values["CUTSPACING"], values["ENCLOSURE"], values["ROWCOL"]):
            raise Failure(f"VIAS: cannot read via rule {body[:100]}")
        rows, cols = values["ROWCOL"]
        width = cols * values["CUTSIZE"][0] + (cols - 1) * values["CUTSPACING"][0]
        height = rows * values["CUTSIZE"][1] + (rows - 1) * values["CUTSPACING"][1]
        origin = values["ORIGIN"] or [0, 0]
        offset = values["OFFSET"] or [0, 0, 0, 0]
        enclosure = values["ENCLOSURE"]
        for layer, (ex, ey), (ox, oy) in ((layers.group(1), enclosure[:2], offset[:2]),
                                          (layers.group(2), enclosure[2:], offset[2:])):
            cx, cy = origin[0] + ox, origin[1] + oy
            rects[layer].append(((cx - width / 2 - ex) / unit, (cy - height / 2 - ey) / unit,
                                 (cx + width / 2 + ex) / unit, (cy + height / 2 + ey) / unit))
    else:
        for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            rects[layer].append((min(int(x0), int(x1)) / unit, min(int(y0), int(y1)) / unit,
                                 max(int(x0), int(x1)) / unit, max(int(y0), int(y1)) / unit))
        for layer, points in re.findall(r"\+ POLYGON (\S+)((?: \( -?\d+ -?\d+ \))+)", body):
            values = [int(v) for v in re.findall(r"-?\d+", points)]
            xs, ys = values[0::2], values[1::2]
            rects[layer].append((min(xs) / unit, min(ys) / unit, max(xs) / unit, max(ys) / unit))
        if not rects:
            raise Failure(f"VIAS: cannot read via {body[:100]}")
    return rects


def point(tokens, index, previous, where):
    if tokens[index] != "(":
        raise Failure(f"{where}: point expected at '{' '.join(tokens[index:index + 4])}'")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise Failure(f"{where}: cannot read point '{' '.join(tokens[index:close + 1])}'")
    try:
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
    except (TypeError, ValueError):
        raise Failure(f"{where}: cannot read point '{' '.join(tokens[index:close + 1])}'")
    return (x, y), close + 1


def guarded(reader, layout, text, *rest):
    try:
        reader(layout, text.split(), *rest)
    except (IndexError, ValueError):
        raise Failure(f"{rest[-1]}: cannot read statement '{text[:160]}'")


class Layout:
    def __init__(self):
        self.unit = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.gcell_y = []
        self.vias = {}
        self.via_layers = {}
        self.components = {}
        self.pins = {}
        self.special = collections.defaultdict(list)
        self.nets = {}
        self.wired = 0


def read_def(path, layers, tech_vias, with_nets=True):
    if not os.path.exists(path):
        raise Failure(f"DEF {path} not found")
    lines = open(path).read().replace("\\", "").split("\n")
    layout = Layout()
    layout.via_layers.update(tech_vias)
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "UNITS":
            layout.unit = float(words[3])
        elif key == "DIEAREA":
            values = [int(v) for v in re.findall(r"-?\d+", line)]
            layout.die = [v / layout.unit for v in values[:4]]
        elif key == "ROW":
            found = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if not found:
                raise Failure(f"{path}:{index}: cannot read row '{line}'")
            x, y, count, _, step, _ = (int(v) for v in found.groups())
            layout.rows.append((x / layout.unit, y / layout.unit, (x + count * step) / layout.unit))
        elif key == "TRACKS":
            found = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER ((?:\S+ ?)+?) ;", line)
            if not found:
                raise Failure(f"{path}:{index}: cannot read tracks '{line}'")
            if found.group(1) == "X":
                for layer in found.group(5).split():
                    layout.tracks[layer] = (int(found.group(2)) / layout.unit, int(found.group(3)),
                                            int(found.group(4)) / layout.unit)
        elif key == "GCELLGRID":
            found = re.match(r"GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)", line)
            if found and found.group(1) == "Y":
                start, count, step = (int(v) for v in found.groups()[1:])
                layout.gcell_y += [(start + k * step) / layout.unit for k in range(count)]
        elif key == "VIAS":
            index, found = section_statements(lines, index, "VIAS", int(words[1]))
            for _, text in found:
                name = text.split()[1]
                layout.vias[name] = via_rects(text, layout.unit)
                layout.via_layers[name] = [l for l in layout.vias[name] if layers.get(l, {}).get("routing")]
        elif key == "COMPONENTS":
            index, found = section_statements(lines, index, "COMPONENTS", int(words[1]))
            for number, text in found:
                words = text.split()
                placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                layout.components[words[1]] = {
                    "master": words[2],
                    "x": int(placed.group(2)) / layout.unit if placed else None,
                    "y": int(placed.group(3)) / layout.unit if placed else None,
                    "orient": placed.group(4) if placed else None}
        elif key == "PINS":
            index, found = section_statements(lines, index, "PINS", int(words[1]))
            for number, text in found:
                words = text.split()
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                use = re.search(r"\+ USE (\w+)", text)
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
                layout.pins[words[1]] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "x": int(placed.group(1)) / layout.unit if placed else None,
                    "y": int(placed.group(2)) / layout.unit if placed else None}
        elif key == "SPECIALNETS":
            index, found = section_statements(lines, index, "SPECIALNETS", int(words[1]))
            for number, text in found:
                guarded(read_special, layout, text, layers, f"{path}:{number}")
        elif key == "NETS":
            if not with_nets:
                return layout
            index, found = section_statements(lines, index, "NETS", int(words[1]))
            for number, text in found:
                guarded(read_net, layout, text, layers, f"{path}:{number}")
        elif key in ("REGIONS", "GROUPS", "FILLS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "BLOCKAGES",
                     "SCANCHAINS", "STYLES", "PINPROPERTIES"):
            while index < len(lines) and not lines[index].strip().startswith("END " + key):
                index += 1
            index += 1
        elif key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "END", "HISTORY", "TECHNOLOGY"):
            continue
        else:
            raise Failure(f"{path}:{index}: cannot read '{line[:120]}'")
    if layout.unit is None or layout.die is None:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    if not layout.components:
        raise Failure(f"{path}: no components")
    if with_nets and not layout.nets:
        raise Failure(f"{path}: no NETS section")
    return layout


def read_special(layout, tokens, layers, where):
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        index = tokens.index(")", index) + 1
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            raise Failure(f"{where}: special net {tokens[1]}: cannot read '{' '.join(tokens[index:index + 4])}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if keyword == "SHIELD":
                index += 1
            index = special_wiring(layout, tokens, index, layers, where)
        elif keyword == "RECT":
            layer = tokens[index]
            (x0, y0), index = point(tokens, index + 1, None, where)
            (x1, y1), index = point(tokens, index, None, where)
            add_special(layout, layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword == "POLYGON":
            layer = tokens[index]
            index += 1
            xs, ys = [], []
            while tokens[index] == "(":
                (x, y), index = point(tokens, index, (xs[-1] if xs else None, ys[-1] if ys else None), where)
                xs.append(x)
                ys.append(y)
            add_special(layout, layer, (min(xs), min(ys), max(xs), max(ys)))
        elif keyword in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "VOLTAGE", "FIXEDBUMP"):
            index += 1
        elif keyword == "PROPERTY":
            index += 2
        else:
            raise Failure(f"{where}: special net {tokens[1]}: cannot read '+ {keyword}'")


def add_special(layout, layer, box):
    unit = layout.unit
    layout.special[layer].append(tuple(v / unit for v in box))


def special_wiring(layout, tokens, index, layers, where):
    while True:
        layer = tokens[index]
        if not layers.get(layer, {}).get("routing"):
            raise Failure(f"{where}: special net {tokens[1]}: unknown layer '{layer}'")
        width = int(tokens[index + 1])
        index += 2
        while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        previous = None
        while True:
            token = tokens[index]
            if token == "(":
                current, index = point(tokens, index, previous, where)
                if previous is not None and current != previous:
                    half_x = width / 2 if previous[0] == current[0] else 0
                    half_y = width / 2 if previous[1] == current[1] else 0
                    add_special(layout, layer, (min(previous[0], current[0]) - half_x,
                                                min(previous[1], current[1]) - half_y,
                                                max(previous[0], current[0]) + half_x,
                                                max(previous[1], current[1]) + half_y))
                previous = current
            elif token == "MASK":
                index += 2
            elif token in ("NEW", "+", ";"):
                break
            else:
                if previous is None:
                    raise Failure(f"{where}: special net {tokens[1]}: via '{token}' without a point")
                if token not in layout.via_layers:
                    raise Failure(f"{where}: special net {tokens[1]}: unknown via '{token}'")
                name = token
                index += 1
                if tokens[index] in ORIENTS:
                    index += 1
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if tokens[index] == "DO":
                    columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                    index += 7
                for via_layer, rects in layout.vias.get(name, {}).items():
                    for column in range(columns):
                        for row in range(rows):
                            x = (previous[0] + column * step_x) / layout.unit
                            y = (previous[1] + row * step_y) / layout.unit
                            for rect in rects:
                                layout.special[via_layer].append(
                                    (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))
        if tokens[index] != "NEW":
            return index
        index += 1


def read_net(layout, tokens, layers, where):
    if len(tokens) < 3 or tokens[0] != "-":
        raise Failure(f"{where}: cannot read net statement '{' '.join(tokens[:8])}'")
    name = tokens[1]
    terms = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        inner = tokens[index + 1:close]
        if len(inner) < 2:
            raise Failure(f"{where}: net {name}: cannot read term '{' '.join(tokens[index:close + 1])}'")
        terms.append((inner[0], inner[1]))
        index = close + 1
    net = {"terms": terms, "use": "SIGNAL", "vertical": [], "routed": False}
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            raise Failure(f"{where}: net {name}: cannot read '{' '.join(tokens[index:index + 4])}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = net_wiring(layout, net, tokens, index, layers, where, name)
        elif keyword == "USE":
            net["use"] = tokens[index]
            index += 1
        elif keyword in ("SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "ORIGINAL", "XTALK",
                         "FREQUENCY", "SHIELDNET"):
            index += 1
        elif keyword == "PROPERTY":
            index += 2
        else:
            raise Failure(f"{where}: net {name}: cannot read '+ {keyword}'")
    if net["routed"]:
        layout.wired += 1
    layout.nets[name] = net


def net_wiring(layout, net, tokens, index, layers, where, name):
    while True:
        layer = tokens[index]
        if not layers.get(layer, {}).get("routing"):
            raise Failure(f"{where}: net {name}: unknown layer '{layer}'")
        index += 1
        net["routed"] = True
        previous = None
        while True:
            token = tokens[index]
            if token == "(":
                current, index = point(tokens, index, previous, where)
                if previous is not None and previous[0] == current[0] and previous[1] != current[1]:
                    net["vertical"].append((layer, current[0], min(previous[1], current[1]),
                                            max(previous[1], current[1])))
                previous = current
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token == "VIRTUAL":
                previous, index = point(tokens, index + 1, previous, where)
            elif token == "MASK":
                index += 2
            elif token == "TAPER":
                index += 1
            elif token in ("TAPERRULE", "STYLE"):
                index += 2
            elif token in ("NEW", "+", ";"):
                break
            else:
                found = layout.via_layers.get(token)
                if not found:
                    raise Failure(f"{where}: net {name}: unknown via '{token}'")
                if layer in found and len(found) == 2:
                    layer = found[1] if found[0] == layer else found[0]
                index += 1
                if tokens[index] in ORIENTS:
                    index += 1
        if tokens[index] != "NEW":
            return index
        index += 1


# guides

def read_guides(path, layers):
    if not os.path.exists(path):
        raise Failure(f"guide file {path} not found")
    guides = {}
    lines = open(path).read().replace("\\", "").split("\n")
    index = 0
    while index < len(lines):
        name = lines[index].strip()
        index += 1
        if not name:
            continue
        if index >= len(lines) or lines[index].strip() != "(":
            raise Failure(f"{path}:{index}: guide of {name} does not open with '('")
        index += 1
        boxes = []
        while index < len(lines) and lines[index].strip() != ")":
            words = lines[index].split()
            if len(words) != 5 or not layers.get(words[4], {}).get("routing"):
                raise Failure(f"{path}:{index + 1}: cannot read guide line '{lines[index].strip()}'")
            try:
                boxes.append((words[4],) + tuple(int(v) for v in words[:4]))
            except ValueError:
                raise Failure(f"{path}:{index + 1}: cannot read guide line '{lines[index].strip()}'")
            index += 1
        if index >= len(lines):
            raise Failure(f"{path}: guide of {name} not closed")
        index += 1
        guides[name] = boxes
    if not guides:
        raise Failure(f"{path}: no guides")
    return guides


# macros and channels

def find_macros(layout, masters):
    found = {}
    for name, component in layout.components.items():
        master = masters.get(component["master"])
        if master is None:
            raise Failure(f"component {name}: master {component['master']} in no LEF")
        if master["class"] != "BLOCK":
            continue
        kind = "hist" if "_2P_" in component["master"] else "coef"
        match = re.search(rf"u_e([123])\W.*{kind}\D*([01])", name)
        if not match:
            raise Failure(f"macro {name} names no engine and {kind} index")
        if component["x"] is None:
            raise Failure(f"macro {name} is not placed")
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        found[(int(match.group(1)), kind + match.group(2))] = (name, (
            component["x"], component["y"], component["x"] + width, component["y"] + height))
    missing = [f"u_e{engine}.{role}" for engine in (1, 2, 3) for role in ("coef0", "hist1")
               if (engine, role) not in found]
    if missing:
        raise Failure(f"middle stack macro missing: {', '.join(missing)}")
    return found


def core_box(layout, masters):
    if not layout.rows:
        raise Failure("no rows in the DEF")
    height = masters["sg13g2_inv_1"]["height"]
    return (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[2] for r in layout.rows), max(r[1] for r in layout.rows) + height)


def channels(macros, role, core, die, halo):
    boxes = sorted((macros[(engine, role)][1], engine) for engine in (1, 2, 3))
    low = max(b[1] for b, _ in boxes)
    high = min(b[3] for b, _ in boxes)
    if high <= low:
        raise Failure(f"the {role} macros share no rows")
    found = []
    edges = [(die[0], core[0], None)] + [(b[0], b[2], e) for b, e in boxes] + [(core[2], die[2], None)]
    for (_, west_edge, west), (east_edge, _, east) in zip(edges, edges[1:]):
        name = f"E{west}-E{east}" if west and east else ("west" if east else "east")
        span = (edges[0][0] if west is None else west_edge, edges[-1][1] if east is None else east_edge)
        usable = (west_edge + (halo if west else 0.0), east_edge - (halo if east else 0.0))
        if span[1] - span[0] <= 0 or (west is None and east_edge - west_edge <= halo) or \
                (east is None and east_edge - west_edge <= halo):
            continue
        found.append({"name": name, "span": span, "usable": usable, "rows": (low, high)})
    return found, (low, high)


def blocked_tracks(layout, layer_rule, layer, channel):
    if layer not in layout.tracks:
        raise Failure(f"no vertical tracks for {layer} in the DEF")
    start, count, step = layout.tracks[layer]
    low, high = channel["usable"]
    first = max(0, math.ceil((low - start) / step - 1e-9))
    last = min(count - 1, math.floor((high - start) / step + 1e-9))
    raw = max(0, last - first + 1)
    reach = layer_rule["spacing"] + layer_rule["width"] / 2
    blocked = set()
    bottom, top = channel["rows"]
    for x0, y0, x1, y1 in layout.special.get(layer, []):
        if y1 <= bottom or y0 >= top or x1 + reach <= low or x0 - reach >= high:
            continue
        k0 = max(first, math.floor((x0 - reach - start) / step) + 1)
        k1 = min(last, math.ceil((x1 + reach - start) / step) - 1)
        blocked.update(range(k0, k1 + 1))
    return raw, len(blocked)


# connectivity and groups

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for name, net in layout.nets.items():
            for inst, pin in net["terms"]:
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    self.driver.setdefault(name, (inst, pin))
                    self.outputs[inst].append(name)
                elif direction == "INPUT":
                    self.sinks[name].append((inst, pin))
                    self.inputs[inst].append((pin, name))

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.layout.pins.get(pin)
            if port is None:
                raise Failure(f"net term PIN {pin} is no port of the DEF")
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port["direction"], "INOUT")
        component = self.layout.components.get(inst)
        if component is None:
            raise Failure(f"net term {inst} {pin} is no component of the DEF")
        master = self.masters[component["master"]]
        if pin not in master["pins"]:
            raise Failure(f"net term {inst} {pin}: {component['master']} has no pin {pin}")
        return master["pins"][pin][0]

    def is_buffer(self, inst):
        if inst == "PIN":
            return False
        master = self.layout.components[inst]["master"]
        return re.match(BUFFERS, master) is not None and len(self.inputs[inst]) == 1

    def root(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            source = self.driver.get(net)
            if source is None or not self.is_buffer(source[0]):
                return net, source
            net = self.inputs[source[0]][0][1]
        return net, self.driver.get(net)

    def final_sinks(self, net, limit=5000):
        found = []
        stack = [net]
        seen = set()
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.sinks.get(current, []):
                if self.is_buffer(inst):
                    stack.extend(self.outputs[inst])
                else:
                    found.append((inst, pin))
        return found

    def place(self, inst, pin):
        if inst == "PIN":
            port = self.layout.pins[pin]
            return None if port["x"] is None else (port["x"], port["y"])
        component = self.layout.components[inst]
        if component["x"] is None:
            return None
        master = self.masters[component["master"]]
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"] + width / 2, component["y"] + height / 2)


def group_of_name(name):
    for group, pattern in GROUPS:
        if re.search(pattern, name):
            return group
    return None


def signal_names(netlist, net):
    root, source = netlist.root(net)
    names = []
    if not re.search(ANONYMOUS, root):
        names.append(root)
    if source is not None:
        inst, pin = source
        if inst == "PIN":
            names.append(pin)
        elif not re.search(ANONYMOUS, inst):
            master = netlist.masters[netlist.layout.components[inst]["master"]]
            names.append(f"{inst}.{pin}" if master["class"] == "BLOCK" else re.sub(r"\$.*", "", inst))
    return root, source, names


def classify(netlist, net, cache):
    if net in cache:
        return cache[net]
    root, source, names = signal_names(netlist, net)
    group = None
    label = names[0] if names else root
    for name in names:
        group = group_of_name(name)
        if group:
            break
    if group is None and netlist.layout.nets.get(root, {}).get("use") == "CLOCK":
        group = "clock"
    if group is None and source and source[0] != "PIN" and \
            netlist.layout.components[source[0]]["master"].startswith("sg13g2_tie"):
        pins = collections.Counter(pin for _, pin in netlist.final_sinks(root))
        group, names = CONSTANTS, []
        label = f"{root} from a tie cell to {sum(pins.values())} pins, mostly {pins.most_common(1)[0][0]}"
    if group is None and not names:
        group, label = cone_vote(netlist, root, source)
    cache[net] = (group or OTHERS, label)
    return cache[net]


# an anonymous net takes the group that most named signals around it carry: those
# feeding its driver up to three cells back, and the cells it drives
def cone_vote(netlist, root, source):
    votes = collections.Counter()
    named = []
    frontier = [source[0]] if source and source[0] != "PIN" else []
    seen = set()
    for _ in range(3):
        following = []
        for inst in frontier:
            for _, net in netlist.inputs.get(inst, []):
                base, driver, names = signal_names(netlist, net)
                if base in seen:
                    continue
                seen.add(base)
                if names:
                    named.extend(names[:1])
                elif driver and driver[0] != "PIN":
                    following.append(driver[0])
        frontier = following
    for inst, pin in netlist.final_sinks(root):
        if inst == "PIN":
            named.append(pin)
        elif not re.search(ANONYMOUS, inst):
            named.append(re.sub(r"\$.*", "", inst))
    for name in named:
        group = group_of_name(name)
        if group:
            votes[group] += 1
    if not votes:
        return None, f"{root} near {named[-1]}" if named else root
    group = max(votes, key=lambda g: (votes[g], -GROUP_ORDER.index(g)))
    return group, f"{root} from {next(n for n in named if group_of_name(n) == group)}"


# a net whose sinks across the stack are all scan inputs crosses for the chain alone
def scan_only(netlist, net, stack_middle):
    root, source = netlist.root(net)
    if source is None:
        return False
    origin = netlist.place(*source)
    if origin is None:
        return False
    far = []
    for inst, pin in netlist.final_sinks(root):
        place = netlist.place(inst, pin)
        if place is not None and (place[1] < stack_middle) != (origin[1] < stack_middle):
            far.append((inst, pin))
    return bool(far) and all(pin in ("SCD", "SCE") or (inst == "PIN" and pin.startswith("scan_"))
                             for inst, pin in far)


def reach_of(netlist, name, cut, stack):
    if name not in netlist.layout.nets:
        return "unknown"
    ys = [place[1] for place in (netlist.place(inst, pin) for inst, pin in netlist.layout.nets[name]["terms"])
          if place is not None]
    if ys and min(ys) < stack[0] and max(ys) > stack[1]:
        return "stack"
    if ys and min(ys) < cut < max(ys):
        return "channel"
    return "detour"


def pattern_of(label):
    text = re.sub(r"^\S+ (near|from) (.*)", r"logic at \2", label)
    text = re.sub(r"\$.*", "", text)
    text = re.sub(r"\[\d+\]", "[*]", text)
    text = re.sub(r"\d+", "#", text)
    return text


# counting

def crossings_of(layout, guides, cuts, gcell):
    found = collections.defaultdict(set)
    other_layers = collections.defaultdict(set)
    if guides is None:
        for name, net in layout.nets.items():
            if net["use"] in ("POWER", "GROUND"):
                continue
            for layer, x, y0, y1 in net["vertical"]:
                for cut, y in cuts.items():
                    if y0 < y * layout.unit < y1:
                        if layer in STACK_LAYERS:
                            found[(cut, name)].add((layer, x / layout.unit, x / layout.unit))
                        else:
                            other_layers[cut].add(name)
    else:
        # a guide column counts where it covers the cut's gcell and one more on each
        # side, because single-gcell boxes on every layer only mark vias and turns
        for name, boxes in guides.items():
            for cut, y in cuts.items():
                columns = collections.defaultdict(list)
                for layer, x0, y0, x1, y1 in boxes:
                    columns[(layer, x0, x1)].append((y0 / layout.unit, y1 / layout.unit))
                for (layer, x0, x1), spans in columns.items():
                    reach = merged_cover(spans, y)
                    if reach and reach[0] <= y - gcell and reach[1] >= y + gcell:
                        if layer in STACK_LAYERS:
                            found[(cut, name)].add((layer, x0 / layout.unit, x1 / layout.unit))
                        else:
                            other_layers[cut].add(name)
    return found, other_layers


# a guide box goes to the channel it overlaps most, a wire to the channel it lies in
def channel_at(found, x0, x1):
    best, overlap = None, -1.0
    for channel in found:
        low, high = channel["span"]
        share = min(x1, high) - max(x0, low)
        if (share > overlap and share > 0) or (x0 == x1 and low <= x0 <= high):
            best, overlap = channel["name"], share
    return best


def merged_cover(spans, y):
    spans = sorted(spans)
    low, high = None, None
    for y0, y1 in spans:
        if high is not None and y0 <= high + 1e-6:
            high = max(high, y1)
        else:
            if low is not None and low <= y <= high:
                return low, high
            low, high = y0, y1
    if low is not None and low <= y <= high:
        return low, high
    return None


def main():
    parser = argparse.ArgumentParser(
        description="north-south nets across the middle stack and the tracks they take beside it")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, or a placed DEF with --guides")
    parser.add_argument("--guides", help="global-route guide file, counted in place of the DEF's wiring")
    parser.add_argument("--floorplan", help="DEF whose floorplan gives the usable tracks (default: --def)")
    parser.add_argument("--halo", type=float, default=HALO_X, help="macro halo beside the channels, um")
    parser.add_argument("--metal2-adjustment", type=float, default=ADJUSTMENT["Metal2"])
    parser.add_argument("--metal4-adjustment", type=float, default=ADJUSTMENT["Metal4"])
    parser.add_argument("--bar", type=float, default=BAR, help="share of the usable tracks the crossing may take")
    parser.add_argument("--others", type=int, default=12, help="largest other name patterns to list")
    parser.add_argument("--nets", help="file to write every crossing net with its group and tracks")
    args = parser.parse_args()
    adjustment = {"Metal2": args.metal2_adjustment, "Metal4": args.metal4_adjustment}

    try:
        return run(args, adjustment)
    except Failure as failure:
        print(f"crossing_count: error: {failure}", file=sys.stderr)
        return 2


def run(args, adjustment):
    if not os.path.exists(args.def_file):
        raise Failure(f"DEF {args.def_file} not found")
    def_masters = set(re.findall(r"^\s*- \S+ (\S+)", open(args.def_file).read().split("\nCOMPONENTS ", 1)[-1]
                                 .split("\nEND COMPONENTS", 1)[0], re.M))
    if not def_masters:
        raise Failure(f"{args.def_file}: no components")
    layers, tech_vias, masters = read_lefs(lef_paths(def_masters))
    layout = read_def(args.def_file, layers, tech_vias)
    unknown = sorted({c["master"] for c in layout.components.values()} - set(masters))
    if unknown:
        raise Failure(f"masters in no LEF: {', '.join(unknown[:5])}")

    guides = read_guides(args.guides, layers) if args.guides else None
    if guides is None and layout.wired == 0:
        raise Failure(f"{args.def_file} has no routed wiring; give --guides for a placed layout")

    macros = find_macros(layout, masters)
    core = core_box(layout, masters)
    levels = {}
    for role in ("hist1", "coef0"):
        levels[role] = channels(macros, role, core, layout.die, args.halo)[0]
    stack_low = min(macros[(e, "coef0")][1][1] for e in (1, 2, 3))
    stack_high = max(macros[(e, "hist1")][1][3] for e in (1, 2, 3))
    stack_middle = (min(macros[(e, "coef0")][1][3] for e in (1, 2, 3)) +
                    max(macros[(e, "hist1")][1][1] for e in (1, 2, 3))) / 2
    cuts = {}
    gcell = 0.0
    steps = sorted(set(layout.gcell_y))
    for role, found in levels.items():
        low, high = found[0]["rows"]
        y = (low + high) / 2
        if guides is not None:
            if len(steps) < 2:
                raise Failure("no GCELLGRID in the DEF to read the guides against")
            gcell = steps[1] - steps[0]
            below = max(v for v in steps if v <= y)
            y = below + gcell / 2
        cuts[role] = y

    # usable tracks from the floorplan's own channels and grid
    plan = layout
    plan_levels = levels
    if args.floorplan:
        plan = read_def(args.floorplan, layers, tech_vias, with_nets=False)
        plan_macros = find_macros(plan, masters)
        plan_core = core_box(plan, masters)
        plan_levels = {role: channels(plan_macros, role, plan_core, plan.die, args.halo)[0] for role in levels}
    capacity = {}
    for role, found in plan_levels.items():
        for channel in found:
            for layer in STACK_LAYERS:
                raw, blocked = blocked_tracks(plan, layers[layer], layer, channel)
                capacity[(role, channel["name"], layer)] = {
                    "width": channel["usable"][1] - channel["usable"][0], "raw": raw, "blocked": blocked,
                    "usable": max(0, raw - blocked) * (1 - adjustment[layer])}
        if not plan.special.get("Metal2") and not plan.special.get("Metal4"):
            raise Failure("no supply via stacks on Metal2 or Metal4 in the floorplan DEF")

    # crossings
    crossings, other_layers = crossings_of(layout, guides, cuts, gcell)
    if not crossings:
        raise Failure("no net crosses the middle stack on Metal2 or Metal4")
    netlist = Netlist(layout, masters)
    cache = {}
    table = collections.defaultdict(lambda: {"nets": set(), "Metal2": 0, "Metal4": 0})
    over_macros = collections.Counter()
    others = collections.defaultdict(set)
    crossing_nets = collections.defaultdict(set)
    reach = collections.defaultdict(collections.Counter)
    listing = []
    missing = set()
    for (role, name), places in sorted(crossings.items()):
        if name in layout.nets:
            group, label = classify(netlist, name, cache)
            if group != "scan" and scan_only(netlist, name, stack_middle):
                group = "scan"
        else:
            missing.add(name)
            group, label = group_of_name(name) or OTHERS, name
        crossing_nets[role].add(name)
        reach[role][reach_of(netlist, name, cuts[role], (stack_low, stack_high))] += 1
        if group == OTHERS:
            others[pattern_of(label)].add(name)
        for layer, x0, x1 in sorted(places):
            channel = channel_at(levels[role], x0, x1)
            if channel is None:
                over_macros[(role, layer)] += 1
                continue
            cell = table[(role, channel, group)]
            cell["nets"].add(name)
            cell[layer] += 1
            listing.append("\t".join((role, channel, layer, f"{(x0 + x1) / 2:.2f}", group, name, label)))

    # nets with pins on both sides of the stack
    spanning = collections.Counter()
    unrouted_spans = collections.Counter()
    crossed = crossing_nets["hist1"] | crossing_nets["coef0"]
    for name, net in layout.nets.items():
        if net["use"] in ("POWER", "GROUND") or len(net["terms"]) < 2:
            continue
        places = [netlist.place(inst, pin) for inst, pin in net["terms"]]
        ys = [p[1] for p in places if p is not None]
        if ys and min(ys) < stack_low and max(ys) > stack_high:
            group = classify(netlist, name, cache)[0]
            spanning[group] += 1
            if name not in crossed:
                unrouted_spans[group] += 1

    failures = report(args, levels, plan_levels, cuts, table, capacity, spanning, unrouted_spans, others,
           over_macros, other_layers, crossing_nets, reach, missing, guides is not None, adjustment,
           (stack_low, stack_high))
    if args.nets:
        with open(args.nets, "w") as file:
            file.write("\n".join(listing) + "\n")
    return 1 if failures else 0


def share(part, whole):
    return f"{100 * part / whole:.0f}%" if whole else "-"


def report(args, levels, plan_levels, cuts, table, capacity, spanning, unrouted_spans, others,
           over_macros, other_layers, crossing_nets, reach, missing, from_guides, adjustment, stack):
    source = f"guides {args.guides}" if from_guides else "routed wiring"
    print(f"layout {args.def_file}, crossings from {source}")
    print(f"usable tracks from {args.floorplan or args.def_file}")
    print(f"middle stack rows {stack[0]:.2f} to {stack[1]:.2f} um; cuts at y = "
          + ", ".join(f"{cuts[r]:.2f} um ({r})" for r in cuts))
    failures = 0
    print(f"usable = (tracks between halos - tracks beside the supply via stacks) x (1 - adjustment), "
          f"adjustment Metal2 {adjustment['Metal2']}, Metal4 {adjustment['Metal4']}; bar {args.bar:.0%} of usable")
    print()
    for role in ("hist1", "coef0"):
        names = [c["name"] for c in levels[role]]
        plan_names = [c["name"] for c in plan_levels[role]]
        print(f"cut through {role} (y = {cuts[role]:.2f} um): tracks by group, channel and layer")
        header = f"{'group':<20}" + "".join(f"{n:>20}" for n in names) + f"{'total':>20}"
        print(header)
        print(f"{'':<20}" + "".join(f"{'nets  M2  M4':>20}" for _ in names + ['total']))
        totals = {n: [set(), 0, 0] for n in names + ["total"]}
        for group in GROUP_ORDER:
            cells = []
            row_total = [set(), 0, 0]
            for n in names:
                cell = table.get((role, n, group))
                values = (len(cell["nets"]), cell["Metal2"], cell["Metal4"]) if cell else (0, 0, 0)
                cells.append(f"{values[0]:>8}{values[1]:>6}{values[2]:>6}")
                if cell:
                    for target in (totals[n], row_total, totals["total"]):
                        target[0] |= cell["nets"]
                        target[1] += cell["Metal2"]
                        target[2] += cell["Metal4"]
            cells.append(f"{len(row_total[0]):>8}{row_total[1]:>6}{row_total[2]:>6}")
            print(f"{group:<20}" + "".join(cells))
        print(f"{'all':<20}" + "".join(f"{len(totals[n][0]):>8}{totals[n][1]:>6}{totals[n][2]:>6}"
                                       for n in names + ["total"]))
        print()
        print(f"{'channel':<10}{'width':>8}{'layer':>8}{'raw':>6}{'vias':>6}{'usable':>8}{'bar':>8}"
              f"{'crossing':>10}{'share':>7}  verdict")
        for n in plan_names:
            crossing_total = 0
            bar_total = 0.0
            for layer in STACK_LAYERS:
                entry = capacity[(role, n, layer)]
                crossing = sum(cell[layer] for (r, c, g), cell in table.items() if r == role and c == n)
                bar = args.bar * entry["usable"]
                crossing_total += crossing
                bar_total += bar
                print(f"{n:<10}{entry['width']:>8.1f}{layer:>8}{entry['raw']:>6}{entry['blocked']:>6}"
                      f"{entry['usable']:>8.0f}{bar:>8.0f}{crossing:>10}{share(crossing, entry['usable']):>7}")
            good = crossing_total <= bar_total
            failures += not good
            usable_total = sum(capacity[(role, n, layer)]["usable"] for layer in STACK_LAYERS)
            print(f"{n:<10}{'':>8}{'both':>8}{'':>6}{'':>6}{usable_total:>8.0f}{bar_total:>8.0f}"
                  f"{crossing_total:>10}{share(crossing_total, usable_total):>7}  {'PASS' if good else 'FAIL'}")
        for n in names:
            if n not in plan_names:
                crossing = sum(cell["Metal2"] + cell["Metal4"] for (r, c, g), cell in table.items()
                               if r == role and c == n)
                print(f"{n:<10} has no channel in the floorplan: {crossing} tracks  FAIL")
                failures += 1
        usable_all = sum(v["usable"] for (r, _, _), v in capacity.items() if r == role)
        crossing_all = sum(cell["Metal2"] + cell["Metal4"] for (r, _, _), cell in table.items() if r == role)
        print(f"{'all':<10}{'':>8}{'both':>8}{'':>6}{'':>6}{usable_all:>8.0f}{args.bar * usable_all:>8.0f}"
              f"{crossing_all:>10}{share(crossing_all, usable_all):>7}")
        if over_macros[(role, "Metal2")] or over_macros[(role, "Metal4")]:
            print(f"warning: {over_macros[(role, 'Metal2')] + over_macros[(role, 'Metal4')]} crossings "
                  f"over the {role} macros")
        print()
    larger = max(("hist1", "coef0"), key=lambda r: len(crossing_nets[r]))
    print(f"crossing nets: {len(crossing_nets['hist1'])} at the hist1 cut, {len(crossing_nets['coef0'])} "
          f"at the coef0 cut; the larger is {len(crossing_nets[larger])} ({larger})")
    for role in ("hist1", "coef0"):
        print(f"  at the {role} cut: {reach[role]['stack']} span the stack, {reach[role]['channel']} end at "
              f"cells in the channels beside it, {reach[role]['detour']} have every pin on one side, "
              f"{reach[role]['unknown']} are not in the DEF")
    both = sum(spanning.values())
    print(f"nets with pins both below and above the stack: {both}, of which {sum(unrouted_spans.values())} "
          f"cross at neither cut on Metal2 or Metal4")
    for group in GROUP_ORDER:
        if spanning[group]:
            print(f"  {group:<20}{spanning[group]:>6}{unrouted_spans[group]:>6}")
    if other_layers:
        print("nets that also cross on Metal1, Metal3 or Metal5, not counted there: "
              + ", ".join(f"{len(names)} at the {role} cut" for role, names in sorted(other_layers.items())))
    if missing:
        print(f"guide nets not in the DEF, grouped by name alone: {len(missing)}")
    if others:
        print("largest others by name pattern (nets at either cut):")
        for pattern, names in sorted(others.items(), key=lambda item: (-len(item[1]), item[0]))[:args.others]:
            print(f"  {len(names):>6}  {pattern}")
    print("FAILED: a crossing exceeds its bar" if failures else "PASSED: every crossing within its bar")
    return failures


if __name__ == "__main__":
    sys.exit(main())
