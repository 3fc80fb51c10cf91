include = "signoff/rdo.limits.toml"
design = "design.json"

[files]
synth = "build/rdo/synth.v"
def = "build/rdo/final.def"
gds = "build/rdo/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/rdo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdo_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rdo_capture.sdc"]
