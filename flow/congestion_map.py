import os
import re

import klayout.db as db
import klayout.lay as lay

# macros of the DEF, and the gcells over capacity from the router's report
text = open(os.environ["DEF"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
sizes = {"RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97), "RM_IHPSG13_1P_256x48_c2_bm_bist": (596.48, 118.78)}
macros = re.findall(r"^\s*- \S+ (RM_IHPSG13_\w+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
if len(macros) != 12:
    raise SystemExit(f"congestion map: {len(macros)} macros in the DEF, 12 expected")
report = open(os.environ["CONGESTION"]).read() if os.path.exists(os.environ["CONGESTION"]) else ""
edges = re.findall(r"violation type: (\w+) congestion.*?congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - "
                   r"\(([\d.]+), ([\d.]+)\)", report, re.S)
if report.strip() and not edges:
    raise SystemExit("congestion map: no entry of the report could be read")

# overflow by region: the bands, the middle stack's rows by channel, the other macro rows
boxes = []
for master, x, y in macros:
    width, height = sizes[master]
    boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height, master))
hist = sorted(b for b in boxes if "_2P_" in b[4])
coef = sorted(b for b in boxes if "_1P_" in b[4])
stack_low = min(b[1] for b in coef if b[1] > coef[0][1] + 1)
stack_high = min(b[3] for b in hist)
band_n_high = max(b[1] for b in hist)
band_s_low = min(b[3] for b in coef)
middle = sorted(b for b in hist if b[3] == stack_high)
regions = {}
for direction, amount, *box in edges:
    x = (float(box[0]) + float(box[2])) / 2
    y = (float(box[1]) + float(box[3])) / 2
    if stack_high <= y < band_n_high:
        region = "band N"
    elif band_s_low <= y < stack_low:
        region = "band S"
    elif stack_low <= y < stack_high:
        columns = [b for b in middle if b[0] <= x <= b[2]]
        if columns:
            region = "middle stack, over a macro"
        elif x < middle[0][0]:
            region = "middle stack, west margin"
        elif x > middle[-1][2]:
            region = "middle stack, east margin"
        else:
            region = "middle stack, channel E1/E2" if x < middle[1][0] else "middle stack, channel E2/E3"
    else:
        region = "outer macro rows"
    key = (region, direction.lower())
    regions[key] = regions.get(key, 0) + int(amount)
for (region, direction), tracks in sorted(regions.items()):
    print(f"overflow: {region}, {direction}: {tracks} tracks")

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("congestion")
layer_die = layout.layer(1, 0)
layer_macro = layout.layer(2, 0)
layer_light = {"Vertical": layout.layer(3, 0), "Horizontal": layout.layer(5, 0)}
layer_heavy = {"Vertical": layout.layer(4, 0), "Horizontal": layout.layer(6, 0)}
top.shapes(layer_die).insert(db.Box(*die))
for master, x, y in macros:
    width, height = sizes[master]
    top.shapes(layer_macro).insert(db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units)))
for direction, amount, *box in edges:
    x0, y0, x1, y1 = (round(float(v) * units) for v in box)
    target = layer_heavy if int(amount) > 2 else layer_light
    top.shapes(target[direction]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for layer, fill in [(layer_die, 0xFFFFFF), (layer_macro, 0x404858), (layer_light["Horizontal"], 0x80A0FF),
                    (layer_heavy["Horizontal"], 0x0030C0), (layer_light["Vertical"], 0xFF9090),
                    (layer_heavy["Vertical"], 0xD00000)]:
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = fill if layer != layer_die else 0x000000
    properties.dither_pattern = 0
    properties.width = 1 if layer == layer_die else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))
view.save_image(os.environ["PNG"], 1000, round(1000 * (die[3] - die[1]) / (die[2] - die[0])) + 4)
print(f"congestion map: {len(edges)} gcell edges over capacity in {os.environ['PNG']}")
