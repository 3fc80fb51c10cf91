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
include tools/mutant_proof.mk
include flow/kit.mk

FLOOR_SCRIPTS := $(addprefix flow/,config.mk kit.mk plan.tcl die_size.tcl tracks.tcl fastroute.tcl pins.tcl \
    scan_swap.tcl macro_place.tcl regions.tcl pdn.tcl supply_pins.tcl)

.PHONY: all synth floorplan place cts clock clock-final em signoff grt route final timing check image early bench bench8 model ci clean \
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
	$(call staged,place,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/config.mk flow/global_place.tcl \
	    flow/lift_regions.tcl flow/scan_stitch.tcl flow/place_repair.tcl,\
	    $(FLOW_CMD) do-place && \
	    $(call DEF_CMD,$(RESULTS)/3_place.odb,$(RESULTS)/3_place.def),,$(RESULTS)/3_place.odb)

# Clock tree, SRAM clocks and timing repair with the tree built
cts: place
	$(call staged,cts,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc flow/config.mk flow/cts.tcl flow/post_cts.tcl \
	    flow/plan.tcl constraints/rdo_flow.sdc,\
	    $(FLOW_CMD) do-cts,$(CTS_TREE_ARGS),$(RESULTS)/4_cts.odb)

# Clock skew and insertion delay over all sinks at both corners, after the tree
clock: cts
	$(call staged,clock,$(RESULTS)/4_cts.odb scripts/clock_report.tcl constraints/rdo_flow.sdc,\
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

# Supply electromigration from sign-off's static analysis
EM_IR ?= build/signoff/rdo/ir
EM_DEF ?= build/signoff/rdo/layout/final.def
em:
	python3 scripts/em_check.py --ir $(EM_IR) --def $(EM_DEF) \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(addprefix --lef ,$(ADDITIONAL_LEFS))

# Global routing with SRAM-edge diodes, repair and antenna repair
grt: cts
	$(call staged,grt,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/config.mk flow/fastroute.tcl flow/macro_antennas.tcl,\
	    $(FLOW_CMD) do-grt,,$(RESULTS)/5_1_grt.odb)

# Detailed routing, antenna repair, the ECO on extracted wires and fill cells
route: grt
	$(call staged,route,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc flow/config.mk flow/eco.tcl,\
	    $(FLOW_CMD) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,,$(RESULTS)/5_route.odb)

# Metal fill, final report, netlist, DEF and the merged GDS
final: route
	$(call staged,final,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/config.mk,\
	    $(FLOW_CMD) do-finish do-gds,,$(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(RESULTS)/6_final.v)

# Placed timing at the slow corner, worst paths by unit
timing: place
	$(call staged,timing,$(RESULTS)/3_place.odb flow/report_timing.tcl constraints/rdo_flow.sdc,\
	    mkdir -p $(REPORTS)/place && \
	    $(call TIMING_CMD,$(RESULTS)/3_place.odb,$(REPORTS)/place,constraints/rdo_flow.sdc) > $(REPORTS)/place/timing.log 2>&1,,$(REPORTS)/place/units.txt)

# Floorplan and scan targets on the placed design
check: place
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config flow/config.mk \
	    --units $(BUILD)/synth/units.tsv --chains $(BUILD)/scan_chains.txt

# Constraints and taps on the placed, stitched design
EARLY_OUT ?= build/signoff/rdo.early
early: place
	signoff run signoff/rdo.toml -j $(THREADS) --early $(RESULTS)/3_place.def --out $(EARLY_OUT)

# Layout picture of the placed design
image: place
	env QT_QPA_PLATFORM=offscreen RDO_DEF=$(CURDIR)/$(RESULTS)/3_place.def RDO_PNG=$(CURDIR)/$(REPORTS)/place/layout.png \
	    openroad -no_init -exit flow/layout_image.tcl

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

# A change that the outputs show must fail the proof with a difference
mutant-proof-bad:
	@mkdir -p $(PROOF_BUILD)
	@$(MAKE) --no-print-directory mutant-proof-BAD PROOF_BUDGET=900 > $(PROOF_BUILD)/bad.log 2>&1 \
	    && { cat $(PROOF_BUILD)/bad.log; echo 'mutant-proof-bad: the proof passed a change that the outputs show'; exit 1; } || true
	@cat $(PROOF_BUILD)/bad.log
	@grep -q 'NOT-EQUIVALENT (exit 1)' $(PROOF_BUILD)/BAD/run/eqcheck.out && echo 'mutant-proof-bad: difference found'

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

# Model check of the bank's list protocol, outside CI
model:
	$(MAKE) -C model model

# The whole sign-off from the sources, with the project's own checks
signoff:
	bash scripts/signoff.sh

# Landing checks
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)
