# ECO on the routed block, before the fill cells
#
# Repair saw estimated wires up to here. The routed wires are extracted, drivers over their capacitance or
# slew limit and paths with negative slack are repaired on those parasitics, and only the nets of cells that
# were added, resized or moved, or of buffers that were taken out, are routed again.
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
write_db $results/5_2_route_pre_eco.odb

# Extraction
#
# OpenROAD extracts the routed DEF as sign-off does, and each corner reads its own file. The layout tool's
# own extraction, with the same rules and cut resistances, read the clock trunks' wide wires 12 to 19% high
# in capacitance and 24 to 38% low in resistance, and the shortest nets 0.15 fF high.
proc eco_extract {name} {
    set spef $::env(RESULTS_DIR)/$name
    write_def $spef.def
    set ::env(RC_DEF) $spef.def
    set ::env(RC_SPEF) $spef
    exec openroad -no_init -exit -threads 1 $::env(RDO_FLOW)/rc_extract.tcl > $::env(LOG_DIR)/${name}_extract.log 2>@1
    file delete $spef.def
    foreach {corner scale} $::env(RDO_CAP_SCALE) {
        read_spef -corner $corner ${spef}_$corner.spef
    }
}

proc eco_violations {file} {
    set_propagated_clock [all_clocks]
    report_check_types -max_capacitance -max_slew -max_fanout -violators > $file
    with_output_to_variable setup { report_worst_slack -max }
    with_output_to_variable hold { report_worst_slack -min }
    set stream [open $file]
    set limits [regexp -all -line {VIOLATED} [read $stream]]
    close $stream
    puts "eco: $limits pins over a limit, $setup, $hold"
    return $limits
}

# SRAM clocks on the routed wires
#
# Routing slows the registers' clock more than the SRAMs' (0.25 ns against 0.08 to 0.28 ns at sign-off's
# slow corner), so the SRAM lead chosen on estimates grows past what the skew limit leaves. An SRAM whose
# clock pins arrive more than ECO_CLOCK_WINDOW before the latest register gets small buffers in front of its
# clock buffer, one at a time until it is inside. The read paths of those SRAMs had 0.23 ns or more to give.
source $::env(RDO_FLOW)/clock_procs.tcl

# The taps are balanced on the global routes (flow/grt_balance.tcl), not here: taking a balance buffer out
# here had the router lay the trunk again around the routed block, and that trunk took 0.4 ns where the
# first had taken 0.09.

# Scan input buffers
#
# Timing repair once took out the buffer that the scan stitch puts behind a scan input, which left scan_in[0]
# on a flip-flop's scan input with no port buffer. Such a port gets its buffer back beside its load; the
# antenna diodes on the port's net stay where they are.
proc eco_scan_input_buffers {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    foreach port [$block getBTerms] {
        if {![string match {scan_in\[*\]} [$port getName]] || [$port getNet] eq "NULL"} {
            continue
        }
        set net [$port getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[cts_output [$iterm getInst]] ne ""} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1 && [cts_is_repeater [[[lindex $loads 0] getInst] getMaster]]} {
            continue
        }
        set name eco_[string map {[ _ ] {}} [$port getName]]_buffer
        set buffer [cts_buffer $block $master $name {*}[[[lindex $loads 0] getInst] getLocation]]
        set buffered [odb::dbNet_create $block ${name}_net]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $buffered
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        $buffer setDoNotTouch 1
        puts "eco: [$port getName] drove [llength $loads] cell inputs without a buffer, $name put back"
    }
}

proc eco_macro_clocks {} {
    set block [ord::get_db_block]
    set pad_master [[ord::get_db] findMaster sg13g2_buf_1]
    set window $::env(ECO_CLOCK_WINDOW)
    set_propagated_clock [all_clocks]
    lassign [cts_walk [[$block findBTerm clk] getNet]] sinks repeated gated
    set latest 0.0
    set macros [dict create]
    foreach iterm $sinks {
        set arrival [get_property [get_pins [cts_name [$iterm getInst]]/[[$iterm getMTerm] getName]] arrival_max_rise]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict lappend macros [$iterm getInst] $iterm
        } else {
            set latest [expr {max($latest, $arrival)}]
        }
    }
    set floor [expr {$latest - $window}]
    puts "eco clocks: latest register [format %.3f $latest] ns, SRAM clocks from [format %.3f $floor] ns"

    set number 0
    set pads {}
    dict for {macro pins} $macros {
        set pin [lindex $pins 0]
        set arrival [get_property [get_pins [cts_name $macro]/[[$pin getMTerm] getName]] arrival_max_rise]
        set first $arrival
        set input [[[cts_driver [$pin getNet]] getInst] findITerm A]
        set location [[$input getInst] getLocation]
        set count 0
        while {$arrival < $floor && $count < 6} {
            set pad [cts_buffer $block $pad_master eco_clock_pad_buffer_$number {*}$location]
            set net [odb::dbNet_create $block eco_clock_pad_$number]
            $net setSigType CLOCK
            set upstream [$input getNet]
            $input disconnect
            [$pad findITerm A] connect $upstream
            [$pad findITerm X] connect $net
            $input connect $net
            lappend pads eco_clock_pad_buffer_$number
            set input [$pad findITerm A]
            set arrival [get_property [get_pins [cts_name $macro]/[[$pin getMTerm] getName]] arrival_max_rise]
            incr number
            incr count
        }
        if {$count} {
            puts "eco clocks: [cts_name $macro] [format %.3f $first] to [format %.3f $arrival] ns with $count buffers"
        }
    }
    if {[llength $pads]} {
        set_dont_touch [get_cells $pads]
    }
}

# Capture registers of SRAM reads
#
# The SRAM clocks are held within ECO_CLOCK_WINDOW of the latest register, so a read whose capture register
# sits early in its tree can miss setup, and the path from the macro's output to the register has no cell to
# repair. On routed wires each such register group of a leaf net gets a buffer in front of its clock pins, the
# strongest that brings the group to the margin, and up to three in a row, so that it captures just late
# enough. On the run that needed it, every endpoint under 0.25 ns was such a register, so the paths that these
# registers launch had the time to give.
proc eco_capture_clocks {} {
    set block [ord::get_db_block]
    set masters [lmap name {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} { [ord::get_db] findMaster $name }]
    set margin $::env(ECO_SETUP_MARGIN)
    set_propagated_clock [all_clocks]
    set groups [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
        set start [get_property $path_end startpoint]
        if {[$start is_top_level_port]} {
            continue
        }
        set start_inst [sta::sta_to_db_inst [$start instance]]
        if {![[$start_inst getMaster] isBlock]} {
            continue
        }
        set flop [sta::sta_to_db_inst [[$path_end pin] instance]]
        set clock_pin [$flop findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        dict lappend groups [[$clock_pin getNet] getName] $clock_pin
    }

    set number 0
    set buffers {}
    dict for {leaf pins} $groups {
        set pins [lsort -unique $pins]
        set x 0
        set y 0
        foreach pin $pins {
            lassign [[$pin getInst] getLocation] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
        set names [lmap pin $pins { cts_name [$pin getInst] }]
        set worst [eco_worst_setup $names]
        set first $worst
        set count 0
        set feed [$block findNet $leaf]
        while {$worst < $margin && $count < 3} {
            set buffer [cts_buffer $block [lindex $masters 0] eco_capture_buffer_$number {*}$location]
            set net [odb::dbNet_create $block eco_capture_clock_$number]
            $net setSigType CLOCK
            if {$count == 0} {
                foreach pin $pins {
                    $pin disconnect
                    $pin connect $net
                }
            } else {
                set previous [$block findInst eco_capture_buffer_[expr {$number - 1}]]
                set input [$previous findITerm A]
                $input disconnect
                $input connect $net
            }
            [$buffer findITerm A] connect $feed
            [$buffer findITerm X] connect $net
            lappend buffers eco_capture_buffer_$number
            foreach master $masters {
                $buffer swapMaster $master
                set worst [eco_worst_setup $names]
                if {$worst >= $margin} {
                    break
                }
            }
            incr number
            incr count
        }
        puts "eco capture: $leaf, [llength $pins] registers, worst setup [format %.3f $first] to [format %.3f $worst] ns with $count buffers ([[$buffer getMaster] getName] last)"
    }
    if {[llength $buffers]} {
        set_dont_touch [get_cells $buffers]
    }
}

# Column inputs short of hold
#
# The column inputs are held from port to pin register after their hold repair at the tree, since hold repair
# on estimated wires stacked a second delay cell on half of them. A pin register whose leaf arrives late on
# the routed wires can then miss hold against the port budget, with about 1 ns of setup to spare, so the
# chains of the registers that miss hold are released to the ECO's hold repair. Those within the margin stay
# held, since the repair would put a cell or two on each of them.
proc eco_release_column_holds {} {
    set block [ord::get_db_block]
    set released 0
    foreach port [$block getBTerms] {
        if {![regexp {^col_(valid|eoe|tag|hit)} [$port getName]]} {
            continue
        }
        set chain {}
        set short 0
        set net [$port getNet]
        while {$net ne "NULL"} {
            lappend chain $net
            set next NULL
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
                    lappend chain $inst
                    set next [[$inst findITerm X] getNet]
                } elseif {[get_property [get_pins [cts_name $inst]/[[$iterm getMTerm] getName]] slack_min] < 0.0} {
                    set short 1
                }
            }
            set net $next
        }
        if {$short} {
            foreach object $chain {
                $object setDoNotTouch 0
            }
            incr released
        }
    }
    puts "eco: $released column inputs missing hold released to repair"
}

proc eco_worst_setup {names} {
    set worst 1e3
    foreach name $names {
        foreach pin [get_pins -quiet $name/D] {
            set worst [expr {min($worst, [get_property $pin slack_max])}]
        }
    }
    return $worst
}

eco_extract 5_2_route_pre_eco
set limits [eco_violations $reports/eco_before.txt]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]

# A round repairs with the margins, reroutes and extracts again. A buffer that a round adds can take a long
# route, so up to ECO_ROUNDS rounds run until a repair changes nothing.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {

    # Cells and their nets before the repair
    set before [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }

    global_route -start_incremental
    if {$round == 1} {
        eco_scan_input_buffers
        eco_macro_clocks
        eco_release_column_holds
    }
    if {$round == 2} {
        eco_capture_clocks
    }
    repair_design -cap_margin $::env(ECO_CAP_MARGIN) -slew_margin $::env(ECO_SLEW_MARGIN) -match_cell_footprint
    repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint
    detailed_placement

    # Nets whose pins changed, moved or lost their cell
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
                dict unset before $name
                continue
            }
            dict unset before $name
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    dict for {name state} $before {
        foreach net_name [lindex $state 2] {
            dict set touched $net_name 1
        }
    }
    set destroyed 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco: round $round, [dict size $touched] nets touched, $destroyed wires taken up"
    if {![dict size $touched]} {
        global_route -end_incremental
        break
    }

    global_route -end_incremental
    detailed_route {*}$::all_args
    if {[check_antennas]} {
        repair_antennas
        detailed_route {*}$::all_args
    }

    eco_extract 5_2_route_eco_$round
    set limits [eco_violations $reports/eco_round_$round.txt]
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
}
