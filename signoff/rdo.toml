include = "signoff/rdo.limits.toml"
design = "design.json"

[files]
synth = "build/rdo/synth/rdo_top.v"
def = "build/rdo/orfs/results/ihp-sg13g2/rdo/base/6_final.def"
gds = "build/rdo/orfs/results/ihp-sg13g2/rdo/base/6_final.gds"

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

# Scan ports have no budget in the specification's limits. They meet the
# tester, which the constraints give the trigger edge's budget in functional
# mode and a fifth of the 25 ns test period in shift and capture.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# In shift and capture every port meets the 40 MHz tester.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
