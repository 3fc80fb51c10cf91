# After the clock tree: SRAM clocks, port budgets from the built tree, then timing repair
#
# The SRAM clock pins are hung on the tree first (second half of flow/cts.tcl). The SDC is then read
# again with the tree marked as built, so that the port delays count from the registers' mean clock
# arrival, and only then are setup and hold repaired at both corners.
source $::env(RDO_FLOW)/cts.tcl

set ::clock_tree_built 1
source $::env(RDO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
