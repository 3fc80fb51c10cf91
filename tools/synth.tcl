# Synthesis of rdo_top for the layout flow
# Run from the project root: gatesyn tools/synth.tcl, with the variables that tools/tools.mk exports.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# Libraries, the standard cells first since they set the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# Wire estimate from the technology
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# Cells left to later steps
# Scan flip-flops come in by a swap after the floorplan, and delay cells only from hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_dllr* sg13g2_dlhr*}

# Design
read_rtl -top rdo_top -parameter NUM_BANKS=$::env(NUM_BANKS) {*}$::env(SYNTH_RTL)

# Registers
# Every register of the RTL stays under its name, also constant or duplicate ones, so that the sign-off
# comparison of the netlist with the RTL can pair them, and no register stores its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {rst_n presetn}

# Units stay modules, so that every cell of the flat netlist carries the name of its unit
set_keep_hierarchy {rdo_col_port rdo_bank rdo_obuf rdo_tag_store rdo_merge rdo_framer rdo_trigger rdo_drain
    rdo_apb rdo_regs rdo_bist rdo_reset_sync}

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates stay as instantiated, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# Reset bypass muxes stay kit muxes, so the raw reset is cut off from the registers in functional mode
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1" *]

synthesize

# Results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat -paths $out/rdo_top.v

# Cells and area by first-level instance, for the floorplan and the plan's estimates
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    if {![regexp {^((g_\w+\[\d+\]\.)?u_\w+)[./]} $name -> unit]} {
        set unit top
    }
    if {[get_property $cell is_hierarchical] || [get_property $cell is_macro]} {
        continue
    }
    if {![info exists count($unit)]} {
        set count($unit) 0
        set area($unit) 0.0
        set registers($unit) 0
    }
    incr count($unit)
    set area($unit) [expr {$area($unit) + [get_property $cell area]}]
    if {[string match sg13g2_df* [get_property $cell ref_name]]} {
        incr registers($unit)
    }
}
set table [open $out/units.tsv w]
foreach unit [lsort -dictionary [array names count]] {
    puts $table [format "%s\t%d\t%.1f\t%d" $unit $count($unit) $area($unit) $registers($unit)]
}
close $table
