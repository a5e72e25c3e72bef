include = "signoff/newent_dmx.limits.toml"
name = "newent_dmx-abs"
design = "build/newent_dmx_abs/design.json"

[files]
synth = "build/newent_dmx_abs/synth/newent_dmx.v"
def = "build/newent_dmx_abs/final/newent_dmx.def"
gds = "build/newent_dmx_abs/final/newent_dmx.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/newent_dmx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/newent_dmx.shift.sdc"]

# register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_level", "u_regport.reg_alive", "u_regs.ack_level", "u_regs.core_alive"]
reason = "the request and acknowledge levels and each domain's reset status pass through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regport.req_we", "u_regport.req_addr", "u_regport.req_wdata", "u_regs.resp_data"]
reason = "the request bundle and the response are held stable from before the synchronized level that qualifies them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets released while it shifts"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan, and the functional mode holds scan_en low"

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field is wider than 12 bits, so the register map ignores the upper write data bits"

# hand-off views of revision 3, committed as generated
[[rebuilt]]
committed = "views/revision3/newent_dmx.lef"
built = "build/newent_dmx_abs/views/newent_dmx.lef"

[[rebuilt]]
committed = "views/revision3/newent_dmx_slow.lib"
built = "build/newent_dmx_abs/views/newent_dmx_slow.lib"

[[rebuilt]]
committed = "views/revision3/newent_dmx_typ.lib"
built = "build/newent_dmx_abs/views/newent_dmx_typ.lib"

[[rebuilt]]
committed = "views/revision3/newent_dmx_fast.lib"
built = "build/newent_dmx_abs/views/newent_dmx_fast.lib"

[[rebuilt]]
committed = "views/revision3/newent_dmx.func.sdc"
built = "build/newent_dmx_abs/views/newent_dmx.func.sdc"

[[rebuilt]]
committed = "views/revision3/newent_dmx.shift.sdc"
built = "build/newent_dmx_abs/views/newent_dmx.shift.sdc"

# revision 2's routed layout, to which the stage adds spare cells
# The spare flops (the twelfth cell of each cluster) are new sinks of clk_core leaves with free slots. The
# other names are the cells that the stage moved, each resized on the flags' paths or moved by legalization
# to a free site beside its place (the lines "moved" of the stage's eco/changes.txt). Fill that makes way for the spares is no placement
# change to this check, so it is not listed here.
[frozen]
start = "build/newent_dmx_ab/final/newent_dmx.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "spare_c*_11",
  "_31306_",
  "_31308_",
  "_31317_",
  "_31325_",
  "_31370_",
  "_31836_",
  "_41596_",
  "_41599_",
  "_49764_",
  "_49774_",
  "_49775_",
  "_49803_",
  "_49878_",
  "_49879_",
  "_49891_",
  "_49942_",
  "_50137_",
  "eco_a__31901_",
  "eco_a__31928_",
  "eco_a__31931_",
  "eco_a__50450_",
  "fanout14860",
  "fanout9687",
  "rebuffer14908",
  "rebuffer14920",
  "rebuffer14921",
  "rebuffer14924",
  "rebuffer14936",
  "rebuffer14950",
  "rebuffer15018",
  "rebuffer5733",
  "rebuffer5865",
  "rebuffer6100",
  "rebuffer6108",
  "rebuffer9861",
]
reason = "macros, pins, the outline, the clock tree and the placement are frozen for late changes; the spare flops join existing clock leaves, and the flags' paths take the setup margin that a later metal-only change needs, by the ECO rules (existing leaves, at most 1 % of cells moved)"

# the outline frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 3417050

# 1 % of the 43,494 cells placed in revision 2, fill aside
[[goal]]
figure = "cells_moved"
max = 434
