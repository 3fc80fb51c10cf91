# Port timing figures against the clock port's edge, for the readback of the timing views
# Each input has a zero input delay, so its setup time is the period less the setup slack, and its hold time the
# negative hold slack. Each output has a zero output delay, so its clock-to-output is the period less the setup
# slack (latest) and the hold slack (earliest).

# The paths of one search are freed by the next, so each slack is read at once
proc worst_slack {args} {
    set paths [find_timing_paths {*}$args]
    if {![llength $paths]} {
        return ""
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc write_port_figures {file} {
    set out [open $file w]
    set count 0
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        foreach clock [all_clocks] {
            set clock_name [get_full_name $clock]
            set period [get_property $clock period]
            set ends [expr {$direction eq "input" ? [list -from $port -to $clock] : [list -from $clock -to $port]}]
            set setup [worst_slack {*}$ends -path_delay max]
            set hold [worst_slack {*}$ends -path_delay min]
            if {$setup eq "" || $hold eq ""} {
                continue
            }
            if {$direction eq "input"} {
                puts $out [format "%s %s setup %.4f" $name $clock_name [expr {$period - $setup}]]
                puts $out [format "%s %s hold %.4f" $name $clock_name [expr {-$hold}]]
            } else {
                puts $out [format "%s %s clock_to_output_max %.4f" $name $clock_name [expr {$period - $setup}]]
                puts $out [format "%s %s clock_to_output_min %.4f" $name $clock_name $hold]
            }
            incr count
        }
    }
    close $out
    return $count
}
