# A mode's written constraints read on the block's netlist, with no warning or error
#
# openroad -exit scripts/views_sdc_check.tcl with TECH_LEF, SC_LEF, ADDITIONAL_LEFS, SLOW_LIB_FILES, VIEWS_NETLIST
# and VIEWS_SDC.
foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES VIEWS_NETLIST VIEWS_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "SDC READ FAIL: $name is not set"
        exit 1
    }
    foreach path $::env($name) {
        if {![file exists $path]} {
            puts "SDC READ FAIL: no file $path ($name)"
            exit 1
        }
    }
}
set sdc $::env(VIEWS_SDC)

if {[catch {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    foreach library $::env(SLOW_LIB_FILES) {
        read_liberty $library
    }
    read_verilog $::env(VIEWS_NETLIST)
    link_design rdo_top
} message]} {
    puts "SDC READ FAIL: $sdc: the netlist did not load: $message"
    exit 1
}

# with_output_to_variable keeps the messages and swallows errors, so an error is noted on its own
proc read_noting_errors {file} {
    if {[catch {read_sdc $file} message]} {
        set ::read_error $message
    }
}
set read_error ""
with_output_to_variable text [list read_noting_errors $sdc]
if {$read_error ne ""} {
    puts "SDC READ FAIL: $sdc: $read_error"
    exit 1
}
set faults [lsearch -all -inline -regexp [split $text \n] {(?i)warning|error}]
foreach line $faults {
    puts "SDC READ FAIL: $sdc: $line"
}
if {[llength $faults]} {
    exit 1
}
if {![llength [all_clocks]]} {
    puts "SDC READ FAIL: $sdc: no clock"
    exit 1
}
puts "clocks: [lmap clock [all_clocks] { get_full_name $clock }]"
check_setup -verbose
puts "SDC READ PASS: $sdc"
