# Tie cells shared by nearby constant pins, then setup repair at placement, ahead of detailed placement
source $::env(RDO_FLOW)/tie_groups.tcl

# Hold waits for the clock tree. The margin keeps in hand what global routing takes from the estimate.
estimate_parasitics -placement

# Input port buffers
# Repair of the design has just sized each port's buffer for its wire. The buffers are held from here on, and so
# are the short nets from their ports: hold repair otherwise turns a port buffer into a delay cell, which then
# drives the whole wire to the register, or puts a delay cell between port and buffer. It then puts its delay
# at the register instead. The scan inputs' buffers stand by their chains, far from the pins, and their long
# nets stay open to repair and antenna diodes.
set block [ord::get_db_block]
set held 0
set held_nets 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
        continue
    }
    set buffer [lindex $loads 0]
    $buffer setDoNotTouch 1
    incr held
    set pin [$port getBBox]
    set box [$buffer getBBox]
    set distance [expr {abs([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2 + \
        abs([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2}]
    if {$distance < 20 * [$block getDbUnitsPerMicron]} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
utl::info FLW 908 "Held $held input port buffers, and the nets of the $held_nets that stand by their ports."

repair_timing -setup -setup_margin $::env(RDO_SETUP_MARGIN) -repair_tns 100 -verbose
