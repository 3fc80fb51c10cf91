# Functional ECO: the column bus disable grafted onto release 1.1's routed database
#
# Run through the flow's `run` target with FLOW_VARIANT=eco. ECO_START is the 1.1 database, ECO_GRAFT the graft
# modules as Tcl (eco/graft_cells.py), ECO_CHAINS_IN and ECO_CHAINS_OUT the scan chain tables. Every cell of
# 1.1 keeps its place: fillers are taken out here, and eco/fill.tcl puts them back where no new cell stands.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl
file copy -force $::env(ECO_START).odb $::env(RESULTS_DIR)/5_1_eco_start.odb
file copy -force $::env(ECO_START).sdc $::env(RESULTS_DIR)/5_1_eco_start.sdc
load_design 5_1_eco_start.odb 5_1_eco_start.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_GRAFT)

# Registers of 1.1 by their RTL names
set registers [dict create]
set start_cells [dict create]
set start_places [dict create]
set stream [open $::env(RESULTS_DIR)/5_2_eco_start_cells.txt w]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    puts $stream [list [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base]} {
        dict set registers [string map {\\ {}} $base] $inst
    }
}
close $stream

# Names in the database carry escaped brackets
proc dbname {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name in the start database"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc location_um {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Fillers out, their places kept
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "eco: [llength $fillers] fillers taken out"
set stream [open $::env(RESULTS_DIR)/5_2_eco_fillers.txt w]
puts $stream [join $fillers \n]
close $stream

global_route -start_incremental

# Bindings of the graft ports
#
# q REG: the register's output net. d REG: the net at its input, which stays with the 1.1 logic. n REG: a new net
# that replaces it at the register's input. gate INST: the same for a clock gate's enable. graft NAME: a net
# between grafts. port NAME: a new input buffer behind the port. reset REG and clock REG: that register's reset
# net, and a leaf of its clock tree chosen once the flip-flop is placed.
proc lane_spec {bank} {
    set p "g_bank\[$bank\].u_bank"
    set l "$p.g_lane\[0\].u_lane"
    set spec [list clk clock $p.issue_q\[0\] rst_n reset $p.issue_q\[0\] col_disable graft u_regs.col_disable\[$bank\] \
        col_open graft $p.col_open empty_seen split $l.u_fifo.empty q_issue q $p.issue_q q_init_active q $p.init_active \
        q_init_wait q $p.init_wait q_bist_en q $p.bist_en_q q_push q g_col\[$bank\].u_col_port.word_valid \
        q_empty q $l.u_fifo.empty q_fill q $l.u_fifo.fill q_read_ptr q $l.u_fifo.read_ptr q_reading q $l.reading \
        q_close_valid q $l.close_valid q_open_ptr q $l.open_ptr q_open_count q $l.open_count q_open_head q $l.open_head \
        q_skip_seen q $l.skip_seen]
    foreach {port reg} [list read_ptr u_fifo.read_ptr fill u_fifo.fill empty u_fifo.empty credit credit_return \
        word_drop ev_word_drop skip_seen skip_seen open_count open_count open_ptr open_ptr close_valid close_valid \
        close_tag close_tag close_head close_head close_count close_count] {
        lappend spec d_$port d $l.$reg n_$port n $l.$reg
    }
    return [list rdo_eco_lane $p $spec]
}

proc regs_spec {} {
    set spec [list clk clock u_regs.fail_q\[0\] rst_n reset u_regs.fail_q\[0\] q_armed q u_regs.armed \
        q_req_sync q u_regs.u_req_sync.stage2 q_xfer_ack q u_regs.xfer_ack q_xfer_write q u_apb.xfer_write \
        q_xfer_addr q u_apb.xfer_addr d_rdata d u_regs.xfer_rdata n_rdata n u_regs.xfer_rdata d_err d u_regs.xfer_err \
        n_err n u_regs.xfer_err q_xfer_wdata\[0\] q u_apb.xfer_wdata\[0\]]
    for {set bit 1} {$bit < 16} {incr bit} {
        lappend spec q_xfer_wdata\[$bit\] graft u_apb.xfer_wdata\[$bit\]
    }
    for {set bus 0} {$bus < 16} {incr bus} {
        lappend spec col_open\[$bus\] graft g_bank\[$bus\].u_bank.col_open col_disable\[$bus\] graft u_regs.col_disable\[$bus\]
    }
    return [list rdo_eco_regs u_regs $spec]
}

proc apb_spec {} {
    set spec [list request_clk clock u_apb.xfer_wdata\[0\]]
    for {set bit 1} {$bit < 16} {incr bit} {
        lappend spec apb_pwdata\[$bit\] port apb_pwdata\[$bit\] xfer_wdata\[$bit\] graft u_apb.xfer_wdata\[$bit\]
    }
    return [list rdo_eco_apb u_apb $spec]
}

proc drain_spec {} {
    set spec [list d_ro_mask d u_drain.ro_mask n_ro_mask n u_drain.ro_mask]
    for {set bus 0} {$bus < 16} {incr bus} {
        lappend spec col_disable\[$bus\] graft u_regs.col_disable\[$bus\]
    }
    return [list rdo_eco_drain u_drain $spec]
}

proc framer_spec {} {
    return [list rdo_eco_framer u_framer [list q_state q u_framer.state q_slice_spare_valid q u_framer.slice_spare_valid \
        q_mask q u_framer.mask d_ro_data d u_framer.ro_data n_ro_data n u_framer.ro_data \
        d_slice_spare_data d u_framer.slice_spare_data n_slice_spare_data n u_framer.slice_spare_data]]
}

# A port bit's binding: the spec names a whole bus or a single bit
proc binding {spec port} {
    if {[dict exists $spec $port]} {
        return [dict get $spec $port]
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit] && [dict exists $spec $bus]} {
        lassign [dict get $spec $bus] kind name
        if {$kind in {q d n}} {
            return [list $kind $name\[$bit\]]
        }
    }
    error "eco: no binding for port $port"
}

# A register that resets to 1 holds its complement, since every flip-flop of the kit resets to 0. The graft works
# on true values, so an inverter stands between it and such a register's pins.
proc inverted {inst} {
    return [regexp {_PN1P?_$} [$inst getName]]
}

proc inverter {input output inst} {
    set cell [odb::dbInst_create $::block [$::db findMaster sg13g2_inv_1] [dbname "eco.inv.[string map {\\ {}} [$output getName]]"]]
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $output
    dict set ::anchors [$cell getName] [location_um $inst]
    lappend ::new_cells $cell
}

# The true value of a register's Q or D net
proc true_net {inst net name} {
    if {![inverted $inst]} {
        return $net
    }
    set true [odb::dbNet_create $::block [dbname $name]]
    inverter $net $true $inst
    return $true
}

# The net for a register pin that takes the true value on net
proc stored_net {inst net name} {
    if {![inverted $inst]} {
        return $net
    }
    set stored [odb::dbNet_create $::block [dbname $name]]
    inverter $net $stored $inst
    return $stored
}

proc graft_net {name} {
    set net [$::block findNet [dbname $name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [dbname $name]]
    }
    return $net
}

# Nets of every port bit, and the pins that the new nets replace
set rewires {}
set splits {}
set scan_cells {}
set clock_pins {}
set new_cells {}
set anchors [dict create]
set buffer_master [$db findMaster sg13g2_buf_1]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set graft_count 0
foreach graft [concat [list [regs_spec] [apb_spec] [drain_spec] [framer_spec]] \
        [lmap bank {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {lane_spec $bank}]] {
    lassign $graft module prefix triples
    set spec [dict create]
    foreach {port kind name} $triples {
        dict set spec $port [list $kind $name]
    }
    set nets [dict create]
    set port_points [dict create]
    set anchor_points {}
    set clock_reference ""
    foreach port_entry [dict get $graft_modules $module ports] {
        lassign $port_entry port direction
        lassign [binding $spec $port] kind name
        switch $kind {
            q {
                set inst [register $name]
                dict set nets $port [true_net $inst [pin_net $inst Q] "eco.$prefix.$port"]
                dict set port_points $port [location_um $inst]
                lappend anchor_points [location_um $inst]
            }
            d {
                set inst [register $name]
                dict set nets $port [true_net $inst [pin_net $inst D] "eco.$prefix.$port"]
                dict set port_points $port [location_um $inst]
                lappend anchor_points [location_um $inst]
            }
            n {
                set inst [register $name]
                set net [odb::dbNet_create $block [dbname "eco.$prefix.$port"]]
                dict set nets $port $net
                lappend rewires [list [$inst findITerm D] [stored_net $inst $net "eco.$prefix.${port}_stored"]]
                dict set port_points $port [location_um $inst]
                lappend anchor_points [location_um $inst]
            }
            gate {
                set inst [$block findInst [dbname $name]]
                if {$inst eq "NULL"} {
                    error "eco: no clock gate $name"
                }
                if {[string match d_* $port]} {
                    dict set nets $port [pin_net $inst GATE]
                } else {
                    set net [odb::dbNet_create $block [dbname "eco.$prefix.$port"]]
                    dict set nets $port $net
                    lappend rewires [list [$inst findITerm GATE] $net]
                }
                dict set port_points $port [location_um $inst]
                lappend anchor_points [location_um $inst]
            }
            graft {
                dict set nets $port [graft_net $name]
            }
            split {
                set inst [register $name]
                set net [odb::dbNet_create $block [dbname "eco.$prefix.$port"]]
                dict set nets $port $net
                lappend splits [list [pin_net $inst Q] [stored_net $inst $net "eco.$prefix.${port}_stored"] [dbname "$prefix."]]
                dict set port_points $port [location_um $inst]
                lappend anchor_points [location_um $inst]
            }
            port {
                set bterm [$block findBTerm $name]
                set outer [$bterm getNet]
                if {$outer eq "NULL"} {
                    set outer [odb::dbNet_create $block $name]
                    $bterm connect $outer
                }
                set buffered [odb::dbNet_create $block [dbname "eco.input.$name"]]
                set buffer [odb::dbInst_create $block $buffer_master "eco_input_[string map {[ _ ] {}} $name]"]
                [$buffer findITerm A] connect $outer
                [$buffer findITerm X] connect $buffered
                set box [[lindex [$bterm getBPins] 0] getBBox]
                dict set anchors [$buffer getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
                lappend new_cells $buffer
                dict set nets $port $buffered
            }
            reset {
                dict set nets $port [pin_net [register $name] RESET_B]
            }
            clock {
                set clock_reference [register $name]
                dict set nets $port clock
            }
        }
    }
    if {![llength $anchor_points]} {
        set anchor_points [list [location_um $clock_reference]]
    }
    set cx [expr {[tcl::mathop::+ {*}[lmap point $anchor_points {lindex $point 0}]] / [llength $anchor_points]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $anchor_points {lindex $point 1}]] / [llength $anchor_points]}]

    # Cells, each placed first at the mean of the register pins that it touches
    foreach cell [dict get $graft_modules $module cells] {
        lassign $cell name master connections
        if {$master eq "sg13g2_dfrbpq_1"} {
            set inst [odb::dbInst_create $block $scan_master [dbname "$prefix.$name"]]
            [$inst findITerm SCE] connect [pin_net $clock_reference SCE]
            lappend ::scan_cells [list $inst [expr {$module eq "rdo_eco_apb" ? "pclk" : "clk"}]]
        } else {
            set inst [odb::dbInst_create $block [$db findMaster $master] [dbname "$prefix.eco$name"]]
        }
        if {$inst eq "NULL"} {
            error "eco: $master $prefix.$name was not created"
        }
        set points {}
        foreach {pin net_name} $connections {
            if {[dict exists $nets $net_name]} {
                set net [dict get $nets $net_name]
                if {$net eq "clock"} {
                    lappend clock_pins [list [$inst findITerm $pin] $clock_reference]
                    continue
                }
            } else {
                set net [graft_net "eco.$prefix.$net_name"]
                dict set nets $net_name $net
            }
            [$inst findITerm $pin] connect $net
        }
        foreach {pin net_name} $connections {
            if {[dict exists $port_points $net_name]} {
                lappend points [dict get $port_points $net_name]
            }
        }
        if {[llength $points]} {
            set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        } else {
            set x $cx
            set y $cy
        }
        dict set anchors [$inst getName] [list $x $y]
        lappend new_cells $inst
        incr graft_count
    }
}
puts "eco: $graft_count graft cells, and [expr {[llength $new_cells] - $graft_count}] input buffers and inverters, created"

# New nets in place of the 1.1 ones at register inputs and gate enables
set touched [dict create]
foreach rewire $rewires {
    lassign $rewire iterm net
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $net
}
puts "eco: [llength $rewires] register inputs and gate enables take the graft's nets"

# A register output that the graft replaces for its own unit's logic only
#
# A load belongs to the unit when every register, gate or macro that its fan-out reaches lies in the unit; repair
# and remapping renamed many of the unit's cells, so names alone don't tell. A repair buffer or inverter whose
# fan-out is mixed is copied for the unit's side. Scan inputs stay on the register.
proc repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    return ""
}

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}

# inside, outside or mixed, from the sequential cells that the load reaches
proc fanout_side {inst scope} {
    set inside 0
    set outside 0
    set queue [list $inst]
    set seen [dict create [$inst getName] 1]
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        if {[sequential $cell]} {
            if {[string first $scope [$cell getName]] == 0} {
                incr inside
            } else {
                incr outside
            }
            continue
        }
        set net [output_net $cell]
        if {$net eq ""} {
            continue
        }
        foreach iterm [$net getITerms] {
            set next [$iterm getInst]
            if {[$iterm isOutputSignal] || [dict exists $seen [$next getName]]} {
                continue
            }
            # The stitch took some scan links from functional inverters: a scan input is never the unit's
            if {[[$iterm getMTerm] getName] in {SCD SCE}} {
                incr outside
                continue
            }
            dict set seen [$next getName] 1
            lappend queue $next
        }
        foreach bterm [$net getBTerms] {
            incr outside
        }
        if {[dict size $seen] > 20000} {
            error "eco: the fan-out of [$inst getName] is too large to sort"
        }
    }
    if {$inside && $outside} {
        return mixed
    }
    return [expr {$inside ? "inside" : "outside"}]
}

proc split_loads {net new_net scope} {
    set moved 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" || ![dict exists $::start_cells [$inst getName]]} {
            continue
        }
        set side [fanout_side $inst $scope]
        if {$side eq "outside"} {
            continue
        }
        dict set ::touched [$net getName] 1
        if {$side eq "inside"} {
            $iterm disconnect
            $iterm connect $new_net
            incr moved
        } elseif {[repeater $inst]} {
            set output [output_net $inst]
            set copy [odb::dbInst_create $::block [$inst getMaster] "[$inst getName]_eco"]
            set copy_net [odb::dbNet_create $::block "[$output getName]_eco"]
            [$copy findITerm [[$iterm getMTerm] getName]] connect $new_net
            foreach term [$copy getITerms] {
                if {[$term isOutputSignal]} {
                    $term connect $copy_net
                }
            }
            dict set ::anchors [$copy getName] [location_um $inst]
            lappend ::new_cells $copy
            incr moved [split_loads $output $copy_net $scope]
        } else {
            error "eco: [$inst getName] feeds both sides of [$net getName]"
        }
    }
    return $moved
}

foreach split $splits {
    lassign $split net new_net scope
    set moved [split_loads $net $new_net $scope]
    if {!$moved} {
        error "eco: no load of [$net getName] inside $scope"
    }
    puts "eco: [$net getName], $moved loads inside $scope moved to [$new_net getName]"
}

# Clock leaves: each new flip-flop goes on a leaf of its register's tree with a sink to spare, near its logic and
# with a clock near the tree's median, and is placed beside that leaf's buffer. The leaves with room nearest the logic
# were often early ones (up to 0.6 ns before the registers), which the skew over all sinks can't take.
set leaves [dict create]
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> root]} {
        continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr sinks
        }
    }
    dict set leaves [$net getName] [list $root [location_um $driver] $sinks $net]
}

proc leaf_arrival {name} {
    set pins [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    return [get_property [lindex $pins 0] arrival_max_rise]
}

# The median leaf arrival of the register's trees is the aim; 0.05 ns away from it weighs as much as 100 um of distance. The
# arrivals are read on release 1.1's last extraction (ECO_START_SPEF), since the estimates put some leaves 0.3 ns
# off.
read_spef -corner slow $::env(ECO_START_SPEF)
set arrivals [dict create]
dict for {name leaf} $leaves {
    set arrival [leaf_arrival $name]
    dict set leaf_arrivals $name $arrival
    dict lappend arrivals [lindex $leaf 0] $arrival
}
set arrival_weight [expr {100.0 / 0.05}]
foreach entry $clock_pins {
    lassign $entry iterm reference
    set reference_net [[$reference findITerm CLK] getNet]
    regexp {^clknet_leaf_\d+_(.*)$} [$reference_net getName] -> root
    # the trees of the trunk's taps all carry the ungated core clock, so any of them will do
    if {[string match clock_tap_* $root]} {
        set root clock_tap_*
    }
    set sorted [lsort -real [concat {*}[lmap tree [dict keys $arrivals $root] {dict get $arrivals $tree}]]]
    set reference_arrival [lindex $sorted [expr {[llength $sorted] / 2}]]
    lassign [dict get $anchors [[$iterm getInst] getName]] x y
    set best ""
    set best_score 1e30
    dict for {name leaf} $leaves {
        lassign $leaf leaf_root point sinks
        if {![string match $root $leaf_root] || $sinks >= 8} {
            continue
        }
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance > 600} {
            continue
        }
        set arrival [dict get $leaf_arrivals $name]
        set score [expr {$distance + $arrival_weight * abs($arrival - $reference_arrival)}]
        if {$score < $best_score} {
            set best $name
            set best_score $score
            set best_distance $distance
            set best_arrival $arrival
        }
    }
    if {$best eq ""} {
        error "eco: no leaf of $root within 600 um has a sink to spare for [[$iterm getInst] getName]"
    }
    lassign [dict get $leaves $best] leaf_root point sinks net
    dict set leaves $best [list $leaf_root $point [expr {$sinks + 1}] $net]
    $iterm connect $net
    dict set touched $best 1
    dict set anchors [[$iterm getInst] getName] $point
    puts [format "eco: %s on %s, %.0f um from its logic, clock %.3f ns against the trees' median %.3f ns" \
        [[$iterm getInst] getName] $best $best_distance $best_arrival $reference_arrival]
}

# Placement of the new cells beside their registers, every 1.1 cell locked
lassign [[$block getCoreArea] ll] core_x0 core_y0
lassign [[$block getCoreArea] ur] core_x1 core_y1
foreach inst $new_cells {
    lassign [dict get $anchors [$inst getName]] x y
    set x [expr {min(max(int($x * $dbu), $core_x0), $core_x1 - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(int($y * $dbu), $core_y0), $core_y1 - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc lock_start_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
            lappend locked [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    return $locked
}

proc unlock {cells} {
    foreach entry $cells {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
}

set locked [lock_start_cells]
detailed_placement
unlock $locked
check_placement -verbose

# Scan chains
#
# The 15 write data flip-flops join chain 0 among its pclk flip-flops, and chain 0 hands 11 clk flip-flops to
# other chains in three blocks, so that every chain ends at 1459 flip-flops with the 64 new clk flip-flops.
set chains [dict create]
set stream [open $::env(ECO_CHAINS_IN)]
while {[gets $stream line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    lassign $line chain position name clock
    dict lappend chains $chain [list $name $clock]
}
close $stream
set target [expr {([tcl::mathop::+ {*}[lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]] \
    + [llength $scan_cells]) / [dict size $chains]}]

proc scan_net {inst} {
    return [[$inst findITerm SCD] getNet]
}

# Inserts a segment whose scan input is first_iterm and whose end drives out_net before chain member index
proc insert_before {chain index first_iterm out_net members} {
    set head [$::block findInst [lindex [lindex [dict get $::chains $chain] $index] 0]]
    set in_net [scan_net $head]
    dict set ::touched [$in_net getName] 1
    dict set ::touched [$out_net getName] 1
    [$head findITerm SCD] disconnect
    $first_iterm connect $in_net
    [$head findITerm SCD] connect $out_net
    dict set ::chains $chain [linsert [dict get $::chains $chain] $index {*}$members]
}

proc nearest_member {point chains_allowed clock} {
    set best ""
    set best_distance 1e30
    foreach chain $chains_allowed {
        set index 0
        foreach member [dict get $::chains $chain] {
            lassign $member name member_clock
            if {$member_clock eq $clock} {
                lassign [location_um [$::block findInst $name]] x y
                set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
                if {$distance < $best_distance} {
                    set best [list $chain $index]
                    set best_distance $distance
                }
            }
            incr index
        }
    }
    return $best
}

proc quota {chain} {
    return [expr {$::target - [llength [dict get $::chains $chain]]}]
}

# Chain 0 hands the 11 flip-flops before its last one to other chains in blocks of 5, 5 and 1; its last
# flip-flop, which has a reset, stays at its end, so scan_out[0] is known after reset as in 1.1.
set pclk_count [llength [lsearch -all -index 1 $scan_cells pclk]]
set surplus [expr {-[quota 0] + $pclk_count}]
set zero [dict get $chains 0]
set tail [lrange $zero end-$surplus end-1]
set end_flop [$block findInst [lindex [lindex $zero end] 0]]
set first [$block findInst [lindex [lindex $tail 0] 0]]
set cut_net [scan_net $first]
set tail_out [scan_net $end_flop]
[$end_flop findITerm SCD] disconnect
[$end_flop findITerm SCD] connect $cut_net
[$first findITerm SCD] disconnect
dict set touched [$cut_net getName] 1
dict set touched [$tail_out getName] 1
dict set chains 0 [concat [lrange $zero 0 end-[expr {$surplus + 1}]] [lrange $zero end end]]
set blocks {}
set position 0
while {$position < $surplus} {
    set size [expr {min(5, $surplus - $position)}]
    set members [lrange $tail $position [expr {$position + $size - 1}]]
    set head [$block findInst [lindex [lindex $members 0] 0]]
    if {$position + $size < $surplus} {
        set next [$block findInst [lindex [lindex $tail [expr {$position + $size}]] 0]]
        set out_net [scan_net $next]
        [$next findITerm SCD] disconnect
    } else {
        set out_net $tail_out
    }
    lappend blocks [list [$head findITerm SCD] $out_net $members [location_um $head]]
    incr position $size
}
foreach block_entry $blocks {
    lassign $block_entry first_iterm out_net members point
    set allowed [lmap chain [dict keys $chains] {expr {[quota $chain] >= [llength $members] && $chain != 0 ? $chain : [continue]}}]
    lassign [nearest_member $point $allowed clk] chain index
    insert_before $chain $index $first_iterm $out_net $members
    puts "eco: [llength $members] flip-flops from chain 0 into chain $chain before position $index"
}

# New flip-flops
foreach entry $scan_cells {
    lassign $entry inst clock
    if {$clock eq "pclk"} {
        set allowed {0}
    } else {
        set allowed [lmap chain [dict keys $chains] {expr {[quota $chain] > 0 && $chain != 0 ? $chain : [continue]}}]
    }
    lassign [nearest_member [location_um $inst] $allowed $clock] chain index
    insert_before $chain $index [$inst findITerm SCD] [pin_net $inst Q] [list [list [$inst getName] $clock]]
}
set stream [open $::env(ECO_CHAINS_OUT) w]
puts $stream "# chain position instance clock"
dict for {chain members} $chains {
    set position 0
    foreach member $members {
        puts $stream "$chain $position [string map {\\ {}} [lindex $member 0]] [lindex $member 1]"
        incr position
    }
    puts "eco: chain $chain, [llength $members] flip-flops"
}
close $stream

# Supplies, and the nets to route again
global_connect
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires taken up"
global_route -end_incremental

set all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
detailed_route {*}$all_args
if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$all_args
}
write_db $::env(RESULTS_DIR)/5_2_eco_graft.odb

# Repair on extracted wires, as the routed block's ECO does, with every 1.1 cell held in place
# The clock tree stays as in 1.1, so no SRAM clock gets pad buffers here, and the repair removes and rebuilds
# no cell of 1.1, moves none for shorter wires, and leaves the tree alone. It may size a 1.1 cell; such a cell
# stays where it stands if it fits and is otherwise moved to the nearest free place by the placement that follows,
# while every other 1.1 cell is locked. The cells so moved are listed in the report and in [frozen].
set ::env(ECO_CLOCK_WINDOW) 1000
rename repair_timing eco_repair_timing
proc repair_timing {args} {
    eco_repair_timing {*}$args -skip_cell_moves -skip_last_gasp -skip_buffer_removal -skip_remap
}

proc lock_unsized_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name] && [dict get $::start_cells $name] eq [[$inst getMaster] getName] &&
                [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
            lappend locked [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    return $locked
}

rename detailed_placement eco_detailed_placement
proc detailed_placement {args} {
    set locked [lock_unsized_cells]
    eco_detailed_placement {*}$args
    unlock $locked
}
source $::env(RDO_FLOW)/eco.tcl
rename detailed_placement {}
rename eco_detailed_placement detailed_placement
rename repair_timing {}
rename eco_repair_timing repair_timing
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [lrange [dict get $start_places $name] 0 1] ne [$inst getLocation]} {
        lappend moved [list $name [dict get $start_cells $name] [[$inst getMaster] getName] \
            {*}[lrange [dict get $start_places $name] 0 1] {*}[$inst getLocation]]
    }
}
set stream [open $::env(REPORTS_DIR)/eco_moved_cells.txt w]
puts $stream "# 1.1 cell, 1.1 size, new size, 1.1 place, new place (dbu)"
puts $stream [join $moved \n]
close $stream
puts "eco: [llength $moved] cells of 1.1 sized up by the repair and moved to fit"
write_db $::env(RESULTS_DIR)/5_2_eco.odb

