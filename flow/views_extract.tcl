# Parasitics of the routed block at one corner
# OpenROAD reads the DEF and extracts as sign-off does. The layout tool's own extraction, with the same rules,
# read internal paths up to 0.09 ns slower than sign-off's parasitics on the same layout.
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
foreach lef [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)

# Extraction
# The kit's OpenRCX rules, at nominal RC, as sign-off extracts. The flow platform's own rules gave a third of
# the resistance on long wires (609 against 1,738 ohm on a clock trunk). The corner's capacitance is set by
# the SPEF's unit, scaled as in sign-off's extraction (VIEWS_CAP_SCALE), and resistance stays nominal.
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
set spef $out/spef/$corner.spef
write_spef $spef.nominal
set nominal [open $spef.nominal]
set scaled [open $spef w]
fconfigure $nominal -translation binary
fconfigure $scaled -translation binary
set found 0
while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $scaled "*C_UNIT [format %g [expr {$value * $::env(VIEWS_CAP_SCALE)}]] $unit"
        set found 1
        break
    }
    puts $scaled $line
}
fcopy $nominal $scaled
close $nominal
close $scaled
file delete $spef.nominal
if {!$found} {
    error "no *C_UNIT line in the SPEF header"
}
