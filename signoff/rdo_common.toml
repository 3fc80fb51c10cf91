# Design, build and netlist allowances, macros, modes, power and crossings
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
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are words with at most sixteen writable bits, and a transfer starts in the setup phase, so the byte address, the upper write data and the enable are not needed"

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

# Peak power is the sustained workload: every bus at its rate and one trigger in ten accepted. The
# workload run prints the edges of that window, so bring-up, initialization and the drain are left out.
[power]
workload = "test=workload,seed=1"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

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

# Scan is stitched after placement: the chains' ports are rewired and the clock gates' test enables join scan_en
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the clock gates' test enables are joined after placement"

# Crossings between clk, pclk and the reset inputs
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "presetn"]
reason = "in scan capture, test_mode bypasses the reset synchronizers and the tester holds both resets still while the clocks run"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asserted at any time, released through the two-stage reset synchronizers of each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.xfer_req", "u_regs.xfer_ack"]
reason = "request and acknowledge of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.xfer_addr", "u_apb.xfer_write", "u_apb.xfer_wdata"]
reason = "held while the request is up, and used only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xfer_rdata", "u_regs.xfer_err"]
reason = "held while the acknowledge is up, and taken only once the synchronized acknowledge is seen"
