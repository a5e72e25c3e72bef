include = "signoff/newent_dmx.limits.toml"
design = "design.json"

[files]
synth = "build/newent_dmx/synth/newent_dmx.v"
def = "build/newent_dmx/place/newent_dmx.def"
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
