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
except = [
    # the new flip-flops, on leaves of their registers' clock trees
    "g_bank[*].u_bank.disable_q$_DFF_PN0_",
    "g_bank[*].u_bank.col_open$_DFF_PN0_",
    "u_regs.col_disable[*]$_DFFE_PN0P_",
    "u_regs.col_open_q[*]$_DFF_PN0_",
    # the write data flip-flops 15 to 1 of the APB slave, which release 1.1 had dropped as unused
    "u_apb.xfer_wdata[1]$_DFF_P_",
    "u_apb.xfer_wdata[2]$_DFF_P_",
    "u_apb.xfer_wdata[3]$_DFF_P_",
    "u_apb.xfer_wdata[4]$_DFF_P_",
    "u_apb.xfer_wdata[5]$_DFF_P_",
    "u_apb.xfer_wdata[6]$_DFF_P_",
    "u_apb.xfer_wdata[7]$_DFF_P_",
    "u_apb.xfer_wdata[8]$_DFF_P_",
    "u_apb.xfer_wdata[9]$_DFF_P_",
    "u_apb.xfer_wdata[10]$_DFF_P_",
    "u_apb.xfer_wdata[11]$_DFF_P_",
    "u_apb.xfer_wdata[12]$_DFF_P_",
    "u_apb.xfer_wdata[13]$_DFF_P_",
    "u_apb.xfer_wdata[14]$_DFF_P_",
    "u_apb.xfer_wdata[15]$_DFF_P_",
    # cells of 1.1 that the timing repair sized up and the placement moved to fit (eco_moved_cells.txt of the run)
    "g_bank[12].u_bank._2699_",  # sized up in one round and back in a later one
    "g_bank[7].u_bank._2338_",  # sized up in one round and back in a later one
    "g_bank[7].u_bank._3310_",  # sized up in one round and back in a later one
    "g_bank[7].u_bank._3701_",  # sg13g2_inv_1 to sg13g2_inv_4
    "g_bank[7].u_bank._3705_",  # sg13g2_inv_1 to sg13g2_inv_4
    "u_framer._0414_",  # sized up in one round and back in a later one
    "u_framer._0463_",  # sg13g2_inv_1 to sg13g2_inv_2
    "u_framer._0707_",  # sized up in one round and back in a later one
    "g_bank[11].u_bank.g_lane[0].u_lane.open_ptr[3]$_DFFE_PN0P_",  # sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    "g_bank[11].u_bank.g_lane[0].u_lane.u_fifo.read_ptr[2]$_DFFE_PN0P_",  # sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    "g_bank[13].u_bank.cmd_ro_tag_q[2]$_DFF_P_",  # sized up in one round and back in a later one
    "g_bank[3].u_bank.g_lane[0].u_lane.open_ptr[3]$_DFFE_PN0P_",  # sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    "g_bank[5].u_bank.issue_q[1]$_DFF_PN0_",  # sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    "g_bank[7].u_bank.g_lane[0].u_lane.close_count[6]$_DFFE_PN0P_",  # sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    "g_bank[7].u_bank.g_lane[0].u_lane.close_tag[4]$_DFFE_PN0P_",  # sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    "g_bank[7].u_bank.issue_q[3]$_DFF_PN0_",  # sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    "u_framer.mask[10]$_DFF_PN0_",  # sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    "rebuffer18306",  # sg13g2_inv_1 to sg13g2_inv_8
    "rebuffer18307",  # sg13g2_inv_1 to sg13g2_inv_4
    "fanout43667",  # sg13g2_buf_1 to sg13g2_buf_2
    "fanout43784",  # sg13g2_buf_1 to sg13g2_buf_2
    "load_slew44482",  # sg13g2_buf_1 to sg13g2_buf_2
    "load_slew49587",  # sg13g2_buf_1 to sg13g2_buf_2
    "load_slew49690",  # sg13g2_buf_1 to sg13g2_buf_2
    "load_slew49767",  # sg13g2_buf_1 to sg13g2_buf_2
    "load_slew49957",  # sg13g2_buf_1 to sg13g2_buf_2
    "load_slew50260",  # sg13g2_buf_1 to sg13g2_buf_2
    "load_slew50307",  # sg13g2_buf_1 to sg13g2_buf_2
    "rebuffer53320",  # sg13g2_buf_1 to sg13g2_buf_2
    "rebuffer54798",  # sized up in one round and back in a later one
    "hold56971",  # sized up in one round and back in a later one
    "remap60610",  # sized up in one round and back in a later one
]
reason = "release 1.2 is a functional ECO on release 1.1's routed database: it adds 79 flip-flops to the clock tree, and moves 1.1 cells only where the timing repair sized them up and they no longer fitted"
