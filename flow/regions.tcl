# Placement regions and keep-outs
# Regions are fences: their cells stay inside, and no other cell enters. Each bank's logic stays in its half of
# the channel by its store's pins together with the strip beside its store. Tag store control, merge and output
# buffers of a quad stay in the upper part of its south band, and the trigger, drain, APB, registers and BIST in
# the control column. The pin registers of each column port stay in the north band under the column's pins. The
# middle of each channel, the rest of the north bands, the foot of the south bands and a strip along the control
# column stay open for the rest of the column ports, the root merge and framer by the readout pins, port buffers,
# the clock tree and repair. The gaps between stacked stores and the strip beside each tag store are blocked, the
# latter to keep its tracks for the quad's vertical wiring.
source $::env(RDO_FLOW)/plan.tcl
::plan::compute

set block [ord::get_db_block]
set core_lx $::plan::core_lx
set core_ly $::plan::core_ly
set core_uy $::plan::core_uy
set bank_width [::plan::get bank_width]
set bank_height [::plan::get bank_height]
set tag_width [::plan::get tag_width]
set tag_height [::plan::get tag_height]
set tag_y [::plan::get tag_y]
set per_quad [expr {$::env(NUM_BANKS) / 4}]

# Makes a region of boxes {x0 y0 x1 y1} in um, with a group of the same name
proc ::plan::region {name boxes} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box { dbu $value }] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    return [odb::dbGroup_create $region $name]
}

proc ::plan::blockage {box} {
    lassign [lmap value $box { dbu $value }] x0 y0 x1 y1
    odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1
}

set control_ux [expr {[::plan::get control_ux] - $::env(RDO_OPEN_CONTROL)}]
set groups(control,0) [::plan::region control [list [list $core_lx $core_ly $control_ux $core_uy]]]
set south_ly [::plan::row_floor [expr {$core_ly + $::env(RDO_OPEN_SOUTH)}]]

for {set q 0} {$q < 4} {incr q} {
    set lx $::plan::quad_lx($q)
    set ux $::plan::quad_ux($q)
    set column_ux $::plan::column_ux($q)
    set strip_ux [expr {$column_ux - $bank_width}]
    set tag_lx [expr {$column_ux - $tag_width}]
    set groups(south,$q) [::plan::region south_$q [list [list $lx $south_ly $ux $tag_y]]]

    # Banks in pairs around a channel: the upper bank takes the north part, the lower one the south part
    for {set pair 0} {$pair < $per_quad / 2} {incr pair} {
        set upper_y [lindex [::plan::get bank_y] [expr {2 * $pair}]]
        set lower_y [lindex [::plan::get bank_y] [expr {2 * $pair + 1}]]
        set open [expr {$::env(RDO_OPEN_CHANNEL) * ($upper_y - $lower_y - $bank_height) / 2.0}]
        set upper_ly [::plan::row_floor [expr {($upper_y + $lower_y + $bank_height) / 2.0 + $open}]]
        set lower_uy [::plan::row_floor [expr {($upper_y + $lower_y + $bank_height) / 2.0 - $open}]]
        set upper [expr {$q * $per_quad + 2 * $pair}]
        set lower [expr {$upper + 1}]
        set groups(bank,$upper) [::plan::region bank_$upper [list \
            [list $lx $upper_y $strip_ux [expr {$upper_y + $bank_height}]] \
            [list $lx $upper_ly $ux $upper_y]]]
        set groups(bank,$lower) [::plan::region bank_$lower [list \
            [list $lx [expr {$lower_y + $bank_height}] $ux $lower_uy] \
            [list $lx $lower_y $strip_ux [expr {$lower_y + $bank_height}]]]]
    }

    # Gaps behind stacked stores, and the strip beside the tag store
    set bank_y [::plan::get bank_y]
    for {set slot 1} {$slot + 1 < $per_quad} {incr slot 2} {
        set top [lindex $bank_y $slot]
        set bottom [expr {[lindex $bank_y [expr {$slot + 1}]] + $bank_height}]
        ::plan::blockage [list $strip_ux $bottom $ux $top]
    }
    set last_y [lindex $bank_y [expr {$per_quad - 1}]]
    ::plan::blockage [list $strip_ux [expr {$tag_y + $tag_height}] $ux $last_y]
    ::plan::blockage [list $lx $tag_y $tag_lx [expr {$tag_y + $tag_height}]]

    # East of a column that stands off its quad's edge for the supply straps
    if {$column_ux < $ux} {
        ::plan::blockage [list $column_ux $tag_y $ux [expr {[lindex $bank_y 0] + $bank_height}]]
    }
}

# The SRAM placer adds a soft blockage over the north band of the eastern quad, between its top store and the
# core's corner, besides the halos. That band holds the pin registers of columns 13 to 15, so the blockage is
# taken out and only the halos stay.
foreach blockage [$block getBlockages] {
    set inst [$blockage getInstance]
    if {![$blockage isSoft] || $inst eq "NULL"} {
        continue
    }
    set box [$blockage getBBox]
    set macro [$inst getBBox]
    if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax] || [$box yMax] <= [$macro yMin] || \
            [$box yMin] >= [$macro yMax]} {
        utl::info FLW 909 [format "Soft blockage %.1f %.1f %.1f %.1f beside [$inst getName] taken out." \
            [::plan::um [$box xMin]] [::plan::um [$box yMin]] [::plan::um [$box xMax]] [::plan::um [$box yMax]]]
        odb::dbBlockage_destroy $blockage
    }
}

# Pin registers of each column port, in the north band under the column's pins
# The box spans the column's pin group and RDO_PORT_MARGIN on each side, and is deep enough for the 33 pin
# registers at the region density. Without it global placement drew the pin registers of the eastern columns
# 300 to 700 um from their pins, towards their banks.
set register_area [expr {33 * [::tcl::mathop::* {*}[::plan::master_size sg13g2_sdfrbpq_1]]}]
for {set column 0} {$column < $::env(NUM_BANKS)} {incr column} {
    set xs {}
    foreach name [list "col_valid\[$column\]" "col_credit\[$column\]"] {
        set box [[$block findBTerm $name] getBBox]
        lappend xs [::plan::um [$box xMin]] [::plan::um [$box xMax]]
    }
    set port_lx [::plan::site_round [expr {[tcl::mathfunc::min {*}$xs] - $::env(RDO_PORT_MARGIN)}]]
    set port_ux [::plan::site_round [expr {[tcl::mathfunc::max {*}$xs] + $::env(RDO_PORT_MARGIN)}]]
    set depth [expr {$register_area / ($port_ux - $port_lx) / $::env(RDO_REGION_DENSITY)}]
    set port_ly [::plan::row_floor [expr {$core_uy - $depth}]]
    set groups(port,$column) [::plan::region port_$column [list [list $port_lx $port_ly $port_ux $core_uy]]]
}

# Cells into their groups
set members 0
set area [dict create]
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        continue
    }
    set unit [::plan::unit_of [$inst getName]]
    if {[regexp {^g_col\[(\d+)\]\.u_col_port\.(port_|col_credit)} [string map {\\ {}} [$inst getName]] -> column]} {
        set unit [list port $column]
    }
    if {$unit eq ""} {
        continue
    }
    $groups([join $unit ,]) addInst $inst
    set master [$inst getMaster]
    dict incr area [join $unit ,] [expr {[$master getWidth] * [$master getHeight]}]
    incr members
}
utl::info FLW 904 "Regions: $members cells in [array size groups] groups, control column [format %.1f [expr {[::plan::get control_ux] - $core_lx}]] um wide."

# Density of each region at the floorplan
foreach key [lsort -dictionary [dict keys $area]] {
    set region [[$groups($key) getRegion] getBoundaries]
    set room 0
    foreach box $region {
        set room [expr {$room + double([$box getDX]) * [$box getDY]}]
    }
    puts [format "Region %-10s cells %9.0f um2, boxes %9.0f um2, density %.2f" $key \
        [expr {[dict get $area $key] / 1e6}] [expr {$room / 1e6}] [expr {[dict get $area $key] / $room}]]
}

# Plan as built
set report [open $::env(REPORTS_DIR)/floorplan_plan.txt w]
puts $report [format "core %.2f %.2f %.2f %.2f" $core_lx $core_ly $::plan::core_ux $core_uy]
puts $report [format "control_column %.2f" [expr {[::plan::get control_ux] - $core_lx}]]
for {set q 0} {$q < 4} {incr q} {
    puts $report [format "quad %d x %.2f %.2f width %.2f bank_strip %.2f tag_strip %.2f" $q \
        $::plan::quad_lx($q) $::plan::quad_ux($q) [expr {$::plan::quad_ux($q) - $::plan::quad_lx($q)}] \
        [expr {$::plan::quad_ux($q) - $::plan::quad_lx($q) - $bank_width}] \
        [expr {$::plan::quad_ux($q) - $::plan::quad_lx($q) - $tag_width}]]
}
set bank_y [::plan::get bank_y]
puts $report [format "north_band %.2f" [expr {$core_uy - [lindex $bank_y 0] - $bank_height}]]
puts $report [format "bank_y %s" [lmap y $bank_y { format %.2f $y }]]
if {$per_quad == 4} {
    puts $report [format "channel_a %.2f" [expr {[lindex $bank_y 0] - [lindex $bank_y 1] - $bank_height}]]
    puts $report [format "bank_gap %.2f" [expr {[lindex $bank_y 1] - [lindex $bank_y 2] - $bank_height}]]
    puts $report [format "channel_b %.2f" [expr {[lindex $bank_y 2] - [lindex $bank_y 3] - $bank_height}]]
}
puts $report [format "tag_y %.2f tag_gap %.2f" $tag_y [expr {[lindex $bank_y [expr {$per_quad - 1}]] - $tag_y - $tag_height}]]
puts $report [format "south_band %.2f open_foot %.2f" [expr {$tag_y - $core_ly}] [expr {$south_ly - $core_ly}]]
foreach key [lsort -dictionary [dict keys $area]] {
    set room 0
    foreach box [[$groups($key) getRegion] getBoundaries] {
        set room [expr {$room + double([$box getDX]) * [$box getDY]}]
    }
    puts $report [format "region %s cells_um2 %.0f room_um2 %.0f density %.3f" $key \
        [expr {[dict get $area $key] / 1e6}] [expr {$room / 1e6}] [expr {[dict get $area $key] / $room}]]
}
close $report
