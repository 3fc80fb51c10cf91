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
include $(RDO_FLOW)/kit.mk

# Synthesis
# The netlist comes from the project's own synthesis step, so the flow only reads it.
export SYNTH_NETLIST_FILES = $(RDO_BUILD)/synth/rdo_top.v
export SDC_FILE = $(PROJECT_DIR)/constraints/rdo_flow.sdc

# Floorplan
# Die and core: the netlist's area at 62% utilization and 3:1, long side north, unless the size is given.
export RDO_UTILIZATION = 0.62
export RDO_ASPECT = 3.0
# Held at the size that the first routed run gave (62% of the synthesized area then), since a core two sites
# wider moved the SRAMs under the grid's TopVia1 stacks and broke cut spacing.
export RDO_CORE_SIZE = 4015.20 1341.90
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
export RDO_CONTROL_WIDTH = 240
export RDO_NORTH_BAND = 75
export RDO_BANK_GAP = 16
export RDO_TAG_GAP = 16
export RDO_SOUTH_BAND = 200
export RDO_REGION_DENSITY = 0.65
export RDO_OPEN_CHANNEL = 0.2
export RDO_OPEN_SOUTH = 40
export RDO_OPEN_CONTROL = 24
export RDO_PORT_MARGIN = 12
export RDO_PIN_PITCH = 2.4
export RDO_PIN_VERTICAL = Metal2
export RDO_PIN_HORIZONTAL = Metal3
# TopMetal1 supply straps, also read by the SRAM placement
export RDO_STRAP_WIDTH = 10.0
export RDO_STRAP_PITCH = 100.0
export RDO_STRAP_OFFSET = 25.0
# TopMetal2 straps, above a south bus of each net that takes the taps' current along the south edge
export RDO_TOP_OFFSET = 75.0
export RDO_BUS_WIDTH = 24.0
export RDO_BUS_OFFSET = 18.44

# Wire estimates from placement to global routing, fitted to sign-off's extraction of the release 1.0 layout
# by scripts/fit_wire_rc.py (LAYER_PARASITICS_FILE is this flow version's name for SET_RC_TCL). The file
# also gives the cuts the kit's resistances, which the database keeps for extraction after routing.
export LAYER_PARASITICS_FILE = $(RDO_FLOW)/wire_rc.tcl

# Placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(RDO_FLOW)/global_place.tcl
export POST_RESIZE_TCL = $(RDO_FLOW)/place_repair.tcl
export RDO_SETUP_MARGIN = 0.05
# Tie cells shared by up to eight constant pins within these spans (half perimeter, um), shorter at SRAM pins
export RDO_TIE_SPAN = 100
export RDO_TIE_MACRO_SPAN = 30

# Clock tree and routing repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# Clock tree: the project's trunk and SRAM clocks around the tree builder (flow/cts.tcl). The tree
# builder's own timing repair is skipped; flow/post_cts.tcl reads the SDC again with the tree built and
# repairs setup and hold at both corners.
export PRE_CTS_TCL = $(RDO_FLOW)/cts.tcl
export POST_CTS_TCL = $(RDO_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RDO_SDC = $(PROJECT_DIR)/constraints/rdo_flow.sdc
export CTS_CLUSTER_SIZE = 8
export CTS_MACRO_OFFSET = 0.45
# The skew that the SRAM clocks may open below the latest register: the layout aims at 0.50 ns, inside the 0.6 ns limit
export CTS_SKEW_LIMIT = 0.5

# Routing: antenna repair and the taps balanced again after global routing, fill without decap. The SRAM
# abstracts carry antenna gate and diffusion areas, so the router's own check and repair cover their nets.
export POST_GLOBAL_ROUTE_TCL = $(RDO_FLOW)/grt_balance.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1

# Repair margins: routed wires load the drivers more than the estimate that repair sees (30% on capacitance
# was tried: no pin fewer over its limit, and 0.59 ns of setup lost)
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# ECO after detailed routing, on extracted wires (flow/eco.tcl). OpenROAD extracts as sign-off does, with the
# kit's rules and cut resistances and each corner's capacitance (flow/kit.mk).
export POST_DETAIL_ROUTE_TCL = $(RDO_FLOW)/eco.tcl

# The ECO aims at sign-off's own targets with no allowance for correlation, since its parasitics equal
# sign-off's at both corners: limits as given, setup +0.10 ns and hold +0.05 ns, and SRAM clocks held close to
# the latest register, below.
export ECO_CAP_MARGIN = 0
export ECO_SLEW_MARGIN = 0
export ECO_SETUP_MARGIN = 0.10
export ECO_HOLD_MARGIN = 0.05
export ECO_ROUNDS = 3
# The repair rounds after the SRAM clock step moved the latest register 0.023 ns later on one run (skew 0.510
# at sign-off for a window of 0.50), so the SRAM clocks are held 0.03 ns inside the 0.50 ns aim.
export ECO_CLOCK_WINDOW = 0.47
