# Clock tree: trunk to the control column and the quads, trees below it, SRAM clocks early
#
# Sourced twice in the clock tree step. Before the tree (PRE_CTS_TCL) it builds the trunk and
# hands the tree builder its nets through CTS_ARGS. After the tree and before any timing repair
# (first in POST_CTS_TCL, with SKIP_CTS_REPAIR_TIMING = 1) it hangs each SRAM's clock pins on
# the tree where they arrive early by the chosen offset.

source $::env(RDO_FLOW)/clock_procs.tcl

if {![info exists ::cts_taps]} {

    # Trunk before the tree
    set block [ord::get_db_block]
    set db [ord::get_db]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set buffer_master [$db findMaster [cts_env CTS_TRUNK_BUFFER sg13g2_buf_16]]
    set clock_port [$block findBTerm [cts_env CTS_TRUNK_CLOCK clk]]
    if {$clock_port eq "NULL"} {
        error "no clock port [cts_env CTS_TRUNK_CLOCK clk]"
    }
    set root_net [$clock_port getNet]

    # A port buffer from the flow stays ahead of the trunk
    while {[llength [$root_net getITerms]] == 1 && [cts_is_repeater [[lindex [$root_net getITerms] 0] getInst]]} {
        set root_net [[cts_output [[lindex [$root_net getITerms] 0] getInst]] getNet]
    }

    # Port place, moved into the core
    set pin_box ""
    foreach pin [$clock_port getBPins] {
        if {[$pin getPlacementStatus] ne "NONE"} {
            set pin_box [$pin getBBox]
        }
    }
    if {$pin_box eq ""} {
        error "clock port [$clock_port getName] is not placed"
    }
    lassign [cts_clear_of_macros $block [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
        [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] root_x root_y

    # Loads by region: the control column at the west, then four equal quads
    # The column's east edge as the floorplan built it (flow/plan.tcl)
    source $::env(RDO_FLOW)/plan.tcl
    ::plan::compute
    set control_edge [expr {int(round([::plan::get control_ux] * $units))}]
    set quad_width [expr {([$core xMax] - $control_edge) / 4.0}]
    set regions {control quad0 quad1 quad2 quad3}
    set loads [dict create]
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [cts_pin_centre $iterm] x y
        if {$x < $control_edge} {
            set region control
        } else {
            set region quad[expr {min(3, int(($x - $control_edge) / $quad_width))}]
        }
        dict lappend loads $region $iterm
    }

    # Trunk: a driver at the port for each region, a wide wire to a tap at the region's load centre
    #
    # The drivers stand 15 um apart going north from the port. Side by side in the lowest rows, three of them
    # shared one VDD rail, which carried 0.44 of the LEF's current limit, against 0.42 allowed.
    create_ndr -name clock_trunk -width {*2} -spacing {*2}
    set ::cts_taps {}
    set trunk_nets [list [cts_name $root_net]]
    foreach region $regions {
        if {![dict exists $loads $region]} {
            continue
        }
        set members [dict get $loads $region]
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [cts_pin_centre $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lassign [cts_clear_of_macros $block [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] tap_x tap_y

        set driver [cts_buffer $block $buffer_master clock_trunk_buffer_$region $root_x \
            [expr {$root_y + [lsearch $regions $region] * 15 * $units}]]
        set tap [cts_buffer $block $buffer_master clock_tap_buffer_$region $tap_x $tap_y]
        set trunk [odb::dbNet_create $block clock_trunk_$region]
        set leaf [odb::dbNet_create $block clock_tap_$region]
        foreach net [list $trunk $leaf] {
            $net setSigType CLOCK
        }
        [$driver findITerm A] connect $root_net
        [$driver findITerm X] connect $trunk
        [$tap findITerm A] connect $trunk
        [$tap findITerm X] connect $leaf
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $leaf
        }
        lappend trunk_nets clock_trunk_$region
        lappend ::cts_taps clock_tap_$region
        set_dont_touch [get_cells [list clock_trunk_buffer_$region clock_tap_buffer_$region]]
        puts "clock trunk: $region [llength $members] loads, tap at\
            ([format %.0f [expr {double($tap_x) / $units}]], [format %.0f [expr {double($tap_y) / $units}]]) um"
    }
    foreach net $trunk_nets {
        assign_ndr -ndr clock_trunk -net $net
        set_dont_touch [get_nets $net]
    }

    # Trees behind the clock gates first, then the taps and the other clocks' roots in the flow's own
    # call. Built in that order, the upper trees count the time behind each gate and balance the
    # gated registers against the free ones; a gated net that is not listed keeps no tree at all.
    set roots $::cts_taps
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [$block findBTerm [get_full_name $source]]
            if {$port ne "NULL" && [$port getNet] ne $root_net && [cts_name [$port getNet]] ni $trunk_nets} {
                lappend roots [cts_name [$port getNet]]
            }
        }
    }
    # Clock gates to their registers
    #
    # Placement leaves a clock gate by the logic of its enable, a median 124 um from the centre of its
    # registers, so the tree behind it starts far off and runs up to 0.57 ns. Each gate moves to the centre
    # of its registers before its tree is built.
    set moved 0
    foreach inst [$block getInsts] {
        if {![cts_is_gate [$inst getMaster]] || [$inst isFixed]} {
            continue
        }
        set output [$inst findITerm GCLK]
        if {[$output getNet] eq "NULL"} {
            continue
        }
        set sinks [lindex [cts_walk [$output getNet]] 0]
        if {![llength $sinks]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $sinks {
            lassign [cts_pin_centre $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        lassign [cts_clear_of_macros $block [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]] x y
        $inst setLocation $x $y
        incr moved
    }
    puts "clock gates: $moved moved to the centre of their registers"

    set gated_nets {}
    foreach start $roots {
        lassign [cts_walk [$block findNet $start]] sinks repeated gated
        foreach net $gated {
            lappend gated_nets [cts_name $net]
        }
    }
    set tree_args [concat [list \
        -sink_clustering_size [cts_env CTS_CLUSTER_SIZE 8] \
        -buf_list [cts_env CTS_BUF_LIST {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}] \
        -root_buf sg13g2_buf_16 \
        -apply_ndr none \
        -balance_levels \
        -sink_clustering_enable \
        -repair_clock_nets] [cts_env CTS_TREE_ARGS ""]]
    if {[llength $gated_nets]} {
        clock_tree_synthesis -clk_nets [lsort -unique $gated_nets] {*}$tree_args
    }
    set ::env(CTS_ARGS) [concat [list -clk_nets [lsort -unique $roots]] $tree_args]
    puts "clock trunk: [llength $::cts_taps] taps, [llength [lsort -unique $gated_nets]] gated trees, [llength $roots] roots"

} else {

    # SRAM clocks after the tree
    #
    # The read (5.25 to 5.30 ns from the macro clock, 5% late derate) leaves about 0.27 ns of the
    # 6.25 ns cycle, and data and mask need about 1.06 ns of hold at the slow corner. Every
    # picosecond by which the macro clock leads its registers adds to both, so we take 0.45 ns from
    # the registers' mean arrival, but never more than the skew limit less 0.1 ns below the latest
    # register, since the macro pins count in the 0.6 ns skew over all sinks.
    set block [ord::get_db_block]
    set db [ord::get_db]
    set units [$block getDbUnitsPerMicron]
    set offset [cts_env CTS_MACRO_OFFSET 0.45]
    set skew_limit [cts_env CTS_SKEW_LIMIT 0.6]
    set skew_margin 0.1
    set tolerance 0.05
    set macro_buffer [$db findMaster sg13g2_buf_4]

    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # Trunk balance
    #
    # Each tap's tree is balanced in itself, but the taps' trunks differ in length and their trees in depth, so
    # the regions' registers arrived up to 0.8 ns apart. Buffers in front of each early region's trunk driver,
    # by the port, bring the mean arrival of its registers to that of the latest region. There they drive
    # short wires with sharp edges, and adding one later leaves the trunk's own wire as it is.
    set balance_master [$db findMaster [cts_env CTS_BALANCE_BUFFER sg13g2_buf_4]]
    set means [dict create]
    foreach tap $::cts_taps {
        dict set means $tap [cts_register_mean $tap]
    }
    set latest_mean [tcl::mathfunc::max {*}[dict values $means]]
    foreach tap $::cts_taps {
        set region [string range $tap [string length clock_tap_] end]
        set driver [$block findInst clock_trunk_buffer_$region]
        set input [$driver findITerm A]
        set location [cts_pad_location $driver]
        set mean [dict get $means $tap]
        set count 0
        set root [get_nets [cts_name [$input getNet]]]
        unset_dont_touch [get_cells clock_trunk_buffer_$region]
        unset_dont_touch $root
        set before $mean
        while {$mean < $latest_mean - $tolerance && $count < 40} {
            set upstream [$input getNet]
            set buffer [cts_buffer $block $balance_master clock_balance_buffer_${region}_$count {*}$location]
            set net [odb::dbNet_create $block clock_balance_${region}_$count]
            $net setSigType CLOCK
            $input disconnect
            [$buffer findITerm A] connect $upstream
            [$buffer findITerm X] connect $net
            $input connect $net
            estimate_parasitics -placement
            set before $mean
            set mean [cts_register_mean $tap]
            incr count
        }

        # The last buffer stays only if it lands nearer the latest tap than the tap was without it
        if {$count && $mean - $latest_mean > $latest_mean - $before} {
            incr count -1
            set buffer [$block findInst clock_balance_buffer_${region}_$count]
            set upstream [[$buffer findITerm A] getNet]
            set net [$block findNet clock_balance_${region}_$count]
            $input disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            $input connect $upstream
            estimate_parasitics -placement
            set mean [cts_register_mean $tap]
        }
        # The last buffer's size is the fine step: one more goes in while the tap is still early, and each size
        # is tried on the last; with none nearer than the tap without it, it comes out again
        set without $mean
        set added 0
        if {$mean < $latest_mean - 0.02} {
            set upstream [$input getNet]
            set buffer [cts_buffer $block $balance_master clock_balance_buffer_${region}_$count {*}$location]
            set net [odb::dbNet_create $block clock_balance_${region}_$count]
            $net setSigType CLOCK
            $input disconnect
            [$buffer findITerm A] connect $upstream
            [$buffer findITerm X] connect $net
            $input connect $net
            incr count
            set added 1
        }
        if {$count} {
            set buffer [$block findInst clock_balance_buffer_${region}_[expr {$count - 1}]]
            set best ""
            foreach size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
                $buffer swapMaster [$db findMaster $size]
                estimate_parasitics -placement
                set trial [cts_register_mean $tap]
                if {$best eq "" || abs($trial - $latest_mean) < [lindex $best 0]} {
                    set best [list [expr {abs($trial - $latest_mean)}] $size $trial]
                }
            }
            $buffer swapMaster [$db findMaster [lindex $best 1]]
            set mean [lindex $best 2]
            if {$added && abs($without - $latest_mean) <= [lindex $best 0]} {
                incr count -1
                set upstream [[$buffer findITerm A] getNet]
                set net [$block findNet clock_balance_${region}_$count]
                $input disconnect
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
                $input connect $upstream
                set mean $without
            }
            estimate_parasitics -placement
        }
        set_dont_touch [get_cells clock_trunk_buffer_$region]
        set_dont_touch $root
        for {set number 0} {$number < $count} {incr number} {
            set_dont_touch [get_cells clock_balance_buffer_${region}_$number]
            set_dont_touch [get_nets clock_balance_${region}_$number]
        }
        puts "clock balance: $region [format %.3f [dict get $means $tap]] to [format %.3f $mean] ns with $count buffers"
    }

    # Sinks of the core clock below the trunk
    set sinks {}
    set tap_nets [dict create]
    set register_tap [dict create]
    foreach tap $::cts_taps {
        lassign [cts_walk [$block findNet $tap]] tap_sinks tap_repeated tap_gated
        set sinks [concat $sinks $tap_sinks]
        dict set tap_nets $tap $tap_repeated
        foreach iterm $tap_sinks {
            dict set register_tap [cts_name [$iterm getInst]] $tap
        }
    }
    set destroyed [dict create]
    set register_arrivals {}
    set macro_pins [dict create]
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            dict lappend macro_pins $inst $iterm
        } else {
            lappend register_arrivals [get_property [get_pins [cts_name $inst]/[[$iterm getMTerm] getName]] arrival_max_rise]
        }
    }
    if {![llength $register_arrivals]} {
        error "no registers below the clock taps"
    }
    set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
    set latest [tcl::mathfunc::max {*}$register_arrivals]
    set floor [expr {$latest - $skew_limit + $skew_margin}]
    puts "clock macros: registers mean [format %.3f $mean], latest [format %.3f $latest] ns, macro clocks from [format %.3f $floor] ns"

    # Registers that take an SRAM's read data, through the logic behind its outputs
    proc cts_capture_registers {macro} {
        set clocks {}
        set queue {}
        foreach iterm [$macro getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet] 0
            }
        }
        set seen [dict create]
        while {[llength $queue]} {
            set queue [lassign $queue net depth]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [dict exists $seen [cts_name $inst]]} {
                    continue
                }
                dict set seen [cts_name $inst] 1
                if {[$master findMTerm CLK] ne "NULL"} {
                    lappend clocks [$inst findITerm CLK]
                } elseif {$depth < 8 && [cts_output $inst] ne "" && [[cts_output $inst] getNet] ne "NULL"} {
                    lappend queue [[cts_output $inst] getNet] [expr {$depth + 1}]
                }
            }
        }
        return $clocks
    }

    # Candidate sources: nets of the ungated tree with room for one more load
    proc cts_arrival {iterm} {
        return [get_property [get_pins [cts_name [$iterm getInst]]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }

    set number 0
    dict for {macro pins} $macro_pins {

        # The lead counts from the registers that capture the read data, within the skew window, and the SRAM
        # hangs on the tree of the tap that clocks most of them, so that the read path and its capture share
        # the trunk and tap (bank 8's SRAM on the next quad's tree lost that credit, about 0.1 ns of OCV)
        set capture_pins [cts_capture_registers $macro]
        set capture [lmap iterm $capture_pins { cts_arrival $iterm }]
        set votes [dict create]
        foreach iterm $capture_pins {
            set name [cts_name [$iterm getInst]]
            if {[dict exists $register_tap $name]} {
                dict incr votes [dict get $register_tap $name]
            }
        }
        set home ""
        dict for {tap count} $votes {
            if {$home eq "" || $count > [dict get $votes $home]} {
                set home $tap
            }
        }
        set repeated [expr {$home eq "" ? [concat {*}[dict values $tap_nets]] : [dict get $tap_nets $home]}]
        set reference [expr {[llength $capture] ? [tcl::mathop::+ {*}$capture] / [llength $capture] : $mean}]
        set target [expr {max($reference - $offset, $floor)}]
        set old_nets [lsort -unique [lmap iterm $pins { $iterm getNet }]]
        lassign [cts_pin_centre [lindex $pins 0]] pin_x pin_y
        set box [$macro getBBox]
        set side [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? [$box yMin] - 8 * $units : [$box yMax] + 4 * $units}]
        set buffer [cts_buffer $block $macro_buffer clock_macro_buffer_$number $pin_x $side]
        set net [odb::dbNet_create $block clock_macro_$number]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $net
        }

        # Leaf buffers left without loads go
        foreach old $old_nets {
            while {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
                set driver [cts_driver $old]
                if {$driver eq "" || ![cts_is_repeater [[$driver getInst] getMaster]] || [string match clock_tap_* [cts_name $old]]} {
                    break
                }
                set inst [$driver getInst]
                set upstream [[lindex [lmap iterm [$inst getITerms] {
                    expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $old
                dict set destroyed $old 1
                set old $upstream
            }
        }

        # Pick the tree net whose arrival plus the buffer's own delay is nearest the target, then correct
        set buffer_delay 0.15
        set tried {}
        set best_round ""
        set input [$buffer findITerm A]
        for {set round 0} {$round < 4} {incr round} {
            set best ""
            foreach candidate $repeated {
                if {[dict exists $destroyed $candidate] || [llength [$candidate getITerms]] >= 8 || $candidate in $tried} {
                    continue
                }
                set driver [cts_driver $candidate]
                if {$driver eq ""} {
                    continue
                }
                lassign [cts_pin_centre $driver] x y
                set error [expr {abs([cts_arrival $driver] + $buffer_delay - $target)
                    + 0.0002 * (abs($x - $pin_x) + abs($y - $pin_y)) / $units}]
                if {$best eq "" || $error < [lindex $best 0]} {
                    set best [list $error $candidate]
                }
            }
            if {$best eq ""} {
                break
            }
            set source [lindex $best 1]
            lappend tried $source
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $source
            estimate_parasitics -placement
            set arrival [cts_arrival [lindex $pins 0]]
            set buffer_delay [expr {$arrival - [cts_arrival [cts_driver $source]]}]
            if {$best_round eq "" || abs($arrival - $target) < [lindex $best_round 0]} {
                set best_round [list [expr {abs($arrival - $target)}] $source]
            }
            if {abs($arrival - $target) <= $tolerance} {
                break
            }
        }
        if {$best_round eq ""} {
            error "no clock net with room for [cts_name $macro]"
        }
        set source [lindex $best_round 1]
        $input disconnect
        $input connect $source
        estimate_parasitics -placement
        set arrival [cts_arrival [lindex $pins 0]]

        # Still early: small buffers in front of the macro buffer
        set pad_master [$db findMaster sg13g2_buf_1]
        for {set pad 0} {$pad < 4 && $arrival < $target - $tolerance} {incr pad} {
            set delay [cts_buffer $block $pad_master clock_macro_pad_buffer_${number}_$pad $pin_x $side]
            set padded [odb::dbNet_create $block clock_macro_pad_${number}_$pad]
            $padded setSigType CLOCK
            $input disconnect
            [$delay findITerm A] connect $source
            [$delay findITerm X] connect $padded
            $input connect $padded
            estimate_parasitics -placement
            set later [cts_arrival [lindex $pins 0]]
            if {abs($later - $target) > abs($arrival - $target)} {
                $input disconnect
                $input connect $source
                [$delay findITerm A] disconnect
                [$delay findITerm X] disconnect
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $padded
                estimate_parasitics -placement
                break
            }
            set arrival $later
            set input [$delay findITerm A]
        }
        puts "clock macros: [cts_name $macro] at [format %.3f $arrival] ns for [format %.3f $target] from [cts_name $source],\
            [llength $capture] read registers at [format %.3f $reference] ns"
        incr number
    }
    detailed_placement
    estimate_parasitics -placement
}
