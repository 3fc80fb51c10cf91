# Timing model of the routed block at one corner, on the parasitics that flow/views_extract.tcl wrote
# One corner a session: with several loaded, the fast model took the slow corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)

if {![llength $::env(VIEWS_LIBS)]} {
    error "no Liberty files for corner $corner"
}
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(VIEWS_ODB)

# Constraints
# The ports' driving cells are left out, because write_timing_model counts the clock port's driving cell into
# every arc of the model.
set source [open $::env(VIEWS_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\M}]
close $source
set model_sdc $out/sdc/rdo_top_model.sdc
set sdc [open $model_sdc w]
puts $sdc [join $lines \n]
close $sdc

# Model
set spef $out/spef/$corner.spef
set ::clock_tree_built 1
read_spef $spef
read_sdc $model_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name rdo_top_$corner -cell_name rdo_top $out/lib/rdo_top_$corner.lib
