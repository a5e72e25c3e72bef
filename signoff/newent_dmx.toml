include = "signoff/newent_dmx.limits.toml"
design = "design.json"

[files]
synth = "build/newent_dmx/synth/newent_dmx.v"
def = "build/newent_dmx/final/newent_dmx.def"
gds = "build/newent_dmx/final/newent_dmx.gds"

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

# hand-off views of the base, committed as generated
[[rebuilt]]
committed = "views/base/newent_dmx.lef"
built = "build/newent_dmx/views/newent_dmx.lef"

[[rebuilt]]
committed = "views/base/newent_dmx_slow.lib"
built = "build/newent_dmx/views/newent_dmx_slow.lib"

[[rebuilt]]
committed = "views/base/newent_dmx_typ.lib"
built = "build/newent_dmx/views/newent_dmx_typ.lib"

[[rebuilt]]
committed = "views/base/newent_dmx_fast.lib"
built = "build/newent_dmx/views/newent_dmx_fast.lib"

[[rebuilt]]
committed = "views/base/newent_dmx.func.sdc"
built = "build/newent_dmx/views/newent_dmx.func.sdc"

[[rebuilt]]
committed = "views/base/newent_dmx.shift.sdc"
built = "build/newent_dmx/views/newent_dmx.shift.sdc"

# the outline frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 3417050

# the base's routed layout as released in 1.4, which ECO D changes
[frozen]
start = "build/newent_dmx_base-1.4/final/newent_dmx.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_bist.hold_mode$_DFF_P_", "u_bist.hold_delayed$_DFF_P_"]
reason = "macros, pins, the outline and the clock tree are frozen for late changes; ECO D adds and removes logic cells beside the registers whose inputs it changes and moves no routed cell, and its two new flops join existing clock leaves as the late-change rules require"

# 1 % of the 42,751 cells placed in the base, fill aside
[[goal]]
figure = "cells_moved"
max = 427
