# Block pins by interface
# North: column k's 33 inputs and its credit together, columns in order from west to east above their quad, and
# the tag broadcast at the west end. West: trigger commands at the north end, then APB, its clock and reset, the
# core reset and the test controls. South: the readout stream around clk at the centre, and four scan inputs and
# outputs under each quad.
source $::env(RDO_FLOW)/plan.tcl
::plan::compute

set vertical $::env(RDO_PIN_VERTICAL)
set horizontal $::env(RDO_PIN_HORIZONTAL)
set pitch $::env(RDO_PIN_PITCH)
set die_ux $::plan::die_ux
set die_uy $::plan::die_uy

# Places a row of ports along the north or south edge from x, at the pin pitch
proc ::plan::pin_row {names x y layer} {
    set pitch $::env(RDO_PIN_PITCH)
    set x [expr {round($x / 0.48) * 0.48}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# North edge, column groups centred over each quarter of their quad
for {set k 0} {$k < 16} {incr k} {
    set q [expr {$k / 4}]
    set quarter [expr {($::plan::quad_ux($q) - $::plan::quad_lx($q)) / 4.0}]
    set centre [expr {$::plan::quad_lx($q) + ($k % 4 + 0.5) * $quarter}]
    set names [list "col_valid\[$k\]" "col_eoe\[$k\]"]
    for {set bit 0} {$bit < 6} {incr bit} {
        lappend names "col_tag\[[expr {6 * $k + $bit}]\]"
    }
    for {set bit 0} {$bit < 24} {incr bit} {
        lappend names "col_hit\[[expr {24 * $k + $bit}]\]"
    }
    lappend names "col_credit\[$k\]"
    set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
    ::plan::pin_row $names $start $die_uy $vertical
}

set names [list tag_valid]
for {set bit 0} {$bit < 6} {incr bit} {
    lappend names "tag_id\[$bit\]"
}
::plan::pin_row $names [expr {$::plan::core_lx + 40.0}] $die_uy $vertical

# West edge, from the north end down
set names [list trg_l1 trg_l2_valid trg_l2_type\[0\] trg_l2_type\[1\]]
foreach {bus width} {trg_l2_tag 6 trg_l2_mask 16 trg_l2_row_lo 8 trg_l2_row_hi 8} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
}
lappend names trg_refused
lappend names apb_psel apb_penable apb_pwrite
foreach {bus width} {apb_paddr 12 apb_pwdata 32 apb_prdata 32} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
}
lappend names apb_pready apb_pslverr pclk presetn rst_n test_mode scan_en
set west_pitch 4.2
set y [expr {round(($::plan::core_uy - 30.0) / 0.42) * 0.42}]
foreach name $names {
    place_pin -pin_name $name -layer $horizontal -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $west_pitch}]
}

# South edge, readout stream centred on clk
set names [list ro_ready ro_valid]
for {set bit 0} {$bit < 16} {incr bit} {
    lappend names "ro_data\[$bit\]"
}
lappend names clk
for {set bit 16} {$bit < 32} {incr bit} {
    lappend names "ro_data\[$bit\]"
}
set start [expr {$die_ux / 2.0 - 18 * $pitch}]
::plan::pin_row $names $start 0 $vertical

# South edge, scan chains 4q to 4q+3 under quad q
for {set q 0} {$q < 4} {incr q} {
    set names {}
    for {set chain [expr {4 * $q}]} {$chain < 4 * $q + 4} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set centre [expr {($::plan::quad_lx($q) + $::plan::quad_ux($q)) / 2.0}]
    ::plan::pin_row $names [expr {$centre - 3.5 * $pitch}] 0 $vertical
}
