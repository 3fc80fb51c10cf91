# Clock skew and insertion delay over all sinks, macro clock pins included, at the slow and fast corners
#
# openroad -exit scripts/clock_report.tcl with CLOCK_DB (an .odb, or a .def with TECH_LEF, SC_LEF and
# ADDITIONAL_LEFS), CLOCK_SDC (read with the tree built), SLOW_LIB_FILES and FAST_LIB_FILES (macro views
# included) and SET_RC_TCL. With CLOCK_SPEF_DIR, each corner reads its CORNER_*.spef (sign-off's parasitics) from there in place of
# the placement estimate. Each corner runs in a session of its own, so that no figure mixes the two.

set skew_limit 0.6
set insertion_limit 3.0

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "CLOCK REPORT FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

if {![info exists ::env(CLOCK_CORNER)]} {
    set failed 0
    foreach corner {slow fast} {
        set ::env(CLOCK_CORNER) $corner
        set status [catch {exec [info nameofexecutable] -exit [file normalize [info script]] 2>@1} output options]
        puts $output
        if {$status} {
            set failed 1
            if {![string match "*CLOCK REPORT FAIL*" $output]} {
                puts "CLOCK REPORT FAIL: the $corner session ended with [dict get $options -errorcode]"
            }
        }
    }
    unset ::env(CLOCK_CORNER)
    if {$failed} {
        puts "CLOCK REPORT FAIL"
        exit 1
    }
    puts "CLOCK REPORT PASS: skew within $skew_limit ns and insertion delay within $insertion_limit ns at both corners"
    exit 0
}

# One corner
set corner $::env(CLOCK_CORNER)
set libraries [required [string toupper $corner]_LIB_FILES]
set database [required CLOCK_DB]
set sdc [required CLOCK_SDC]
set rc [required SET_RC_TCL]
foreach path [concat $libraries [list $database $sdc $rc]] {
    if {![file exists $path]} {
        puts "CLOCK REPORT FAIL: no file $path"
        exit 1
    }
}
if {[catch {
    define_corners $corner
    foreach library $libraries {
        read_liberty $library
    }
    if {[file extension $database] eq ".def"} {
        foreach lef [concat [list [required TECH_LEF] [required SC_LEF]] [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
            read_lef $lef
        }
        read_def $database
    } else {
        read_db $database
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    source $rc
    set_propagated_clock [all_clocks]
    if {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
        set spef [glob -nocomplain $::env(CLOCK_SPEF_DIR)/${corner}_*.spef]
        if {[llength $spef] != 1} {
            error "no single ${corner}_*.spef in $::env(CLOCK_SPEF_DIR)"
        }
        read_spef [lindex $spef 0]
    } else {
        estimate_parasitics -placement
    }
} message]} {
    puts "CLOCK REPORT FAIL: $corner: $message"
    exit 1
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_gate {master} {
    return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

proc is_repeater {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && [$master getType] eq "CORE" && ![is_gate $master]}]
}

set block [ord::get_db_block]
set failed 0
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1 || [$block findBTerm [get_full_name [lindex $sources 0]]] eq "NULL"} {
        puts "CLOCK REPORT FAIL: $corner: clock $name has no single source port"
        set failed 1
        continue
    }

    # Sinks: every load of the network that is not a tree buffer, inverter or clock gate
    set queue [list [[$block findBTerm [get_full_name [lindex $sources 0]]] getNet]]
    set sinks {}
    set repeaters 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {([is_gate $master] && [[$iterm getMTerm] getName] eq "CLK") || [is_repeater $master]} {
                set output [output_of $inst]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
                if {[is_repeater $master]} {
                    incr repeaters
                }
            } elseif {![is_gate $master]} {
                lappend sinks [list [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] [$master isBlock]]
            }
        }
    }
    if {[llength $sinks] > 10 && $repeaters == 0} {
        puts "CLOCK REPORT FAIL: $corner: clock $name has [llength $sinks] sinks and no tree"
        set failed 1
        continue
    }

    set late {}
    set early {}
    set macro_late {}
    set missing {}
    foreach sink $sinks {
        lassign $sink pin is_macro
        set latest [get_property [get_pins $pin] arrival_max_rise]
        set earliest [get_property [get_pins $pin] arrival_min_rise]
        if {![string is double -strict $latest] || ![string is double -strict $earliest] || abs($latest) > 1e6} {
            lappend missing $pin
            continue
        }
        lappend late [list $latest $pin]
        lappend early $earliest
        if {$is_macro} {
            lappend macro_late $latest
        }
    }
    if {[llength $missing] || ![llength $late]} {
        puts "CLOCK REPORT FAIL: $corner: clock $name: no arrival at [llength $missing] sinks, such as [lindex $missing 0]"
        set failed 1
        continue
    }
    set late [lsort -real -index 0 $late]
    lassign [lindex $late 0] first first_pin
    lassign [lindex $late end] last last_pin
    set skew [expr {$last - $first}]
    set mean [expr {[tcl::mathop::+ {*}[lmap item $late { lindex $item 0 }]] / [llength $late]}]
    puts [format "clock %s %s: %d sinks (%d macro pins), %d tree cells" $corner $name [llength $late] [llength $macro_late] $repeaters]
    puts [format "  latest arrival %.3f ns at %s" $last $last_pin]
    puts [format "  earliest arrival %.3f ns at %s" $first $first_pin]
    puts [format "  mean %.3f ns, skew %.3f ns (limit %.2f), insertion delay %.3f ns (limit %.2f), early-late spread %.3f ns" \
        $mean $skew $skew_limit $last $insertion_limit [expr {$last - [tcl::mathfunc::min {*}$early]}]]
    if {[llength $macro_late]} {
        puts [format "  macro clock pins %.3f to %.3f ns" [tcl::mathfunc::min {*}$macro_late] [tcl::mathfunc::max {*}$macro_late]]
        set register_late [lmap item $late { expr {[string match */*_CLK [lindex $item 1]] || [string match *u_macro/* [lindex $item 1]] ? [continue] : [lindex $item 0]} }]
        if {[llength $register_late]} {
            puts [format "  registers alone %.3f to %.3f ns, skew %.3f ns" [tcl::mathfunc::min {*}$register_late] \
                [tcl::mathfunc::max {*}$register_late] [expr {[tcl::mathfunc::max {*}$register_late] - [tcl::mathfunc::min {*}$register_late]}]]
        }
    }
    if {$skew > $skew_limit} {
        puts [format "CLOCK REPORT FAIL: %s: clock %s skew %.3f ns over %.2f" $corner $name $skew $skew_limit]
        set failed 1
    }
    if {$last > $insertion_limit} {
        puts [format "CLOCK REPORT FAIL: %s: clock %s insertion delay %.3f ns over %.2f" $corner $name $last $insertion_limit]
        set failed 1
    }
}
exit $failed
