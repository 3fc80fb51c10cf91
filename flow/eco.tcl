# ECO on the routed block, before the fill cells
#
# Repair saw estimated wires up to here. The routed wires are extracted, drivers over their capacitance or
# slew limit and paths with negative slack are repaired on those parasitics, and only the nets of cells that
# were added, resized or moved, or of buffers that were taken out, are routed again.
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
write_db $results/5_2_route_pre_eco.odb

proc eco_extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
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
    repair_design -cap_margin $::env(ECO_CAP_MARGIN) -slew_margin $::env(ECO_SLEW_MARGIN) -match_cell_footprint
    repair_timing -setup -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint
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
