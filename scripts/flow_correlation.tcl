# The flow's timing of a routed layout against sign-off's parasitics on the same layout
#
# Run by the layout tool (make correlation) with CORR_DB (a routed .odb), CORR_SDC (read with the tree built),
# CORR_SIGNOFF_SPEF_DIR (sign-off's slow_*.spef and fast_*.spef), CORR_OUT, CORR_SOURCES, SLOW_LIB_FILES and
# FAST_LIB_FILES, and for each source the variables it names below; CORR_ENDPOINTS adds endpoints to the 20
# compared. Each source of parasitics is timed in a session of its own at both corners, and the last step
# writes CORR_OUT/correlation.txt.
#
#   signoff          sign-off's SPEF files (always first: its 20 worst setup endpoints are the ones compared)
#   flow             the flow's extraction after routing (flow/rc_extract.tcl, RDO_RCX_RULES, RDO_CUT_RESISTANCE,
#                    RDO_CAP_SCALE, TECH_LEF, SC_LEF, ADDITIONAL_LEFS, CORR_NEW_RC)
#   flow_before      the layout tool's extraction with CORR_OLD_RULES after CORR_OLD_RC, one file for both corners
#   estimate         placement estimate after CORR_NEW_RC
#   estimate_before  placement estimate after CORR_OLD_RC

set taps {control quad0 quad1 quad2 quad3}
set endpoint_count 20

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "CORRELATION FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

set out [required CORR_OUT]
file mkdir $out

# Combined report
proc read_figures {file} {
    set figures [dict create]
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        set fields [split $line \t]
        if {[llength $fields] >= 2} {
            dict set figures [join [lrange $fields 0 end-1] \t] [lindex $fields end]
        }
    }
    close $stream
    return $figures
}

proc cell {figures key} {
    if {[dict exists $figures $key] && [string is double -strict [dict get $figures $key]]} {
        return [format %.3f [dict get $figures $key]]
    }
    return -
}

proc report {out sources taps} {
    set all [dict create]
    foreach source $sources {
        dict set all $source [read_figures $out/$source.tsv]
    }
    set lines {}
    lappend lines [format "%-44s %s" figure [join [lmap source $sources { format %15s $source }] " "]]
    set keys {}
    foreach corner {slow fast} {
        lappend keys "setup\t$corner" "hold\t$corner"
    }
    lappend keys "clock\tregisters_first" "clock\tregisters_last" "clock\tsrams_first" "clock\tsrams_last"
    foreach tap $taps {
        lappend keys "tap\t$tap\tregisters_first" "tap\t$tap\tregisters_last" "tap\t$tap\tsrams_first" "tap\t$tap\tsrams_last"
    }
    foreach key [dict keys [dict get $all signoff]] {
        if {[string match "endpoint\t*" $key]} {
            lappend keys $key
        }
    }
    foreach key $keys {
        set row [format "%-44s" [string map {\t " "} [string map {endpoint\t {} } $key]]]
        foreach source $sources {
            append row " " [format %15s [cell [dict get $all $source] $key]]
        }
        lappend lines $row
    }
    lappend lines "" "Each source's own five worst setup endpoints at the slow corner"
    foreach source $sources {
        dict for {key value} [dict get $all $source] {
            if {[string match "own\t*" $key]} {
                lappend lines [format "%-16s %8.3f  %s" $source $value [lindex [split $key \t] 1]]
            }
        }
    }
    set stream [open $out/correlation.txt w]
    puts $stream [join $lines \n]
    close $stream
    puts [join $lines \n]
}

if {![info exists ::env(CORR_SOURCE)]} {
    set sources [required CORR_SOURCES]
    if {[lindex $sources 0] ne "signoff"} {
        puts "CORRELATION FAIL: CORR_SOURCES must begin with signoff"
        exit 1
    }
    foreach source $sources {
        set ::env(CORR_SOURCE) $source
        set status [catch {exec [info nameofexecutable] -exit [file normalize [info script]] > $out/$source.log 2>@1} message]
        if {$status || ![file exists $out/$source.tsv]} {
            puts "CORRELATION FAIL: the $source session failed, see $out/$source.log"
            exit 1
        }
        puts "correlation: $source timed"
    }
    unset ::env(CORR_SOURCE)
    report $out $sources $taps
    exit 0
}

# One source
set source $::env(CORR_SOURCE)
file delete $out/$source.tsv
source $::env(PROJECT_DIR)/flow/clock_procs.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach library [required [string toupper $corner]_LIB_FILES] {
        read_liberty -corner $corner $library
    }
}
read_db [required CORR_DB]
set ::clock_tree_built 1
read_sdc [required CORR_SDC]
set_propagated_clock [all_clocks]

switch $source {
    signoff {
        foreach corner {slow fast} {
            set spef [glob -nocomplain [required CORR_SIGNOFF_SPEF_DIR]/${corner}_*.spef]
            if {[llength $spef] != 1} {
                error "no single ${corner}_*.spef in $::env(CORR_SIGNOFF_SPEF_DIR)"
            }
            read_spef -corner $corner [lindex $spef 0]
        }
    }
    flow {
        source [required CORR_NEW_RC]
        set spef $out/flow
        write_def $spef.def
        set ::env(RC_DEF) $spef.def
        set ::env(RC_SPEF) $spef
        exec openroad -no_init -exit -threads 1 $::env(PROJECT_DIR)/flow/rc_extract.tcl > $out/flow_extract.log 2>@1
        file delete $spef.def
        foreach {corner scale} [required RDO_CAP_SCALE] {
            read_spef -corner $corner ${spef}_$corner.spef
        }
    }
    flow_before {
        source [required CORR_OLD_RC]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file [required CORR_OLD_RULES]
        write_spef $out/flow_before.spef
        read_spef $out/flow_before.spef
    }
    estimate {
        source [required CORR_NEW_RC]
        estimate_parasitics -placement
    }
    estimate_before {
        source [required CORR_OLD_RC]
        estimate_parasitics -placement
    }
    default {
        error "unknown source $source"
    }
}

set figures {}
foreach corner {slow fast} {
    lappend figures [list setup $corner [worst_slack -max -corner $corner]]
    lappend figures [list hold $corner [worst_slack -min -corner $corner]]
}

# Worst setup endpoints at the slow corner: the session's own, and in the others sign-off's
set own {}
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count $endpoint_count \
        -endpoint_path_count 1 -sort_by_slack] {
    lappend own [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}
set own [lrange [lsort -real -index 1 $own] 0 [expr {$endpoint_count - 1}]]
foreach item [lrange $own 0 4] {
    lappend figures [list own [lindex $item 0] [lindex $item 1]]
}
if {$source eq "signoff"} {
    set endpoints [lmap item $own { lindex $item 0 }]
    if {[info exists ::env(CORR_ENDPOINTS)]} {
        lappend endpoints {*}$::env(CORR_ENDPOINTS)
    }
} else {
    set endpoints {}
    set stream [open $out/signoff.tsv]
    foreach line [split [read $stream] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "endpoint"} {
            lappend endpoints [lindex $fields 1]
        }
    }
    close $stream
}
foreach pin $endpoints {
    set target [get_pins -quiet $pin]
    if {![llength $target]} {
        set target [get_ports $pin]
    }
    set end [find_timing_paths -path_delay max -corner slow -to $target -group_path_count 1 -endpoint_path_count 1]
    lappend figures [list endpoint $pin [expr {[llength $end] ? [get_property [lindex $end 0] slack] : "-"}]]
}

# Clock arrivals: registers and SRAM clock pins, over the whole tree and by tap (latest arrival, the slow corner)
proc arrival_range {sinks} {
    set registers {}
    set srams {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set arrival [get_property [get_pins [cts_name $inst]/[[$iterm getMTerm] getName]] arrival_max_rise]
        if {[[$inst getMaster] isBlock]} {
            lappend srams $arrival
        } else {
            lappend registers $arrival
        }
    }
    set range {}
    foreach {kind values} [list registers $registers srams $srams] {
        if {[llength $values]} {
            lappend range ${kind}_first [tcl::mathfunc::min {*}$values] ${kind}_last [tcl::mathfunc::max {*}$values]
        }
    }
    return $range
}

set block [ord::get_db_block]
lassign [cts_walk [[$block findBTerm clk] getNet]] sinks repeated gated
foreach {key value} [arrival_range $sinks] {
    lappend figures [list clock $key $value]
}
foreach tap $taps {
    set net [$block findNet clock_tap_$tap]
    if {$net eq "NULL"} {
        error "no net clock_tap_$tap"
    }
    lassign [cts_walk $net] sinks repeated gated
    foreach {key value} [arrival_range $sinks] {
        lappend figures [list tap $tap $key $value]
    }
}

set stream [open $out/$source.tsv.part w]
foreach figure $figures {
    puts $stream [join $figure \t]
}
close $stream
file rename -force $out/$source.tsv.part $out/$source.tsv
