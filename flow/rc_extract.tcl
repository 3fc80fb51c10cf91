# Parasitics of a routed DEF at every corner, extracted in OpenROAD as sign-off extracts
#
# openroad -exit flow/rc_extract.tcl with RC_DEF, RC_SPEF (the path without its ending: each corner gets
# RC_SPEF_CORNER.spef), TECH_LEF, SC_LEF, ADDITIONAL_LEFS, RDO_RCX_RULES, RDO_CUT_RESISTANCE and RDO_CAP_SCALE.
foreach lef [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RC_DEF)

# Cut resistances
# Set on the technology as sign-off sets them, so that a LEF or an earlier set_layer_rc -via cannot change them.
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(RDO_CUT_RESISTANCE) {
    [$tech findLayer $layer] setResistance $ohms
}

# One extraction at nominal RC
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RDO_RCX_RULES)
set nominal $::env(RC_SPEF).nominal.spef
write_spef $nominal

# Corners
# Each corner's file is the nominal one with its capacitance unit scaled, as sign-off writes its corners.
# Resistance stays nominal.
foreach {corner scale} $::env(RDO_CAP_SCALE) {
    set input [open $nominal]
    set output [open $::env(RC_SPEF)_$corner.spef w]
    fconfigure $input -translation binary
    fconfigure $output -translation binary
    set found 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $output "*C_UNIT [format %g [expr {$value * $scale}]] $unit"
            set found 1
            break
        }
        puts $output $line
    }
    fcopy $input $output
    close $input
    close $output
    if {!$found} {
        error "no *C_UNIT line in $nominal"
    }
}
file delete $nominal
