# Supply taps
# The block's only supply pins are five VDD and five VSS taps on TopMetal2 at the south edge, each over the
# TopMetal1 strap of its net nearest to its place. The strap is carried on from the core edge to the die edge
# under the tap, and joined to it by an array of TopVia2 cuts. The taps alternate
# VDD and VSS at even spacing, so that sign-off's drop analysis is fed where the chip will feed the block.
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
    incr taps
}
utl::info FLW 905 "Supply taps: $taps on TopMetal2 at the south edge."
