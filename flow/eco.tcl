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
