# Synthesis of one module of the ECO's graft (eco/graft.v), alone and flat
# Run from the project root: gatesyn tools/graft_synth.tcl, with GRAFT_TOP, GRAFT_RTL and GRAFT_OUT set.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 1
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# The same cells as the block's synthesis; its registers become scan flip-flops in the graft
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_dllr* sg13g2_dlhr*}

read_rtl -top $::env(GRAFT_TOP) $::env(GRAFT_RTL)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
synthesize

report_cell_usage > $::env(GRAFT_OUT).cells.txt
write_netlist -flat -paths $::env(GRAFT_OUT).v
