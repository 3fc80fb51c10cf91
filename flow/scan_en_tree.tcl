# scan_en buffer tree, after the scan stitch and ahead of the repair of the design
#
# scan_en reaches every scan flip-flop and clock gate. Left to the repair of the design, its net became a
# string of slew buffers 30 levels deep with 4,586 buffers, against about 3,500 for a tree of fanout eight.
# The tree is built here level by level: the pins are walked in serpentine bands, every eight in a row get a
# buffer at their centre, and the buffers are grouped the same way in wider bands until eight or fewer are
# left on the port's net. Repair still sees these nets and mends any slew that a long upper net breaks.

set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no scan_en net to buffer"
}
set root [$port getNet]
set units [$block getDbUnitsPerMicron]

proc scan_en_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items {x y iterm} in serpentine order: bands of the given height, west to east in even bands, east to west
# in odd ones
proc scan_en_serpentine {items band} {
    set keyed {}
    foreach item $items {
        lassign $item x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $item]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

set items {}
foreach iterm [$root getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
        lappend items [list {*}[scan_en_centre [$iterm getInst]] $iterm]
    }
}
set sinks [llength $items]

# Band heights and buffers by level: about the side of a square holding eight items of the level below
set levels {
    {42 sg13g2_buf_1}
    {120 sg13g2_buf_2}
    {340 sg13g2_buf_4}
    {960 sg13g2_buf_8}
    {2700 sg13g2_buf_16}
}
set level 0
set added 0
while {[llength $items] > 8} {
    lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] band_um master_name
    set master [[ord::get_db] findMaster $master_name]
    set ordered [scan_en_serpentine $items [expr {int($band_um * $units)}]]
    set next {}
    for {set first 0} {$first < [llength $ordered]} {incr first 8} {
        set group [lrange $ordered $first [expr {$first + 7}]]
        set x 0
        set y 0
        foreach item $group {
            incr x [lindex $item 0]
            incr y [lindex $item 1]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set name scan_en_tree_${level}_[expr {$first / 8}]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $root
        lappend next [list {*}[scan_en_centre $buffer] [$buffer findITerm A]]
        incr added
    }
    set items $next
    incr level
}
utl::info FLW 912 "scan_en tree: $sinks pins under $added buffers in $level levels."
