# After global placement: lift the regions, then stitch the scan chains by location
source $::env(RDO_FLOW)/lift_regions.tcl

# The stitch splits the control column from the quads at the column's edge as built
source $::env(RDO_FLOW)/plan.tcl
::plan::compute
set ::env(SCAN_CONTROL_WIDTH) [expr {[::plan::get control_ux] - $::plan::core_lx}]
set ::env(SCAN_CHAIN_FILE) $::env(RDO_BUILD)/scan_chains.txt
source $::env(RDO_FLOW)/scan_stitch.tcl

# scan_en as a tree of fanout eight, before the repair of the design buffers it by slew
source $::env(RDO_FLOW)/scan_en_tree.tcl
