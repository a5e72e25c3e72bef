import os
import re

import klayout.db as db
import klayout.lay as lay

# groups, first match wins: name pattern and fill colour
GROUPS = [
    ("spare cells in use", r"^$", 0x00B8C8),
    ("bank clock gates", r"^$", 0x800000),
    ("gated bank registers", r"^$", 0xC000C0),
    ("ECO D cells and flops", r"^(eco_d_|u_bist\.hold_)", 0xFFE000),
    ("ECO A cells", r"^eco_a_", 0xE8202A),
    ("ECO B cells and flags", r"^(eco_b_|u_e\d\.saturated)", 0xFF00FF),
    ("rescale units", r"^u_e\d\.u_rescale\.", 0xE8202A),
    ("E1 registers", r"^u_e1\.", 0x2060E0),
    ("E2 registers", r"^u_e2\.", 0x20A040),
    ("E3 registers", r"^u_e3\.", 0xF09020),
    ("other registers", r"\$_(DFF|DFFE|SDFF)", 0x909090),
    ("spare cells", r"^spare_c\d+_", 0x000000),
]

# spare cells that an ECO's plan connects, when USED names that plan
used = set()
if os.environ.get("USED"):
    used = set(re.findall(r"^\s*\{(spare_c\d+_\d+) ", open(os.environ["USED"]).read(), re.M))
    if not used:
        raise SystemExit(f"picture: no spare cells in {os.environ['USED']}")

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram")
lefs = [os.path.join(platform, "lef/sg13g2_stdcell.lef"),
        os.path.join(srams, "lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
        os.path.join(srams, "lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef")]

# cell sizes
sizes = {}
macro = None
for path in lefs:
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    raise SystemExit("picture: no cell sizes read")

# the low-power derivative's bank gates and their registers, when GATED names the list of
# scripts/gated_banks.py --registers
gates = set()
gated = set()
if os.environ.get("GATED"):
    for line in open(os.environ["GATED"]):
        gate, register = line.split()
        gates.add(gate)
        gated.add(register)
    if not gated:
        raise SystemExit(f"picture: no gated registers in {os.environ['GATED']}")

# placed cells of the DEF
text = open(os.environ["DEF"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placement = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(GROUPS)}
layers["macros"] = layout.layer(20, 0)
layers["logic"] = layout.layer(21, 0)
layers["die"] = layout.layer(22, 0)
top.shapes(layers["die"]).insert(db.Box(*die))

count = 0
for match in placement.finditer(components):
    name, master, x, y, orient = match.groups()
    name = name.replace("\\", "")
    if master.startswith("sg13g2_fill") or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    if master.startswith("RM_IHPSG13"):
        group = "macros"
    else:
        group = "spare cells in use" if name in used else "bank clock gates" if name in gates else \
            "gated bank registers" if name in gated else \
            next((g for g, pattern, _ in GROUPS if re.search(pattern, name)), "logic")
    top.shapes(layers[group]).insert(box)
    count += 1
if count == 0:
    raise SystemExit("picture: no placed cells in the DEF")

# view, with registers drawn over the logic and the ECO cells on top
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout_from(layout) if hasattr(view, "load_layout_from") else None
if index is None:
    view.show_layout(layout, False)
view.max_hier()
order = [("die", 0xFFFFFF, 0x000000), ("logic", 0xD8D8D8, 0xD8D8D8), ("macros", 0x404858, 0x202020)]
order += [(name, colour, colour) for name, _, colour in reversed(GROUPS)]
view.clear_layers()
for name, fill, frame in order:
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))
view.save_image(os.environ["PNG"], 1000, 504)
print(f"picture: {count} cells in {os.environ['PNG']}")
