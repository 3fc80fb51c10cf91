# Release 1.2: the column bus disable, as an ECO on release 1.1's routed database
include = ["signoff/rdo.limits.toml", "signoff/rdo_shared.toml"]
design = "eco/design.json"

[decks]
extra_rules = false

[vars]
build = "build/eco"

[files]
synth = "$build/synth/rdo_top.v"
def = "$build/orfs/results/ihp-sg13g2/rdo/eco/6_final.def"
gds = "$build/orfs/results/ihp-sg13g2/rdo/eco/6_final.gds"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from pclk to clk flip-flops"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are words with at most sixteen writable bits, and a transfer starts in the setup phase, so the byte address, the upper write data and the enable are not needed"

# Sustained ingest of the other fifteen buses with one bus disabled, 15 x 500 hits per 1,000 cycles
[[goal]]
figure = "bench_one_disabled_hits_per_kcycle"
min = 7500

# The ECO starts from release 1.1's routed block and keeps its ports, pins, outline, placement and clock tree
[frozen]
start = "build/rdo/orfs/results/ihp-sg13g2/rdo/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 is a functional ECO on release 1.1's routed database"
