# Power grid
# Metal1 rails on the rows, vertical TopMetal1 and horizontal TopMetal2 straps over the whole core, and over each
# SRAM horizontal Metal5 straps that cross its vertical Metal4 supply pins and reach TopMetal1. Metal5 carries no
# supply elsewhere, so it stays free for signals. Along the south edge a wide TopMetal2 bus of each net lies below
# the regular TopMetal2 straps. The supply taps there feed only the buses, and TopMetal1 bridges below the core
# edge join the pieces of the lower bus (flow/supply_pins.tcl).

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(RDO_STRAP_WIDTH) -pitch $::env(RDO_STRAP_PITCH) \
    -offset $::env(RDO_STRAP_OFFSET)
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 100.0 -offset $::env(RDO_TOP_OFFSET)
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(RDO_BUS_WIDTH) -spacing 5.0 -pitch 100.0 \
    -offset $::env(RDO_BUS_OFFSET) -number_of_straps 1 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# A pitch of 16 um puts VDD straps over both the periphery supply (VDD!) and the array supply (VDDARRAY!) of
# both macros, which part at 47 um on the two-port and at 39 um on the single-port store.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} \
    -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
