# Picture of a DEF: cells, SRAMs, regions, blockages and pins, with the signal wiring if RDO_WIRES is 1
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(RDO_DEF)

set options {}
foreach {control value} {
    "Layers/*" false "Nets/*" false "Instances/*" true "Blockages/*" true "Misc/Regions" true
    "Layers/TopMetal2" true "Shape Types/Pins" true "Shape Types/Routing/*" false
} {
    lappend options -display_option [list $control $value]
}
if {[info exists ::env(RDO_WIRES)] && $::env(RDO_WIRES)} {
    foreach {control value} {
        "Layers/*" true "Nets/*" true "Nets/Power" false "Nets/Ground" false "Shape Types/Routing/*" true
    } {
        lappend options -display_option [list $control $value]
    }
}
save_image -width [expr {[info exists ::env(RDO_WIDTH)] ? $::env(RDO_WIDTH) : 2000}] {*}$options $::env(RDO_PNG)
