# Die and core from the synthesized area
# The core holds the netlist's standard cells and the 20 SRAMs at the target utilization, with the long side
# north at the target aspect. Its height is a whole number of rows and its width a whole number of sites, and
# the core sits 6.72 um (14 sites) and 7.56 um (two rows) inside the die, which keeps both track grids (0.48 and
# 0.42 um) and the rows aligned from the die origin.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_area [expr {($cell_area + $macro_area) / $::env(RDO_UTILIZATION)}]
set core_width [expr {sqrt($core_area * $::env(RDO_ASPECT))}]
set core_width [expr {ceil($core_width / 0.48) * 0.48}]
set core_height [expr {ceil($core_area / $core_width / 3.78) * 3.78}]

# A fixed core, once given, keeps the SRAMs and the grid where they were signed off
if {[info exists ::env(RDO_CORE_SIZE)] && $::env(RDO_CORE_SIZE) ne ""} {
    lassign $::env(RDO_CORE_SIZE) core_width core_height
    if {abs($core_width / 0.48 - round($core_width / 0.48)) > 1e-6 || abs($core_height / 3.78 - round($core_height / 3.78)) > 1e-6} {
        error "RDO_CORE_SIZE $::env(RDO_CORE_SIZE) is not on the site and row grid"
    }
}
set margin_x 6.72
set margin_y 7.56

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
    [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

set report [open $::env(REPORTS_DIR)/die_size.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_area_um2 %.1f" [expr {$core_width * $core_height}]]
puts $report [format "core_um %.2f x %.2f" $core_width $core_height]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report "die_area $::env(DIE_AREA)"
puts $report "core_area $::env(CORE_AREA)"
close $report
puts "Die size: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um"
