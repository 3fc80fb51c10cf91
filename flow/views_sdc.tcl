# One mode's constraints as applied to the routed block
# The port delays count from the register whose clock arrival is nearest the mean at the slow and the fast corner
# alike, so both corners are loaded with their extracted parasitics.
define_corners slow fast
foreach corner {slow fast} {
    if {![llength $::env([string toupper $corner]_LIB_FILES)]} {
        error "no Liberty files for the $corner corner"
    }
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(VIEWS_ODB)
foreach corner {slow fast} {
    read_spef -corner $corner [glob $::env(VIEWS_DIR)/spef/${corner}_*.spef]
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(VIEWS_DIR)/sdc/rdo_top_$::env(VIEWS_MODE).sdc
