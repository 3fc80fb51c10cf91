# Tie cells shared by groups of nearby constant pins

# Loads as {x y iterm}, split along the longer side of their box until each group fits
proc tie_split {points max_loads span} {
    set count [llength $points]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $max_loads && $width + $height <= $span} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    if {$count > $max_loads} {
        set groups [expr {($count + $max_loads - 1) / $max_loads}]
        set first [expr {$max_loads * ($groups / 2)}]
    } else {
        set first [expr {$count / 2}]
    }
    return [concat [tie_split [lrange $sorted 0 [expr {$first - 1}]] $max_loads $span] \
        [tie_split [lrange $sorted $first end] $max_loads $span]]
}


proc tie_regroup {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set tie_max_loads 8
    set tie_span(cell) [expr {int($::env(RDO_TIE_SPAN) * $units)}]
    set tie_span(macro) [expr {int($::env(RDO_TIE_MACRO_SPAN) * $units)}]

    set tie_before 0
    set tie_after 0
    set tie_pins 0
    foreach master_name {sg13g2_tiehi sg13g2_tielo} {
        set master [[ord::get_db] findMaster $master_name]
        set output [lindex [lmap mterm [$master getMTerms] {
            expr {[$mterm getIoType] eq "OUTPUT" ? $mterm : [continue]}
        }] 0]

        # Ties that may be regrouped, and their loads by kind
        set pool {}
        set loads(cell) {}
        set loads(macro) {}
        foreach inst [$block getInsts] {
            if {[$inst getMaster] ne $master || [$inst isDoNotTouch]} {
                continue
            }
            set net [[$inst findITerm [$output getName]] getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[$net isDoNotTouch] || [llength [$net getBTerms]]} {
                continue
            }
            set held 0
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst && [[$iterm getInst] isDoNotTouch]} {
                    set held 1
                }
            }
            if {$held} {
                continue
            }
            lappend pool $inst
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $inst} {
                    continue
                }
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    set box [[$iterm getInst] getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "cell"}]
                lappend loads($kind) [list $x $y $iterm]
            }
        }
        incr tie_before [llength $pool]

        # One tie for each group, the one of the pool nearest its centre
        set groups {}
        foreach kind {cell macro} {
            if {[llength $loads($kind)]} {
                lappend groups {*}[tie_split $loads($kind) $tie_max_loads $tie_span($kind)]
            }
        }
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach point $group {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
            }
            set center_x [expr {$sum_x / [llength $group]}]
            set center_y [expr {$sum_y / [llength $group]}]
            set best -1
            set best_distance 0
            set index 0
            foreach inst $pool {
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
                if {$best < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            if {$best < 0} {
                error "tie groups: more groups than $master_name cells"
            }
            set tie [lindex $pool $best]
            set pool [lreplace $pool $best $best]
            $tie setLocation $center_x $center_y
            $tie setPlacementStatus PLACED
            $tie setDoNotTouch 1
            set net [[$tie findITerm [$output getName]] getNet]
            foreach point $group {
                set iterm [lindex $point 2]
                if {[$iterm getNet] ne $net} {
                    $iterm disconnect
                    $iterm connect $net
                }
                incr tie_pins
            }
            incr tie_after
        }

        # Ties that serve no group any more
        foreach inst $pool {
            set net [[$inst findITerm [$output getName]] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst} {
                    error "tie groups: [$inst getName] still drives [[$iterm getInst] getName]"
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    utl::info FLW 911 "Tie groups: $tie_pins constant pins on $tie_after tie cells, $tie_before before."
}

tie_regroup
