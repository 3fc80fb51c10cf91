# Supply taps
# The block's only supply pins are five VDD and five VSS taps on TopMetal2 at the south edge, each over the
# TopMetal1 strap of its net nearest to its place. The strap is carried on from the core edge to the die edge
# under the tap, and joined to it by an array of TopVia2 cuts, and the tap joins its net's south bus on
# TopMetal2. The taps alternate VDD and VSS at even spacing, so that sign-off's drop analysis is fed where the
# chip will feed the block.
source $::env(RDO_FLOW)/plan.tcl
::plan::compute

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top [$tech findLayer TopMetal2]
set strap_layer [$tech findLayer TopMetal1]
set via [$tech findVia TopVia2EWNS]
set tap_height 12.0
set tap_extra 1.0
set cut_pitch 1.96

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
    odb::dbSBox_create $swire $strap_layer [::plan::dbu [expr {$x - $width / 2.0}]] 0 \
        [::plan::dbu [expr {$x + $width / 2.0}]] [::plan::dbu [expr {$::plan::core_ly + $tap_height}]] STRIPE
    set columns [expr {int(($width - 1.9) / $cut_pitch) + 1}]
    set rows [expr {int(($tap_height - 1.9) / $cut_pitch) + 1}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set cx [expr {$x + ($column - ($columns - 1) / 2.0) * $cut_pitch}]
            set cy [expr {0.95 + 0.05 + $row * $cut_pitch}]
            odb::dbSBox_create $swire $via [::plan::dbu $cx] [::plan::dbu $cy] STRIPE
        }
    }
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
