import os
import sys

import pya

design = "newent_dmx"
def_file = os.path.abspath(os.environ["DEF"])
gds_file = os.path.abspath(os.environ["GDS"])
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
macros = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]


def view(kind, name):
    # the flow's platform first, the kit's SRAM folder after, as the layout reads them
    for folder in (platform, srams):
        path = os.path.join(folder, kind, name)
        if os.path.exists(path):
            return path
    sys.exit(f"no view {name}")


# design from the DEF, with absolute LEF paths so that every via is found
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [view("lef", "sg13g2_tech.lef"), view("lef", "sg13g2_stdcell.lef")] + \
    [view("lef", macro + ".lef") for macro in macros]
config.map_file = os.path.join(platform, "sg13g2.map")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {def_file}")

# cell and macro layouts from the kit replace the LEF abstracts
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        abstracts.add(cell.name)
        cell.clear()
for path in [view("gds", "sg13g2_stdcell.gds")] + [view("gds", macro + ".gds") for macro in macros]:
    layout.read(path)

# only the design's own tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.name in abstracts and cell.is_empty()]
if empty:
    sys.exit(f"no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")
result.write(gds_file)
print(f"gds: {gds_file}, {result.cells()} cells")
