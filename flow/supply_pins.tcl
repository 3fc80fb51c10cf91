# Supply taps
# The block's only supply pins are five VDD and five VSS taps on TopMetal2 at the south edge, each over the
# TopMetal1 strap of its net nearest to its place. A tap feeds the grid through its net's south bus alone, on
# TopMetal2, so that its strap takes its current from the bus like every other strap. The taps alternate VDD and
# VSS at even spacing, so that sign-off's drop analysis is fed where the chip will feed the block.
source $::env(RDO_FLOW)/plan.tcl
::plan::compute

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top [$tech findLayer TopMetal2]
set strap_layer [$tech findLayer TopMetal1]
set tap_height 12.0
set tap_extra 1.0

# Vertical TopMetal1 strap centres of a net, in um
proc ::plan::straps {net layer} {
    set centres {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer && [$box isVia] == 0 && [$box getDY] > [$box getDX]} {
                lappend centres [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box getDX]]]
            }
        }
    }
    return [lsort -unique $centres]
}

# South buses
# The lowest TopMetal2 strap of each net is its south bus (flow/pdn.tcl), found before the taps add shapes.
proc ::plan::bus {net layer} {
    set lowest ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer && [$box isVia] == 0 && [$box getDX] > [$box getDY]
                && ($lowest eq "" || [$box yMin] < [$lowest yMin])} {
                set lowest $box
            }
        }
    }
    return $lowest
}

set buses {}
foreach name {VDD VSS} {
    lappend buses [list [$block findNet $name] [::plan::bus [$block findNet $name] $top]]
}
set buses [lsort -command {apply {{a b} {expr {[[lindex $a 1] yMin] - [[lindex $b 1] yMin]}}}} $buses]
lassign [lindex $buses 0] lower_net lower_box
lassign [lindex $buses 1] upper_net upper_box

set taps 0
for {set index 0} {$index < 10} {incr index} {
    set name [expr {$index % 2 ? "VSS" : "VDD"}]
    set net [$block findNet $name]
    set want [expr {$::plan::die_ux * ($index + 0.5) / 10.0}]
    set best {}
    foreach strap [::plan::straps $net $strap_layer] {
        lassign $strap x width
        if {$best eq "" || abs($x - $want) < abs([lindex $best 0] - $want)} {
            set best $strap
        }
    }
    lassign $best x width
    set x0 [expr {$x - $width / 2.0 - $tap_extra}]
    set x1 [expr {$x + $width / 2.0 + $tap_extra}]

    # Tap shape in the net's special wiring, and its pin
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $top [::plan::dbu $x0] 0 [::plan::dbu $x1] [::plan::dbu $tap_height] STRIPE
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top [::plan::dbu $x0] 0 [::plan::dbu $x1] [::plan::dbu $tap_height]
    $pin setPlacementStatus FIRM
    lappend drawn [list $net $swire $x0 $x1]
    incr taps
}
utl::info FLW 905 "Supply taps: $taps on TopMetal2 at the south edge."

# Taps onto the south buses
# A tap of the lower bus's net reaches up into it on TopMetal2. A tap of the other net rises on TopMetal2 to its
# own bus through a gap cut into the lower bus. Fed through its TopMetal1 strap alone, a tap drove most of its
# current up that one strap, and the rails beside it carried it across to the next straps.
set gap 5.0
set lower_y0 [$lower_box yMin]
set lower_y1 [$lower_box yMax]
set lower_swire [$lower_box getSWire]
set pieces [list [list [$lower_box xMin] [$lower_box xMax]]]
set gaps {}
foreach tap $drawn {
    lassign $tap net swire x0 x1
    if {$net eq $lower_net} {
        odb::dbSBox_create $swire $top [::plan::dbu $x0] [::plan::dbu $tap_height] [::plan::dbu $x1] \
            [expr {($lower_y0 + $lower_y1) / 2}] STRIPE
        continue
    }
    odb::dbSBox_create $swire $top [::plan::dbu $x0] [::plan::dbu $tap_height] [::plan::dbu $x1] \
        [expr {([$upper_box yMin] + [$upper_box yMax]) / 2}] STRIPE
    set cut_x0 [::plan::dbu [expr {$x0 - $gap}]]
    set cut_x1 [::plan::dbu [expr {$x1 + $gap}]]
    lappend gaps [list $cut_x0 $cut_x1 [expr {($x0 + $x1) / 2.0}]]
    set kept {}
    foreach piece $pieces {
        lassign $piece piece_x0 piece_x1
        if {$cut_x1 <= $piece_x0 || $cut_x0 >= $piece_x1} {
            lappend kept $piece
            continue
        }
        if {$cut_x0 > $piece_x0} {
            lappend kept [list $piece_x0 $cut_x0]
        }
        if {$cut_x1 < $piece_x1} {
            lappend kept [list $cut_x1 $piece_x1]
        }
    }
    set pieces $kept
}
odb::dbSBox_destroy $lower_box
foreach piece $pieces {
    odb::dbSBox_create $lower_swire $top [lindex $piece 0] $lower_y0 [lindex $piece 1] $lower_y1 STRIPE
}
utl::info FLW 906 "South buses: [$lower_net getName] in [llength $pieces] pieces, [$upper_net getName] whole."

# Bridges of the lower bus
# Without them the piece of the lower bus east of the last gap had no tap, and the rails of the lowest rows fed
# that corner from the straps to the west. Under each gap a TopMetal1 leg on either side drops from the bus to
# a bar below the core edge, which passes under the upper net's tap and clears the bottom of its strap.
set via [$tech findVia TopVia2EWNS]
set leg_width 10.0
set bar_y0 1.0
set cut_pitch 1.96
set pad 0.95
set bridges 0
foreach gap_x $gaps {
    lassign $gap_x cut_x0 cut_x1 centre
    set bottom ""
    foreach swire [$upper_net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] == 0 && [$box getTechLayer] eq $strap_layer
                && [$box xMin] < [::plan::dbu $centre] && [$box xMax] > [::plan::dbu $centre]
                && ($bottom eq "" || [$box yMin] < $bottom)} {
                set bottom [$box yMin]
            }
        }
    }
    # TopMetal1 spacing is 1.64 um
    if {$bottom eq "" || $bottom - [::plan::dbu [expr {$bar_y0 + 4.0}]] < 0} {
        utl::error FLW 907 "No room for a bridge under the tap at x = $centre um."
    }
    set bar_y1 [expr {$bottom - [::plan::dbu 2.0]}]
    set leg_x0 [expr {$cut_x0 - [::plan::dbu $leg_width]}]
    set leg_x1 [expr {$cut_x1 + [::plan::dbu $leg_width]}]
    odb::dbSBox_create $lower_swire $strap_layer $leg_x0 [::plan::dbu $bar_y0] $leg_x1 $bar_y1 STRIPE
    odb::dbSBox_create $lower_swire $strap_layer $leg_x0 [::plan::dbu $bar_y0] $cut_x0 $lower_y1 STRIPE
    odb::dbSBox_create $lower_swire $strap_layer $cut_x1 [::plan::dbu $bar_y0] $leg_x1 $lower_y1 STRIPE
    set columns [expr {int(($leg_width - 2 * $pad) / $cut_pitch) + 1}]
    set rows [expr {int(([::plan::um [expr {$lower_y1 - $lower_y0}]] - 2 * $pad) / $cut_pitch) + 1}]
    set mid_y [::plan::um [expr {($lower_y0 + $lower_y1) / 2}]]
    foreach leg_centre [list [expr {[::plan::um $cut_x0] - $leg_width / 2.0}] [expr {[::plan::um $cut_x1] + $leg_width / 2.0}]] {
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set cx [expr {$leg_centre + ($column - ($columns - 1) / 2.0) * $cut_pitch}]
                set cy [expr {$mid_y + ($row - ($rows - 1) / 2.0) * $cut_pitch}]
                odb::dbSBox_create $lower_swire $via [::plan::dbu $cx] [::plan::dbu $cy] STRIPE
            }
        }
    }
    incr bridges
}
utl::info FLW 908 "Bridges of the [$lower_net getName] bus: $bridges, [expr {$columns * $rows}] TopVia2 cuts in each leg."
