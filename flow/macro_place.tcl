# SRAM placement
# Each quad holds the stores of its four banks and its tag store in one column flush with its east side. Bank
# stores alternate R0 and MX, so that stores 0 and 1, and 2 and 3, face each other's pins across their channel;
# the tag store is R0 with its pins towards the south band. Macros are found by master and instance name.
# A column moves west as far as the supply straps need (flow/plan.tcl).
source $::env(RDO_FLOW)/plan.tcl
::plan::compute

set block [ord::get_db_block]
set banks_per_quad 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq $::plan::sram_2p && [regexp {^g_bank\[(\d+)\]\.u_bank\.u_store\.u_macro$} $name -> bank]} {
        lappend banks $bank $inst
    } elseif {$master eq $::plan::sram_1p && [regexp {^g_quad\[(\d+)\]\.u_tag_store\.u_store\.u_macro$} $name -> quad]} {
        lappend tags $quad $inst
    } elseif {[$inst isBlock]} {
        utl::error FLW 902 "Macro $name of $master has no place in the floorplan."
    }
}

# Bank stores, NUM_BANKS / 4 to a quad from the north
set per_quad [expr {[llength $banks] / 8}]
foreach {bank inst} $banks {
    set q [expr {$bank / $per_quad}]
    set slot [expr {$bank % $per_quad}]
    set x [expr {$::plan::column_ux($q) - [::plan::get bank_width]}]
    set y [lindex [::plan::get bank_y] $slot]
    set orient [lindex [::plan::get bank_orient] $slot]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr placed
}

# Tag stores
foreach {quad inst} $tags {
    set x [expr {$::plan::column_ux($quad) - [::plan::get tag_width]}]
    place_macro -macro_name [$inst getName] -location [list $x [::plan::get tag_y]] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr placed
}

utl::info FLW 903 "Placed $placed SRAMs, $per_quad bank stores and one tag store in each quad."
