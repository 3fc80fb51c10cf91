# Port timing figures and pin shapes of the routed block, to set beside its timing model
#
# Runs with VIEWS_ODB, VIEWS_LIBS, VIEWS_SPEF, VIEWS_SDC and VIEWS_OUT (a file name stem).
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

source [file join [file dirname [info script]] views_figures.tcl]
set count [write_port_figures $::env(VIEWS_OUT).figures]

set shapes [open $::env(VIEWS_OUT).pins w]
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $shapes "[$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $shapes
puts "block: $count port figures in $::env(VIEWS_OUT).figures"
