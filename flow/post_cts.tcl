# After the clock tree: SRAM clocks, port budgets from the built tree, then timing repair
#
# The SRAM clock pins are hung on the tree first (second half of flow/cts.tcl), and the scan chains are
# reordered by clock leaf (flow/scan_reorder.tcl). The SDC is then read
# again with the tree marked as built, so that the port delays count from the registers' mean clock
# arrival, and only then are setup and hold repaired at both corners.
source $::env(RDO_FLOW)/cts.tcl
source $::env(RDO_FLOW)/scan_reorder.tcl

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

# Column inputs, held from port to pin register once their hold is repaired
# The pin registers stand at their pins, so these paths change little from here on. Hold repair on global
# routing otherwise stacked a second delay cell (0.63 ns at the slow corner) on about half of them, and some
# then missed setup at sign-off.
set chain_cells 0
foreach port [[ord::get_db_block] getBTerms] {
    if {![regexp {^col_(valid|eoe|tag|hit)} [$port getName]]} {
        continue
    }
    set net [$port getNet]
    while {$net ne "NULL"} {
        $net setDoNotTouch 1
        set next NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "INPUT" && [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
                incr chain_cells
                set next [[$inst findITerm X] getNet]
            }
        }
        set net $next
    }
}
utl::info FLW 910 "Held $chain_cells cells on the column inputs."
