# Scan chains reordered by clock leaf once the tree is built
#
# A shift from one clock leaf to another crosses the skew between them, and behind the clock gates that
# skew needs hold buffers on many shift paths. Each chain keeps its flops, its first and last flop, its
# lockup latch and its synchronizer stages in place; its other flops on clk are walked leaf by leaf, so
# that most shifts stay on one leaf net.

set block [ord::get_db_block]

proc reorder_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc reorder_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reorder_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest neighbour walk over {key x y} items from a point
proc reorder_walk {items start} {
    set order {}
    set here $start
    while {[llength $items]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            set distance [reorder_distance $here [lrange $item 1 2]]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        lappend order [lindex $item 0]
        set here [lrange $item 1 2]
        set items [lreplace $items $best $best]
    }
    return [list $order $here]
}

# Clocks of the stitched flops, from the chain listing of placement
set chain_file $::env(RDO_BUILD)/scan_chains.txt
set clock_of [dict create]
set listed [dict create]
set listing [open $chain_file r]
foreach line [split [read $listing] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line chain position name clock
    dict set clock_of $name $clock
    dict incr listed $chain
}
close $listing

proc repeater_output {inst} {
    set iterm [$inst findITerm X]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm Y]
    }
    return [$iterm getNet]
}

# The next scan element on a net, through buffers and inverters: {flop inst} or {latch inst}, or {} at the chain's end
proc scan_next {net depth} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            return [list flop $inst]
        }
        if {$pin eq "D" && [string match "scan_lockup_*" [reorder_name $inst]]} {
            return [list latch $inst]
        }
    }
    if {$depth >= 16} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]} {
            set found [scan_next [repeater_output $inst] [expr {$depth + 1}]]
            if {[llength $found]} {
                return $found
            }
        }
    }
    return {}
}

# Each chain as the database links it, from scan_in: its flops, and for each flop whether it follows
# straight on the flop before it (not on the port or the lockup latch)
proc chain_flops {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set follows {}
    set after_flop 0
    for {set step 0} {$step < 100000} {incr step} {
        set found [scan_next $net 0]
        if {![llength $found]} {
            return [list $flops $follows]
        }
        lassign $found kind inst
        if {$kind eq "flop"} {
            lappend flops $inst
            lappend follows $after_flop
            set after_flop 1
        } else {
            set after_flop 0
        }
        set net [[$inst findITerm Q] getNet]
    }
    error "scan chain $chain does not end"
}

set moved 0
set released {}
set same_leaf_before 0
set same_leaf_after 0
set orders {}
for {set chain 0} {$chain < 16} {incr chain} {
    lassign [chain_flops $block $chain] flops direct
    set count [llength $flops]
    if {$count != [dict get $listed $chain]} {
        error "scan chain $chain links $count flops, and $chain_file lists [dict get $listed $chain]"
    }
    set feeds [lmap inst $flops { [$inst findITerm SCD] getNet }]

    # Flops that may move: on clk, not a synchronizer's first stage, not the chain's first or last
    set positions {}
    set groups [dict create]
    for {set index 1} {$index < $count - 1} {incr index} {
        set inst [lindex $flops $index]
        set name [reorder_name $inst]
        if {![dict exists $clock_of $name]} {
            error "[reorder_name $inst] of chain $chain is not in $chain_file"
        }
        if {[dict get $clock_of $name] ne "clk" || [regexp {(^|[./])stage1(\[|\$|_reg|$)} $name]} {
            continue
        }
        lappend positions $index
        dict lappend groups [reorder_name [[$inst findITerm CLK] getNet]] $inst
    }
    if {[llength $positions] < 2} {
        lappend orders $flops
        continue
    }

    # Leaves in a walk from the first movable position, and each leaf's flops in a walk of their own
    set leaves {}
    dict for {leaf members} $groups {
        set xs [lmap inst $members { lindex [reorder_centre $inst] 0 }]
        set ys [lmap inst $members { lindex [reorder_centre $inst] 1 }]
        lappend leaves [list $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    set here [reorder_centre [lindex $flops [expr {[lindex $positions 0] - 1}]]]
    lassign [reorder_walk $leaves $here] leaf_order here
    set here [reorder_centre [lindex $flops [expr {[lindex $positions 0] - 1}]]]
    set walked {}
    foreach leaf $leaf_order {
        set items [lmap inst [dict get $groups $leaf] { concat [list $inst] [reorder_centre $inst] }]
        lassign [reorder_walk $items $here] members here
        set walked [concat $walked $members]
    }

    set order $flops
    foreach index $positions inst $walked {
        lset order $index $inst
    }

    # Relink: a position fed by the flop before it takes the new flop before it
    for {set index 0} {$index < $count} {incr index} {
        set inst [lindex $order $index]
        if {[lindex $direct $index]} {
            set feed [[[lindex $order [expr {$index - 1}]] findITerm Q] getNet]
        } else {
            set feed [lindex $feeds $index]
        }
        set iterm [$inst findITerm SCD]
        if {[$iterm getNet] ne $feed} {
            lappend released [$iterm getNet]
            $iterm disconnect
            $iterm connect $feed
            incr moved
        }
        if {$index > 0 && [lindex $direct $index]} {
            set leaf [[[lindex $order $index] findITerm CLK] getNet]
            incr same_leaf_after [expr {$leaf eq [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]}]
            set leaf [[[lindex $flops $index] findITerm CLK] getNet]
            incr same_leaf_before [expr {$leaf eq [[[lindex $flops [expr {$index - 1}]] findITerm CLK] getNet]}]
        }
    }
    lappend orders $order
}

# Buffers and inverters that fed a relinked scan input and now drive nothing
set removed 0
while {[llength $released]} {
    set next {}
    foreach net [lsort -unique $released] {
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
            continue
        }
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            lappend next $input
        }
    }
    set released $next
}

# The chain listing in the new order
set listing [open $chain_file w]
puts $listing "# chain position instance clock"
set chain 0
foreach order $orders {
    set position 0
    foreach inst $order {
        set name [reorder_name $inst]
        puts $listing "$chain $position $name [dict get $clock_of $name]"
        incr position
    }
    incr chain
}
close $listing
utl::info FLW 911 "Scan chains reordered by clock leaf: $moved scan inputs relinked, $removed repeaters left\
 without loads removed, shifts within one leaf $same_leaf_before before and $same_leaf_after after."
