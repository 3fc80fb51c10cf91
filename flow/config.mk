# Umbrine-RDO layout settings for OpenROAD-flow-scripts

export PROJECT_DIR ?= $(CURDIR)
export RDO_BUILD ?= $(PROJECT_DIR)/build/rdo
export RDO_FLOW = $(PROJECT_DIR)/flow

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rdo_top
export DESIGN_NICKNAME = rdo
export WORK_HOME = $(RDO_BUILD)/orfs
export NUM_CORES ?= 8
export OR_SEED = 1

# Kit views, slow and fast corners with both SRAMs in each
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

# Synthesis
# The netlist comes from the project's own synthesis step, so the flow only reads it.
export SYNTH_NETLIST_FILES = $(RDO_BUILD)/synth/rdo_top.v
export SDC_FILE = $(PROJECT_DIR)/constraints/rdo_flow.sdc

# Floorplan
# Die and core come from the netlist's area at 62% utilization and 3:1, long side north.
export RDO_UTILIZATION = 0.62
export RDO_ASPECT = 3.0
export PRE_FLOORPLAN_TCL = $(RDO_FLOW)/die_size.tcl
export MAKE_TRACKS = $(RDO_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(RDO_FLOW)/fastroute.tcl
export FOOTPRINT_TCL = $(RDO_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(RDO_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RDO_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export POST_MACRO_PLACE_TCL = $(RDO_FLOW)/regions.tcl
export PDN_TCL = $(RDO_FLOW)/pdn.tcl
export POST_PDN_TCL = $(RDO_FLOW)/supply_pins.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Floorplan geometry in um, read by the hooks through flow/plan.tcl
# The control column and the south band are least sizes, and grow with their units' area at the region density.
export NUM_BANKS ?= 16
export RDO_CONTROL_WIDTH = 200
export RDO_NORTH_BAND = 75
export RDO_BANK_GAP = 16
export RDO_TAG_GAP = 16
export RDO_SOUTH_BAND = 200
export RDO_REGION_DENSITY = 0.65
export RDO_OPEN_CHANNEL = 0.2
export RDO_OPEN_SOUTH = 40
export RDO_OPEN_CONTROL = 24
export RDO_PIN_PITCH = 2.4
export RDO_PIN_VERTICAL = Metal2
export RDO_PIN_HORIZONTAL = Metal3

# Placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(RDO_FLOW)/global_place.tcl
export POST_RESIZE_TCL = $(RDO_FLOW)/place_repair.tcl
export RDO_SETUP_MARGIN = 0.05

# Clock tree and routing repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100
