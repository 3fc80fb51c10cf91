# Clock network queries and edits shared by the clock tree and ECO steps

proc cts_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc cts_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc cts_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc cts_is_gate {master} {
    return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

# A buffer or inverter of the tree: one signal input, one output
proc cts_is_repeater {master} {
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
    return [expr {$inputs == 1 && $outputs == 1 && [$master getType] eq "CORE" && ![cts_is_gate $master]}]
}

proc cts_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Walk a clock network from a net: returns {sinks repeater_nets gated_nets}
proc cts_walk {net} {
    set sinks {}
    set repeated [list $net]
    set gated {}
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue current behind_gate]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {([cts_is_gate $master] && [[$iterm getMTerm] getName] eq "CLK") || [cts_is_repeater $master]} {
                set next [[cts_output $inst] getNet]
                if {$next eq "NULL"} {
                    continue
                }
                set gate [expr {$behind_gate || [cts_is_gate $master]}]
                if {$gate} {
                    lappend gated $next
                } else {
                    lappend repeated $next
                }
                lappend queue $next $gate
            } elseif {![cts_is_gate $master]} {
                lappend sinks $iterm
            }
        }
    }
    return [list $sinks $repeated $gated]
}

proc cts_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move a point out of any macro, to the side of the macro that is nearest
proc cts_clear_of_macros {block x y} {
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x <= [$box xMin] - $margin || $x >= [$box xMax] + $margin || $y <= [$box yMin] - $margin || $y >= [$box yMax] + $margin} {
            continue
        }
        set moves [list \
            [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
            [list [expr {[$box xMax] + $margin - $x}] [expr {[$box xMax] + $margin}] $y] \
            [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
            [list [expr {[$box yMax] + $margin - $y}] $x [expr {[$box yMax] + $margin}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], $x))}]
    set y [expr {max([$core yMin], min([$core yMax], $y))}]
    return [list $x $y]
}

proc cts_buffer {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Mean arrival of the registers below a clock net
proc cts_register_mean {net_name} {
    lassign [cts_walk [[ord::get_db_block] findNet $net_name]] sinks repeated gated
    set total 0.0
    set count 0
    foreach iterm $sinks {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set total [expr {$total + [get_property [get_pins [cts_name [$iterm getInst]]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : 0.0}]
}

# Place of a trunk balance buffer: 40 um north of its trunk driver
#
# The five trunk drivers stand by the clock port. With the balance buffers beside them in the lowest rows,
# the VDD rail of those rows carried 0.48 of the LEF's current limit, against 0.42 allowed, so the buffers
# stand ten rows further north and draw from other rails.
proc cts_pad_location {driver} {
    lassign [$driver getLocation] x y
    return [list $x [expr {$y + 40 * [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
