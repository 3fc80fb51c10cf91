# Kit views: the SRAMs, and the slow and fast corners with both SRAMs in each
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_2P = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_1P = RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef $(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef
export ADDITIONAL_GDS = $(KIT)/sg13g2_sram/gds/$(SRAM_2P).gds $(KIT)/sg13g2_sram/gds/$(SRAM_1P).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM_2P)_slow_1p08V_125C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM_1P)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM_2P)_fast_1p32V_m55C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM_1P)_fast_1p32V_m55C.lib

# Extraction as sign-off's: the kit's OpenRCX rules, its cut resistances in ohm (its technology LEF), and each
# corner's capacitance over nominal, resistance nominal. The platform's config sets RCX_RULES after the
# design's, so the rules have a name of their own.
export RDO_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export RDO_CUT_RESISTANCE = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export RDO_CAP_SCALE = slow 1.12 fast 0.88
