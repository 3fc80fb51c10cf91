# Scan chains stitched by location after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set chain_count 16

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc is_clock_gate {master} {
    return [expr {[$master findMTerm GCLK] ne "NULL" && [$master findMTerm GATE] ne "NULL"}]
}

proc is_tie {master} {
    return [expr {[$master findMTerm L_HI] ne "NULL" || [$master findMTerm L_LO] ne "NULL"}]
}

# A net that is low while the reset ports are low: through buffers, inverters, the bypass muxes
# and flops that those ports clear. A tie or any other driver means no reset.
proc reset_low {net low} {
    if {$net eq "NULL"} {
        return 0
    }
    set key "$net $low"
    if {[dict exists $::reset_seen $key]} {
        return [dict get $::reset_seen $key]
    }
    dict set ::reset_seen $key 0
    set result 0
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    set driver [output_iterm $net]
    if {$port ne ""} {
        set result [expr {$low && $port in $::reset_ports}]
    } elseif {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[string match sg13g2_mux2_* $master]} {
            set result [expr {[reset_low [[$inst findITerm A0] getNet] $low]
                              && [reset_low [[$inst findITerm A1] getNet] $low]}]
        } elseif {[$inst findITerm RESET_B] ne "NULL" && $pin in {Q Q_N}} {
            set result [expr {($pin eq "Q") == $low && [reset_low [[$inst findITerm RESET_B] getNet] 1]}]
        } elseif {[regexp {^sg13g2_(buf|dlygate\w*|inv)_\d+$} $master -> kind]} {
            set result [reset_low [[$inst findITerm A] getNet] [expr {$kind eq "inv" ? !$low : $low}]]
        }
    }
    dict set ::reset_seen $key $result
    return $result
}

proc cleared_by_reset {inst} {
    set iterm [$inst findITerm RESET_B]
    return [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [reset_low [$iterm getNet] 1]}]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates; an odd
# count of inversions is returned as an error, since chains assume rising edges.
proc clock_root {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                if {$inversions % 2} {
                    return -code error "clock net [plain_name $net] is inverted from [$bterm getName]"
                }
                return [$bterm getName]
            }
        }
        set driver [output_iterm $net]
        if {$driver eq ""} {
            return -code error "clock net [plain_name $net] has no driver"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_clock_gate $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} {
            return -code error "clock net [plain_name $net] is driven by [$master getName] [plain_name $inst]"
        }
        if {[string match *inv* [$master getName]]} {
            incr inversions
        }
        set net [[lindex $inputs 0] getNet]
    }
    return -code error "clock trace too deep at [plain_name $net]"
}

# Serpentine walk: bands from north to south, alternating east and west
proc serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign [dict get $::scan_location $flop] x y
        set row [expr {int(floor(double($::scan_top - $y) / $band))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc band_height {flops units} {
    if {[llength $flops] < 2} {
        return $units
    }
    set xs [lmap flop $flops { lindex [dict get $::scan_location $flop] 0 }]
    set ys [lmap flop $flops { lindex [dict get $::scan_location $flop] 1 }]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $units) *
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $units)}]
    return [expr {max(10 * $units, int(2.0 * sqrt($area / [llength $flops])))}]
}

proc connect_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        lappend ::scan_released [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "scan_[plain_name $inst]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc place_beside {inst other} {
    lassign [centre $other] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Flip-flops, their clocks and places
set scan_flops {}
set unswapped {}
set ::scan_location [dict create]
set clock_of [dict create]
set clock_pin [dict create]
set root_of_net [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
        if {[$inst getPlacementStatus] eq "NONE"} {
            error "scan flip-flop [plain_name $inst] is not placed: stitch after global placement"
        }
        set net [[$inst findITerm CLK] getNet]
        if {![dict exists $root_of_net $net]} {
            dict set root_of_net $net [clock_root $net]
        }
        lappend scan_flops $inst
        dict set ::scan_location $inst [centre $inst]
        dict set clock_of $inst [dict get $root_of_net $net]
        dict set clock_pin $inst $net
    } elseif {[string match sg13g2_df* [$master getName]]} {
        lappend unswapped [plain_name $inst]
    }
}
if {[llength $unswapped]} {
    error "[llength $unswapped] flip-flops have no scan input, such as [lindex $unswapped 0]"
}
set flop_count [llength $scan_flops]
if {$flop_count < $chain_count} {
    error "only $flop_count scan flip-flops for $chain_count chains"
}

# Clock domains: the one with most flops comes last in every chain, so a chain changes clock at most once
set domain_size [dict create]
foreach inst $scan_flops {
    dict incr domain_size [dict get $clock_of $inst]
}
set domains [lmap item [lsort -integer -index 1 -increasing [lmap {name count} $domain_size { list $name $count }]] { lindex $item 0 }]
set rank [dict create]
foreach domain $domains {
    dict set rank $domain [dict size $rank]
}

# Synchronizer first stages: by register name, or fed straight from a flop of another clock
set first_stages [dict create]
foreach inst $scan_flops {
    if {[regexp {(^|[./])stage1(\[|\$|_reg|$)} [plain_name $inst]]} {
        dict set first_stages $inst 1
        continue
    }
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
        continue
    }
    set driver [output_iterm $data]
    if {$driver ne "" && [dict exists $clock_of [$driver getInst]]
        && [dict get $clock_of [$driver getInst]] ne [dict get $clock_of $inst]} {
        dict set first_stages $inst 1
    }
}

# Regions: control column at the west, four equal quads east of it
set core [$block getCoreArea]
set control_edge [expr {[$core xMin] + int([env_or SCAN_CONTROL_WIDTH 200] * $units)}]
set quad_width [expr {([$core xMax] - $control_edge) / 4.0}]
set ::scan_top [$core yMax]
set control {}
set quad_flops {{} {} {} {}}
foreach inst $scan_flops {
    set x [lindex [dict get $::scan_location $inst] 0]
    if {$x < $control_edge} {
        lappend control $inst
    } else {
        set quad [expr {min(3, int(($x - $control_edge) / $quad_width))}]
        lset quad_flops $quad [concat [lindex $quad_flops $quad] [list $inst]]
    }
}

# Chain lengths, balanced within one flop
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set length {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend length [expr {$base + ($chain < $extra)}]
}

# A quad with more flops than its four chains hold gives its westmost flops to the shared pool
set pool $control
set own {}
for {set quad 0} {$quad < 4} {incr quad} {
    set room [tcl::mathop::+ {*}[lrange $length [expr {4 * $quad}] [expr {4 * $quad + 3}]]]
    set flops [lmap item [lsort -integer -index 0 [lmap inst [lindex $quad_flops $quad] {
        list [lindex [dict get $::scan_location $inst] 0] $inst
    }]] { lindex $item 1 }]
    if {[llength $flops] > $room} {
        set pool [concat $pool [lrange $flops 0 end-$room]]
        set flops [lrange $flops end-[expr {$room - 1}] end]
    }
    lappend own $flops
}

# Each quad's flops in four stripes from west to east, one per chain
set stripes {}
for {set quad 0} {$quad < 4} {incr quad} {
    set flops [lindex $own $quad]
    set room [tcl::mathop::+ {*}[lrange $length [expr {4 * $quad}] [expr {4 * $quad + 3}]]]
    set start 0
    set given 0
    for {set lane 0} {$lane < 4} {incr lane} {
        set chain [expr {4 * $quad + $lane}]
        set given_after [expr {int(round(double([llength $flops]) *
            [tcl::mathop::+ {*}[lrange $length [expr {4 * $quad}] $chain]] / $room))}]
        set count [expr {min([lindex $length $chain], $given_after - $given)}]
        lappend stripes [lrange $flops $start [expr {$start + $count - 1}]]
        incr start $count
        incr given $count
    }
    if {$start < [llength $flops]} {
        set pool [concat $pool [lrange $flops $start end]]
    }
}

# Shared pool: other clocks first, then the main clock, each in one serpentine walk
set pool_order {}
foreach domain $domains {
    set flops [lmap inst $pool { expr {[dict get $clock_of $inst] eq $domain ? $inst : [continue]} }]
    set walk [serpentine $flops [band_height $flops $units]]
    set early [lmap inst $walk { expr {[dict exists $first_stages $inst] ? $inst : [continue]} }]
    set late [lmap inst $walk { expr {[dict exists $first_stages $inst] ? [continue] : $inst} }]
    set pool_order [concat $pool_order $early $late]
}

# Chain order: pool share, then the stripe, north to south towards scan_out
set ::reset_ports [env_or SCAN_RESET_PORTS {rst_n presetn}]
set ::reset_seen [dict create]
set chains {}
set taken 0
set moved_ends 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set stripe [lindex $stripes $chain]
    set share [expr {[lindex $length $chain] - [llength $stripe]}]
    set head [lrange $pool_order $taken [expr {$taken + $share - 1}]]
    incr taken $share
    set walk [serpentine $stripe [band_height $stripe $units]]
    set early [lmap inst $walk { expr {[dict exists $first_stages $inst] ? $inst : [continue]} }]
    set late [lmap inst $walk { expr {[dict exists $first_stages $inst] ? [continue] : $inst} }]
    set order [concat $head $early $late]
    set order [lmap item [lsort -integer -index 0 [lmap inst $order {
        list [dict get $rank [dict get $clock_of $inst]] $inst
    }]] { lindex $item 1 }]

    # scan_out must be known from reset on, so a chain whose walk ends on a flop without reset ends instead
    # on the last flop of the walk on the same clock that reset clears
    set last [lindex $order end]
    if {![cleared_by_reset $last]} {
        set end -1
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            set inst [lindex $order $index]
            if {[dict get $clock_of $inst] ne [dict get $clock_of $last]} {
                break
            }
            if {![dict exists $first_stages $inst] && [cleared_by_reset $inst]} {
                set end $index
                break
            }
        }
        if {$end < 0} {
            error "chain $chain has no flop on [dict get $clock_of $last] that reset clears"
        }
        set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
        incr moved_ends
    }
    if {[dict exists $first_stages [lindex $order end]]} {
        error "chain $chain would end on the synchronizer stage [plain_name [lindex $order end]]"
    }
    lappend chains $order
}
if {$taken != [llength $pool_order]} {
    error "chain lengths leave [expr {[llength $pool_order] - $taken}] flops of the shared pool"
}

# Scan enable on every flop and clock gate
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en port"
}
set enable_net [$scan_enable getNet]
set ::scan_released {}
foreach inst $scan_flops {
    connect_pin [$inst findITerm SCE] $enable_net
}
set gate_count 0
foreach inst [$block getInsts] {
    if {[is_clock_gate [$inst getMaster]] && [$inst findITerm SCE] ne "NULL"} {
        connect_pin [$inst findITerm SCE] $enable_net
        incr gate_count
    }
}

# Links, with a lockup latch where a chain changes clock. The latch is open while the
# launching clock is low, so the next flop sees the new bit half a cycle after it left.
set latch_master [$db findMaster [env_or SCAN_LOCKUP_CELL sg13g2_dllrq_1]]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_2]
set latch_count 0
set chain_file [env_or SCAN_CHAIN_FILE [file join [env_or RESULTS_DIR .] scan_chains.txt]]
set listing [open $chain_file w]
puts $listing "# chain position instance clock"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        error "no port scan_in\[$chain\]"
    }
    set previous_net [$port getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in_$chain"]
        $port connect $previous_net
    }

    # A port buffer beside the chain's first flip-flop, so the port drives one buffer input
    if {[llength [$previous_net getITerms]] == 0} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
        set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$buffer findITerm A] connect $previous_net
        [$buffer findITerm X] connect $buffered
        place_beside $buffer [lindex $chains $chain 0]
        set previous_net $buffered
    }
    set previous ""
    set position 0
    foreach inst [lindex $chains $chain] {
        set clock [dict get $clock_of $inst]
        if {$previous ne "" && $clock ne [dict get $clock_of $previous]} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
            set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
            set high [odb::dbNet_create $block "scan_lockup_high_$chain"]
            set latched [odb::dbNet_create $block "scan_lockup_out_$chain"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [dict get $clock_pin $previous]
            [$latch findITerm Q] connect $latched
            place_beside $latch $previous
            place_beside $tie $previous
            set previous_net $latched
            incr latch_count
        }
        connect_pin [$inst findITerm SCD] $previous_net
        set previous_net [output_net $inst Q]
        set previous $inst
        puts $listing "$chain $position [plain_name $inst] $clock"
        incr position
    }

    # scan_out comes tied low from synthesis, through a port buffer or straight from a tie cell
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
        error "no port scan_out\[$chain\]"
    }
    set out_net [$port getNet]
    set driver [output_iterm $out_net]
    if {$driver eq ""} {
        error "scan_out\[$chain\] has no driver"
    }
    set driver_inst [$driver getInst]
    set inputs [signal_inputs $driver_inst]

    # Port buffers from synthesis or the flow are kept: walk back to the one that the tie feeds
    while {[llength $inputs] == 1 && [set in_net [[lindex $inputs 0] getNet]] ne "NULL"
           && [output_iterm $in_net] ne "" && ![is_tie [[[output_iterm $in_net] getInst] getMaster]]
           && [llength [signal_inputs [[output_iterm $in_net] getInst]]] == 1
           && [llength [$in_net getITerms]] == 2} {
        set driver_inst [[output_iterm $in_net] getInst]
        set inputs [signal_inputs $driver_inst]
    }
    if {[is_tie [$driver_inst getMaster]]} {
        lappend ::scan_released $out_net
        $driver disconnect
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous_net
        [$buffer findITerm X] connect $out_net
        place_beside $buffer $previous
    } elseif {[llength $inputs] == 1 && [set tie_net [[lindex $inputs 0] getNet]] ne "NULL"
              && [output_iterm $tie_net] ne "" && [is_tie [[[output_iterm $tie_net] getInst] getMaster]]} {
        connect_pin [lindex $inputs 0] $previous_net
    } else {
        error "scan_out\[$chain\] is driven by [plain_name $driver_inst], not by a constant"
    }
}
close $listing

# Tie cells left without loads
set removed 0
foreach net [lsort -unique $::scan_released] {
    set driver [output_iterm $net]
    if {$driver eq "" || ![is_tie [[$driver getInst] getMaster]]} {
        continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr removed
    }
}

set lengths [lmap order $chains { llength $order }]
puts "scan: $flop_count flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths],\
 [llength $control] in the control column, $latch_count lockup latches, $gate_count clock gates on scan_en,\
 $removed tie cells removed, $moved_ends chain ends moved onto flops that reset clears; order in $chain_file"
