# Setup repair at placement, ahead of detailed placement
# Hold waits for the clock tree. The margin keeps in hand what global routing takes from the estimate.
estimate_parasitics -placement

# Input port buffers
# Repair of the design has just sized each port's buffer for its wire. They are held from here on: hold repair
# otherwise turns a port buffer into a delay cell, which then drives the whole wire to the register. A held
# driver makes it put its delay at the register instead.
set port_buffers {}
foreach port [[ord::get_db_block] getBTerms] {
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
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
        lappend port_buffers [[lindex $loads 0] getName]
    }
}
set_dont_touch [get_cells $port_buffers]
utl::info FLW 908 "Held [llength $port_buffers] input port buffers."

repair_timing -setup -setup_margin $::env(RDO_SETUP_MARGIN) -repair_tns 100 -verbose
