# Umbrine-RDO build
# Each stage is redone only when the content of its inputs changes: a stage keeps the SHA-256 of its inputs
# in build/rdo/stamps and runs again when they differ.

NUM_BANKS ?= 16
BUILD ?= build/rdo
RTL ?= $(sort $(wildcard rtl/*.v))
RESULTS := $(BUILD)/orfs/results/ihp-sg13g2/rdo/base
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps
export FLOW_HOME

include tools/tools.mk
include tools/scan.mk
include tools/views.mk
include tools/mutant_proof.mk
include tools/port_compare.mk
include tools/disable_clear.mk
include flow/kit.mk

FLOOR_SCRIPTS := $(addprefix flow/,config.mk kit.mk plan.tcl die_size.tcl tracks.tcl fastroute.tcl pins.tcl \
    scan_swap.tcl macro_place.tcl regions.tcl pdn.tcl supply_pins.tcl)

.PHONY: all synth floorplan place cts clock clock-final correlation correlation-bad em em-cases power-report power-report-cases signoff grt route final \
    timing check column-ports cell-classes causes causes-bad gating abstract-pins abstract-pins-bad image early bench bench8 xcheck-col-disable-bad model model-bad ci clean pin-orders pin-orders-bad floorplan-image views views-check views-check-bad \
    mutant-proofs mutant-proof-bad mutant-pdrs mutant-pdr-bad

all: check timing

# Runs $(3) when the content of the files $(2) or the words $(4) differ from the last run of stage $(1), or when
# one of its results $(5) is missing. Each run's wall time goes to $(STAMPS)/times.txt.
define staged
	@mkdir -p $(STAMPS)
	@sum=$$( (cat $(2); echo "$(4)") | sha256sum | cut -c1-64); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$sum" ] && ls $(5) > /dev/null 2>&1; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    start=$$(date +%s); rm -f $(STAMPS)/$(1) && $(3) && echo $$sum > $(STAMPS)/$(1) && \
	    echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(STAMPS)/times.txt; \
	fi
endef

# Synthesis
synth:
	$(call staged,synth,$(RTL) tools/synth.tcl constraints/rdo_flow.sdc,mkdir -p $(BUILD)/synth && rm -f $(BUILD)/synth/run.json && $(SYNTH_CMD) > $(BUILD)/synth/synth.log 2>&1,$(NUM_BANKS) $(RTL),$(BUILD)/synth/rdo_top.v)

# Floorplan: die, pins, scan flip-flops, SRAMs, regions and power grid
floorplan: synth
	$(call staged,floorplan,$(BUILD)/synth/rdo_top.v $(BUILD)/synth/units.tsv constraints/rdo_flow.sdc $(FLOOR_SCRIPTS),\
	    $(FLOW_CMD) do-yosys do-1_synth do-floorplan && \
	    $(call DEF_CMD,$(RESULTS)/2_floorplan.odb,$(RESULTS)/2_floorplan.def),$(NUM_BANKS),$(RESULTS)/2_floorplan.odb)

# Global and detailed placement with repair
place: floorplan
	$(call staged,place,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/config.mk flow/wire_rc.tcl flow/global_place.tcl \
	    flow/lift_regions.tcl flow/scan_stitch.tcl flow/scan_en_tree.tcl flow/place_repair.tcl flow/tie_groups.tcl,\
	    $(FLOW_CMD) do-place && \
	    $(call DEF_CMD,$(RESULTS)/3_place.odb,$(RESULTS)/3_place.def),,$(RESULTS)/3_place.odb)

# Clock tree, SRAM clocks and timing repair with the tree built
cts: place
	$(call staged,cts,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc flow/config.mk flow/wire_rc.tcl flow/cts.tcl flow/clock_procs.tcl flow/post_cts.tcl flow/scan_reorder.tcl \
	    flow/plan.tcl constraints/rdo_flow.sdc,\
	    $(FLOW_CMD) do-cts,$(CTS_TREE_ARGS),$(RESULTS)/4_cts.odb)

# Clock skew and insertion delay over all sinks at both corners, after the tree
clock: cts
	$(call staged,clock,$(RESULTS)/4_cts.odb scripts/clock_report.tcl flow/wire_rc.tcl constraints/rdo_flow.sdc,\
	    mkdir -p $(REPORTS)/cts && \
	    { $(call CLOCK_CMD,$(RESULTS)/4_cts.odb,) > $(REPORTS)/cts/clock.log 2>&1 || \
	      { grep 'CLOCK REPORT' $(REPORTS)/cts/clock.log; false; }; } && \
	    grep -E '^clock |^  |CLOCK REPORT' $(REPORTS)/cts/clock.log,,$(REPORTS)/cts/clock.log)

# Clock skew and insertion delay of the routed block, with extracted parasitics when a folder of them is given
CLOCK_SPEF_DIR ?=
clock-final:
	mkdir -p $(REPORTS)/final
	$(call CLOCK_CMD,$(RESULTS)/6_final.odb,$(CLOCK_SPEF_DIR)) > $(REPORTS)/final/clock.log 2>&1; status=$$?; \
	    grep -E '^clock |^  |CLOCK REPORT' $(REPORTS)/final/clock.log; exit $$status

# The flow's timing of a routed block against sign-off's parasitics of it: the flow's extraction and the placement
# estimate, before (the platform's rules and wire values) and now, at both corners
CORR_DB ?= $(RESULTS)/6_final.odb
CORR_SPEF_DIR ?= build/signoff/rdo/parasitics
CORR_OUT ?= $(REPORTS)/correlation
CORR_ENV = PROJECT_DIR=$(CURDIR) CORR_SDC=constraints/rdo_flow.sdc CORR_SOURCES="signoff flow_before flow estimate_before estimate" \
    CORR_NEW_RC=flow/wire_rc.tcl CORR_OLD_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
    CORR_OLD_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
    RDO_RCX_RULES=$(RDO_RCX_RULES) RDO_CUT_RESISTANCE="$(RDO_CUT_RESISTANCE)" RDO_CAP_SCALE="$(RDO_CAP_SCALE)"
correlation:
	env $(CORR_ENV) CORR_DB=$(CORR_DB) CORR_SIGNOFF_SPEF_DIR=$(CORR_SPEF_DIR) CORR_OUT=$(CORR_OUT) $(CORRELATION_CMD)

# The same on a folder without sign-off's SPEF files, which must fail
correlation-bad:
	@mkdir -p build/correlation-bad/spef
	@env $(CORR_ENV) CORR_DB=$(CORR_DB) CORR_SIGNOFF_SPEF_DIR=build/correlation-bad/spef CORR_OUT=build/correlation-bad \
	    $(CORRELATION_CMD) > build/correlation-bad/run.log 2>&1 && \
	    { echo 'correlation-bad: a folder without SPEF files passed'; exit 1; } || \
	    { grep 'CORRELATION FAIL' build/correlation-bad/run.log; echo 'correlation-bad: failed as expected'; }

# Supply electromigration from sign-off's static analysis
EM_IR ?= build/signoff/rdo/ir
EM_DEF ?= build/signoff/rdo/layout/final.def
EM_LEFS = --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(addprefix --lef ,$(ADDITIONAL_LEFS))
em:
	python3 scripts/em_check.py --ir $(EM_IR) --def $(EM_DEF) $(EM_LEFS)

# The EM check on its bad cases: each must fail, on the line that the case's expected.txt gives
em-cases:
	@mkdir -p build/em-cases
	@for case in tests/cases/em_*/; do \
	    name=$$(basename $$case); \
	    python3 scripts/em_check.py --ir $$case --def $$case/grid.def $(EM_LEFS) > build/em-cases/$$name.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -qF "$$(cat $$case/expected.txt)" build/em-cases/$$name.log; then \
	        echo "$$name: failed as expected"; \
	    else \
	        echo "$$name: exit $$status, expected a failure on: $$(cat $$case/expected.txt)"; cat build/em-cases/$$name.log; exit 1; \
	    fi; \
	done

# IR drop and electromigration report from a sign-off run's ir/ and power/ folders
REPORT_OUT ?= build/signoff/rdo
REPORT_DIR ?= $(REPORT_OUT)/report
power-report:
	python3 scripts/power_report.py --out $(REPORT_OUT) --report $(REPORT_DIR) $(EM_LEFS)

# The report on its bad cases, each a small out folder: each must fail, on the line of its expected.txt
power-report-cases:
	@mkdir -p build/power-report-cases
	@for case in tests/cases/power_report_*/; do \
	    name=$$(basename $$case); \
	    python3 scripts/power_report.py --out $$case --report build/power-report-cases/$$name $(EM_LEFS) \
	        > build/power-report-cases/$$name.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -qF "$$(cat $$case/expected.txt)" build/power-report-cases/$$name.log; then \
	        echo "$$name: failed as expected"; \
	    else \
	        echo "$$name: exit $$status, expected a failure on: $$(cat $$case/expected.txt)"; \
	        cat build/power-report-cases/$$name.log; exit 1; \
	    fi; \
	done

# Global routing with SRAM-edge diodes, repair and antenna repair
grt: cts
	$(call staged,grt,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/config.mk flow/wire_rc.tcl flow/fastroute.tcl \
	    flow/grt_balance.tcl flow/clock_procs.tcl,\
	    $(FLOW_CMD) do-grt,,$(RESULTS)/5_1_grt.odb)

# Detailed routing, antenna repair, the ECO on extracted wires and fill cells
route: grt
	$(call staged,route,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc flow/config.mk flow/wire_rc.tcl flow/eco.tcl \
	    flow/rc_extract.tcl flow/clock_procs.tcl,\
	    $(FLOW_CMD) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,,$(RESULTS)/5_route.odb)

# Metal fill, final report, netlist, DEF and the merged GDS
final: route
	$(call staged,final,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/config.mk,\
	    $(FLOW_CMD) do-finish do-gds,,$(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(RESULTS)/6_final.v)

# Views of the routed block for the chip: GDS, abstract, netlists, and parasitics, timing models and constraints
VIEWS := $(BUILD)/views
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SC_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
export TYP_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(KIT)/sg13g2_sram/lib/$(SRAM_2P)_typ_1p20V_25C.lib \
                       $(KIT)/sg13g2_sram/lib/$(SRAM_1P)_typ_1p20V_25C.lib
# Corner, its libraries, and its capacitance against the platform's nominal extraction rules, as sign-off extracts
VIEWS_CORNERS = slow_1p08V_125C:SLOW_LIB_FILES:1.12 typ_1p20V_25C:TYP_LIB_FILES:1.00 fast_1p32V_m40C:FAST_LIB_FILES:0.88
VIEWS_MODES = func:constraints/rdo_func.sdc shift:constraints/rdo_shift.sdc capture:constraints/rdo_capture.sdc
VIEWS_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# Extraction in OpenROAD from the DEF, as sign-off extracts
VIEWS_EXTRACT_CMD = openroad -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_SCRIPTS = scripts/views.sh flow/views_extract.tcl flow/views_layout.tcl flow/views_corner.tcl flow/views_sdc.tcl tools/views.mk \
    constraints/rdo_func.sdc constraints/rdo_shift.sdc constraints/rdo_capture.sdc

views:
	$(call staged,views,$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.gds $(VIEWS_SCRIPTS),\
	    env VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_DEF=$(RESULTS)/6_final.def VIEWS_GDS=$(RESULTS)/6_final.gds VIEWS_DIR=$(VIEWS) \
	    TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) VIEWS_CMD="$(VIEWS_CMD)" VIEWS_EXTRACT_CMD="$(VIEWS_EXTRACT_CMD)" VIEWS_RULES=$(VIEWS_RULES) VIEWS_FUNC_SDC=constraints/rdo_func.sdc \
	    VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_MODES="$(VIEWS_MODES)" bash scripts/views.sh,\
	    $(VIEWS_CORNERS) $(VIEWS_MODES) $(TYP_LIB_FILES) $(SLOW_LIB_FILES) $(FAST_LIB_FILES),$(VIEWS)/files.txt)

# Readback: the abstract and each model as a macro in OpenROAD against the netlists, the slow model's port figures
# beside the routed block's, and each mode's constraints read on the netlist
VIEWS_CHECK := $(VIEWS)/check
VIEWS_READBACK = TECH_LEF=$(TECH_LEF) VIEWS_SDC=scripts/views_readback.sdc \
    VIEWS_OBS_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2" VIEWS_SUPPLY_LAYER=TopMetal2 \
    VIEWS_SUPPLY_TAPS=5 openroad -no_init -exit -threads $(VIEWS_THREADS) scripts/views_readback.tcl
VIEWS_SDC_CHECK = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
    openroad -no_init -exit -threads $(VIEWS_THREADS) scripts/views_sdc_check.tcl

views-check: views
	rm -rf $(VIEWS_CHECK) && mkdir -p $(VIEWS_CHECK)
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	    env VIEWS_LEF=$(VIEWS)/rdo_top.lef VIEWS_LIB=$(VIEWS)/lib/rdo_top_$$corner.lib VIEWS_NETLIST=$(VIEWS)/rdo_top.v \
	        VIEWS_PG_NETLIST=$(VIEWS)/rdo_top_pg.v VIEWS_OUT=$(VIEWS_CHECK)/$$corner $(VIEWS_READBACK) \
	        > $(VIEWS_CHECK)/$$corner.log 2>&1; status=$$?; grep -E '^readback|^READBACK' $(VIEWS_CHECK)/$$corner.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done
	env VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_LIBS="$(SLOW_LIB_FILES)" VIEWS_SPEF=$(VIEWS)/spef/slow_1p08V_125C.spef \
	    VIEWS_SDC=scripts/views_readback.sdc VIEWS_OUT=$(VIEWS_CHECK)/block $(VIEWS_CMD) scripts/views_block.tcl \
	    > $(VIEWS_CHECK)/block.log 2>&1 || { tail -n 20 $(VIEWS_CHECK)/block.log; exit 1; }
	python3 scripts/views_compare.py --block $(VIEWS_CHECK)/block.figures --block-pins $(VIEWS_CHECK)/block.pins \
	    --abstract-pins $(VIEWS_CHECK)/slow_1p08V_125C.pins --slow $(VIEWS_CHECK)/slow_1p08V_125C.figures \
	    --typ $(VIEWS_CHECK)/typ_1p20V_25C.figures --fast $(VIEWS_CHECK)/fast_1p32V_m40C.figures \
	    > $(VIEWS_CHECK)/compare.txt; status=$$?; cat $(VIEWS_CHECK)/compare.txt; [ $$status -eq 0 ] || exit 1
	for mode in func shift capture; do \
	    env VIEWS_NETLIST=$(VIEWS)/rdo_top.v VIEWS_SDC=$(VIEWS)/sdc/rdo_top_$$mode.sdc $(VIEWS_SDC_CHECK) \
	        > $(VIEWS_CHECK)/sdc_$$mode.log 2>&1; status=$$?; grep -E '^SDC READ|^clocks' $(VIEWS_CHECK)/sdc_$$mode.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# The abstract's pins and outline against those of release 1.0 (doc/pins/abstract_pins_1.0.txt, written by
# scripts/compare_pins.py --table from release 1.0's abstract)
abstract-pins: views
	python3 scripts/compare_pins.py doc/pins/abstract_pins_1.0.txt $(VIEWS)/rdo_top.lef

# The comparison must fail on a pin moved by one pitch
abstract-pins-bad:
	@mkdir -p build
	@sed -e 's/^PIN col_hit\[0\] INPUT SIGNAL Metal2:\([0-9.]*\)/PIN col_hit[0] INPUT SIGNAL Metal2:9\1/' \
	    doc/pins/abstract_pins_1.0.txt > build/abstract_pins_moved.txt
	@if python3 scripts/compare_pins.py doc/pins/abstract_pins_1.0.txt build/abstract_pins_moved.txt \
	    > build/abstract_pins_bad.log; then cat build/abstract_pins_bad.log; echo 'abstract-pins-bad: a moved pin passed'; exit 1; fi
	@grep 'PIN COMPARE FAIL: col_hit\[0\]' build/abstract_pins_bad.log && echo 'abstract-pins-bad: failed as expected'

# Each readback check must fail on its bad case: a broken abstract and model, figures that disagree, and
# constraints that name a missing port
VIEWS_BAD := tests/cases/views_bad
views-check-bad:
	@mkdir -p $(VIEWS_CHECK)_bad
	@env VIEWS_LEF=$(VIEWS_BAD)/rdo_top.lef VIEWS_LIB=$(VIEWS_BAD)/rdo_top.lib VIEWS_NETLIST=$(VIEWS_BAD)/rdo_top.v \
	    VIEWS_PG_NETLIST=$(VIEWS_BAD)/rdo_top_pg.v VIEWS_OUT=$(VIEWS_CHECK)_bad/abstract $(VIEWS_READBACK) \
	    > $(VIEWS_CHECK)_bad/abstract.log 2>&1 && { echo 'views-check-bad: the readback passed a broken abstract'; exit 1; } || true
	@grep '^READBACK FAIL' $(VIEWS_CHECK)_bad/abstract.log
	@python3 scripts/views_compare.py --block $(VIEWS_BAD)/block.figures --block-pins $(VIEWS_BAD)/block.pins \
	    --abstract-pins $(VIEWS_BAD)/abstract.pins --slow $(VIEWS_BAD)/slow.figures --typ $(VIEWS_BAD)/typ.figures \
	    --fast $(VIEWS_BAD)/fast.figures > $(VIEWS_CHECK)_bad/compare.txt && \
	    { echo 'views-check-bad: the comparison passed figures that disagree'; exit 1; } || true
	@grep 'VIEWS COMPARE FAIL' $(VIEWS_CHECK)_bad/compare.txt
	@env VIEWS_NETLIST=$(VIEWS_BAD)/rdo_top.v VIEWS_SDC=$(VIEWS_BAD)/rdo_top_func.sdc $(VIEWS_SDC_CHECK) \
	    > $(VIEWS_CHECK)_bad/sdc.log 2>&1 && { echo 'views-check-bad: constraints with a missing port read cleanly'; exit 1; } || true
	@grep '^SDC READ FAIL' $(VIEWS_CHECK)_bad/sdc.log
	@echo 'views-check-bad: every bad case failed'

# Placed timing at the slow corner, worst paths by unit
timing: place
	$(call staged,timing,$(RESULTS)/3_place.odb flow/report_timing.tcl flow/wire_rc.tcl constraints/rdo_flow.sdc,\
	    mkdir -p $(REPORTS)/place && \
	    $(call TIMING_CMD,$(RESULTS)/3_place.odb,$(REPORTS)/place,constraints/rdo_flow.sdc) > $(REPORTS)/place/timing.log 2>&1,,$(REPORTS)/place/units.txt)

# Column port inputs at each stage: pin registers against their pins, and the cell at each input port
PORT_STAGES ?= 3_3_place_gp 3_place 4_cts 5_1_grt 5_route
column-ports:
	@mkdir -p $(REPORTS)/ports
	@for stage in $(PORT_STAGES); do \
	    echo "== $$stage"; \
	    $(call COLUMN_PORTS_CMD,$(RESULTS)/$$stage.odb,$(REPORTS)/ports/$$stage.tsv) > $(REPORTS)/ports/$$stage.log 2>&1 || \
	        { tail -5 $(REPORTS)/ports/$$stage.log; exit 1; }; \
	    grep -E '^(column|classes|inputs)' $(REPORTS)/ports/$$stage.log; \
	done

# Floorplan and scan targets on the placed design
check: place
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config flow/config.mk \
	    --units $(BUILD)/synth/units.tsv --chains $(BUILD)/scan_chains.txt

# Placed cells by class of routed layouts, given as LABEL=DEF words (the current one by default)
CELL_DEFS ?= current=$(RESULTS)/6_final.def
cell-classes:
	python3 scripts/cell_classes.py $(CELL_DEFS)

# Cause tables of the cells and power that layout repair adds (runs/causes_1_2.rst): a routed layout, its netlist
# and SDC, and sign-off's power table and pin activity of it (the current build's by default). CAUSE_BASE, when
# given, is a second layout's six words (label, DEF, netlist, SDC, power table, activity) for a column beside.
CAUSE_LABEL ?= current
CAUSE_DEF ?= $(RESULTS)/6_final.def
CAUSE_NETLIST ?= $(RESULTS)/6_final.v
CAUSE_SDC ?= $(RESULTS)/6_final.sdc
CAUSE_POWER ?= build/signoff/rdo/power/instances.tsv
CAUSE_ACTIVITY ?= build/signoff/rdo/activity/activity.tcl
CAUSE_BASE ?=
CAUSE_LEFS = $(addprefix --lef ,$(SC_LEF) $(ADDITIONAL_LEFS))
CAUSE_CMD = python3 scripts/cause_table.py $(CAUSE_LEFS)
causes:
	$(CAUSE_CMD) --label $(CAUSE_LABEL) --def $(CAUSE_DEF) --netlist $(CAUSE_NETLIST) --sdc $(CAUSE_SDC) \
	    --power $(CAUSE_POWER) --activity $(CAUSE_ACTIVITY) $(if $(strip $(CAUSE_BASE)),--base $(CAUSE_BASE))

# The cause tables of a small whole layout must pass, and of the same DEF cut inside its nets must fail
# Clock gating tables (runs/release_1_4.rst): full-rate registers by group, SRAM port enables and clock power by
# gate of a routed layout, with the same five files as the cause tables; GATING_AFTER, when given, is a second
# layout's six words, in columns beside
GATING_AFTER ?=
gating:
	python3 scripts/gating_table.py $(CAUSE_LEFS) --label $(CAUSE_LABEL) --def $(CAUSE_DEF) --netlist $(CAUSE_NETLIST) \
	    --sdc $(CAUSE_SDC) --power $(CAUSE_POWER) --activity $(CAUSE_ACTIVITY) $(if $(strip $(GATING_AFTER)),--after $(GATING_AFTER))

CAUSE_CASE := tests/cases/causes_small
CAUSE_CASE_ARGS = --netlist $(CAUSE_CASE)/small.v --sdc $(CAUSE_CASE)/small.sdc --power $(CAUSE_CASE)/instances.tsv \
    --activity $(CAUSE_CASE)/activity.tcl
causes-bad:
	@mkdir -p build/causes-bad
	@$(CAUSE_CMD) --def $(CAUSE_CASE)/small.def $(CAUSE_CASE_ARGS) > build/causes-bad/small.log 2>&1 || \
	    { cat build/causes-bad/small.log; echo 'causes-bad: the whole small layout failed'; exit 1; }
	@if $(CAUSE_CMD) --def $(CAUSE_CASE)/truncated.def $(CAUSE_CASE_ARGS) > build/causes-bad/truncated.log 2>&1; \
	then cat build/causes-bad/truncated.log; echo 'causes-bad: the truncated DEF passed'; exit 1; fi
	@grep -F "$$(cat $(CAUSE_CASE)/expected.txt)" build/causes-bad/truncated.log && echo 'causes-bad: failed as expected'

# Pin order tables of the routed block for its neighbours, included by the integration notes
PIN_DEF ?= $(RESULTS)/6_final.def
pin-orders:
	python3 scripts/pin_orders.py --def $(PIN_DEF) --interface doc/interface.rst --out doc/pins

# The pin check must fail on a pin out of the column order, a missing pin and a pin on the wrong edge
pin-orders-bad:
	@mkdir -p build
	@if python3 scripts/pin_orders.py --def tests/cases/pins_misplaced.def --check-only > build/pin_orders_bad.log; \
	then cat build/pin_orders_bad.log; echo 'pin-orders-bad: the misplaced pins passed'; exit 1; fi
	@cat build/pin_orders_bad.log
	@grep -q 'out of the column order .* col_hit\[130\] where col_hit\[100\] belongs' build/pin_orders_bad.log && \
	    grep -q 'tag_id\[2\]: missing' build/pin_orders_bad.log && \
	    grep -q 'ro_valid: on the west edge, expected south' build/pin_orders_bad.log && \
	    echo 'pin-orders-bad: all three faults found' || { echo 'pin-orders-bad: a fault went unreported'; exit 1; }

# Constraints and taps on the placed, stitched design
EARLY_OUT ?= build/signoff/rdo.early
early: place
	signoff run signoff/rdo.toml -j $(THREADS) --early $(RESULTS)/3_place.def --out $(EARLY_OUT)

# Layout picture of the placed design
image: place
	env QT_QPA_PLATFORM=offscreen RDO_DEF=$(CURDIR)/$(RESULTS)/3_place.def RDO_PNG=$(CURDIR)/$(REPORTS)/place/layout.png \
	    openroad -no_init -exit flow/layout_image.tcl

# Small floorplan picture for the README, from the routed DEF and the floorplan's regions
FLOORPLAN_PNG ?= runs/floorplan_small.png
floorplan-image:
	env QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd def_file=$(RESULTS)/6_final.def \
	    -rd regions=$(RESULTS)/2_floorplan.def -rd lef='$(strip $(ADDITIONAL_LEFS))' \
	    -rd output=$(FLOORPLAN_PNG) -r flow/floorplan_image.py

# Testbench on the RTL, and on the 8-bank build
bench:
	signoff run signoff/rdo.toml --only design,bench -j $(THREADS) --out build/signoff/rdo.bench

bench8:
	bash tests/bench8/run.sh

# Equivalence proofs of the mutants that survive every bench run: the patch that makes each mutant, and
# the units of the cut that the proof runs on (none for the whole block)
PROOF_13 = tests/cases/mutant13_bist_active.patch
PROOF_16 = tests/cases/mutant16_cmd_free_clock.patch u_drain:rdo_drain u_bank:rdo_bank:FIRST_BUS=5
PROOF_21 = tests/cases/mutant21_release_same.patch u_trigger:rdo_trigger u_drain:rdo_drain
PROOF_BAD = tests/cases/mutant_proof_bad.patch u_trigger:rdo_trigger u_drain:rdo_drain

PROOF_CUT_13 = rdo_bank_lane rdo_col_port rdo_obuf rdo_tag_store rdo_merge rdo_framer rdo_drain rdo_apb

mutant-proofs: mutant-proof-13 mutant-proof-16 mutant-proof-21

# Where the equivalence checker gives no answer, the open tools stand in: a miter of both designs goes to
# ABC's sequential proof, with the core clock toggling at every step
PDR_SECONDS ?= 3600

mutant-pdr-%:
	@mkdir -p $(PROOF_BUILD)
	python3 scripts/mutant_miter.py --name $* --work $(PROOF_BUILD)/pdr-$* --patch $(firstword $(PROOF_$*)) \
	    $(addprefix --unit ,$(wordlist 2,99,$(PROOF_$*))) $(addprefix --cut ,$(PROOF_CUT_$*)) --seconds $(PDR_SECONDS)

mutant-pdrs: mutant-pdr-13 mutant-pdr-16 mutant-pdr-21

# The change that the outputs show must not be proved
mutant-pdr-bad:
	@mkdir -p $(PROOF_BUILD)
	@$(MAKE) --no-print-directory mutant-pdr-BAD PDR_SECONDS=600 > $(PROOF_BUILD)/pdr-bad.log 2>&1 \
	    && { cat $(PROOF_BUILD)/pdr-bad.log; echo 'mutant-pdr-bad: the proof passed a change that the outputs show'; exit 1; } || true
	@cat $(PROOF_BUILD)/pdr-bad.log
	@grep -q '^Networks are NOT EQUIVALENT' $(PROOF_BUILD)/pdr-BAD/dprove.log && echo 'mutant-pdr-bad: difference found'

# With COL_DISABLE left out of the core reset, the X check must report it unknown
xcheck-col-disable-bad:
	rm -rf $(DFT_BUILD)/xcheck_col_disable && mkdir -p $(DFT_BUILD)/xcheck_col_disable/rtl
	cp rtl/*.v $(DFT_BUILD)/xcheck_col_disable/rtl/
	sed -i '/^ *col_disable <= 16.d0;$$/d' $(DFT_BUILD)/xcheck_col_disable/rtl/rdo_regs.v
	@if grep -q "col_disable <= 16'd0" $(DFT_BUILD)/xcheck_col_disable/rtl/rdo_regs.v; then \
	    echo 'xcheck-col-disable-bad: the reset of COL_DISABLE was not removed'; exit 1; fi
	@$(MAKE) --no-print-directory xcheck XCHECK_WORK=$(DFT_BUILD)/xcheck_col_disable/work \
	    XCHECK_RTL="$$(ls $(DFT_BUILD)/xcheck_col_disable/rtl/*.v | sort | tr '\n' ' ')" \
	    > $(DFT_BUILD)/xcheck_col_disable/run.log 2>&1 && \
	    { echo 'xcheck-col-disable-bad: the X check passed with COL_DISABLE out of reset'; exit 1; } || true
	@grep -q 'ERROR.*COL_DISABLE reads' $(DFT_BUILD)/xcheck_col_disable/work/xcheck.log && \
	    echo 'xcheck-col-disable-bad: COL_DISABLE unknown without its reset' || \
	    { echo 'xcheck-col-disable-bad: no error on COL_DISABLE'; exit 1; }

# Model checks of the bank's list protocol and of a lane under the column bus disable, outside CI (rumur)
model:
	$(MAKE) -C model model

# Broken lanes of the disable model, each of which must fail
model-bad:
	$(MAKE) -C model model-bad

# The whole sign-off from the sources, with the project's own checks
signoff:
	bash scripts/signoff.sh

# Landing checks
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)
