# Trunk balance on the global routes
#
# The taps were balanced on wire estimates, but routing slows the regions' trees unevenly: on one run the
# registers of quad 1 came 0.12 ns after the others on extracted wires, where the tree had them even. The
# global routes foretell each region's mean arrival within about 0.04 ns, and no wire is detailed yet, so
# buffers go in front of each early region's trunk driver here until its registers are within the tolerance
# of the latest region's, and the last buffer added is sized to land nearest.
source $::env(RDO_FLOW)/clock_procs.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set tolerance 0.03
set pad_master [$db findMaster [cts_env CTS_BALANCE_BUFFER sg13g2_buf_4]]
set regions {}
foreach net [$block getNets] {
    if {[string match clock_tap_* [cts_name $net]]} {
        lappend regions [string range [cts_name $net] [string length clock_tap_] end]
    }
}

proc grt_means {regions} {
    set means [dict create]
    foreach region $regions {
        dict set means $region [cts_register_mean clock_tap_$region]
    }
    return $means
}

proc grt_reroute {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# A buffer in front of the region's trunk driver, by the port, after the region's last one
proc grt_add_pad {region master} {
    set block [ord::get_db_block]
    set count 0
    while {[$block findInst clock_balance_buffer_${region}_$count] ne "NULL"} {
        incr count
    }
    set driver [$block findInst clock_trunk_buffer_$region]
    set input [$driver findITerm A]
    set upstream [$input getNet]
    unset_dont_touch [get_cells clock_trunk_buffer_$region]
    unset_dont_touch [get_nets [cts_name $upstream]]
    set pad [cts_buffer $block $master clock_balance_buffer_${region}_$count {*}[cts_pad_location $driver]]
    set net [odb::dbNet_create $block clock_balance_${region}_$count]
    $net setSigType CLOCK
    $input disconnect
    [$pad findITerm A] connect $upstream
    [$pad findITerm X] connect $net
    $input connect $net
    set_dont_touch [get_cells [list clock_trunk_buffer_$region clock_balance_buffer_${region}_$count]]
    set_dont_touch [get_nets [list [cts_name $upstream] clock_balance_${region}_$count]]
    return $pad
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set first [grt_means $regions]
set means $first
set target [tcl::mathfunc::max {*}[dict values $first]]
set steps [dict create]
set added [dict create]
for {set round 0} {$round < 4} {incr round} {
    puts "grt balance: round $round, [join [lmap {region mean} $means { format "%s %.3f" $region $mean }] {, }] ns"
    set edits 0
    foreach region $regions {
        set step [expr {[dict exists $steps $region] ? [dict get $steps $region] : 0.12}]
        if {[dict get $means $region] + $step / 2 < $target - $tolerance} {
            dict lappend added $region [grt_add_pad $region $pad_master]
            incr edits
        }
    }
    if {!$edits} {
        break
    }
    set before $means
    grt_reroute
    set means [grt_means $regions]
    dict for {region pads} $added {
        dict set steps $region [expr {max(0.03, [dict get $means $region] - [dict get $before $region])}]
    }
}

# The last buffer added to a region is sized, or taken out again, to land nearest the target
dict for {region pads} $added {
    set pad [lindex $pads end]
    set name [cts_name $pad]
    set without [expr {[llength $pads] > 1 ? "" : [dict get $first $region]}]
    set best ""
    unset_dont_touch [get_cells $name]
    foreach size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
        $pad swapMaster [$db findMaster $size]
        grt_reroute
        set mean [cts_register_mean clock_tap_$region]
        puts "grt balance: $region with $name as $size, [format %.3f $mean] ns"
        if {$best eq "" || abs($mean - $target) < [lindex $best 0]} {
            set best [list [expr {abs($mean - $target)}] $size]
        }
    }
    if {$without ne "" && abs($without - $target) <= [lindex $best 0]} {
        set input [[$block findInst clock_trunk_buffer_$region] findITerm A]
        set upstream [[$pad findITerm A] getNet]
        set net [$input getNet]
        unset_dont_touch [get_cells clock_trunk_buffer_$region]
        unset_dont_touch [get_nets [list [cts_name $net] [cts_name $upstream]]]
        $input disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
        $input connect $upstream
        set_dont_touch [get_cells clock_trunk_buffer_$region]
        set_dont_touch [get_nets [cts_name $upstream]]
        dict set added $region {}
    } else {
        $pad swapMaster [$db findMaster [lindex $best 1]]
        set_dont_touch [get_cells $name]
    }
}
if {[dict size $added]} {
    grt_reroute
}
set means [grt_means $regions]
foreach region $regions {
    set count [expr {[dict exists $added $region] ? [llength [dict get $added $region]] : 0}]
    puts "grt balance: $region [format %.3f [dict get $first $region]] to [format %.3f [dict get $means $region]] ns\
        with $count buffers more"
}
write_guides $::env(RESULTS_DIR)/route.guide
