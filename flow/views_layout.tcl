# Abstract and netlists of the routed block
read_db $::env(VIEWS_ODB)
set out $::env(VIEWS_DIR)

# Abstract
# Every layer that the block uses is blocked over the whole die, so the top reaches the pins only at the edge
write_abstract_lef -bloat_occupied_layers $out/rdo_top.lef

# Netlists
# Fill, decap and antenna cells are left out of the logical netlist, as in the flow's final netlist. The supply
# netlist keeps every cell, for LVS.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/rdo_top.v
write_verilog -include_pwr_gnd $out/rdo_top_pg.v
