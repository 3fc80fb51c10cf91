# Placed timing at the slow corner, with the worst paths by unit
# Ideal clocks before the tree; wires from placement. The endpoints are grouped by the first level of their
# instance name, so each unit's owner sees the worst path that ends in the unit and the one that starts there.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(RDO_REPORTS)
define_corners slow
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(RDO_ODB)
read_sdc $::env(RDO_SDC)
source flow/wire_rc.tcl
estimate_parasitics -placement

# Whole design
set summary [open $out/summary.txt w]
puts $summary [format "wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]
close $summary
report_checks -path_delay max -group_path_count 50 -fields {slew cap fanout} -digits 3 > $out/worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_tns > $out/tns.txt

# The unit of a pin, from the first level of its instance name
proc unit_of {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set name [string map {\\ {}} [get_full_name [$pin instance]]]
    if {[regexp {^((g_\w+\[\d+\]\.)?u_\w+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

# Worst setup path into each unit, and the worst out of it
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 1.0]
foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    set end_unit [unit_of [$path pin]]
    set start_unit [unit_of [$path startpoint]]
    foreach key [list "to $end_unit" "from $start_unit"] {
        if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} {
            set worst($key) [list $slack $path]
        }
    }
    incr endpoints($end_unit)
    if {$slack < 0} {
        incr failing($end_unit)
    }
}

set table [open $out/units.txt w]
puts $table [format "%-26s %9s %9s %9s %-s" unit to_ns from_ns failing worst_path_to_unit]
foreach key [lsort -dictionary [array names worst "to *"]] {
    set unit [lindex $key 1]
    lassign $worst($key) slack path
    set from [expr {[info exists worst(from\ $unit)] ? [format %.3f [lindex $worst(from\ $unit) 0]] : "-"}]
    set count [expr {[info exists failing($unit)] ? $failing($unit) : 0}]
    puts $table [format "%-26s %9.3f %9s %9d %s -> %s" $unit $slack $from $count \
        [string map {\\ {}} [get_full_name [$path startpoint]]] [string map {\\ {}} [get_full_name [$path pin]]]]
}
close $table

set detail [open $out/unit_paths.txt w]
close $detail
foreach key [lsort -dictionary [array names worst "to *"]] {
    lassign $worst($key) slack path
    set detail [open $out/unit_paths.txt a]
    puts $detail "\n=== worst path to [lindex $key 1]"
    close $detail
    report_checks -path_delay max -from [$path startpoint] -to [$path pin] -fields {slew cap fanout} -digits 3 \
        >> $out/unit_paths.txt
}
