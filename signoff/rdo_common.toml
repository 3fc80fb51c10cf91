# Release 1.1: design, build and netlist allowances, and the settings shared with the ECO
include = ["signoff/rdo_shared.toml"]

design = "design.json"

# The build folder; another one is judged with -D build=FOLDER
[vars]
build = "build/rdo"

[files]
synth = "$build/synth/rdo_top.v"
def = "$build/orfs/results/ihp-sg13g2/rdo/base/6_final.def"
gds = "$build/orfs/results/ihp-sg13g2/rdo/base/6_final.gds"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from pclk to clk flip-flops"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are words with at most one writable bit, and a transfer starts in the setup phase, so the byte address, the upper write data and the enable are not needed"

# Crossings between clk, pclk and the reset inputs
