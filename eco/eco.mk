# Release 1.2: the column bus disable as an ECO on release 1.1's routed database.
# The RTL and testbench changes are patches, applied to copies under build/eco.

ECO ?= build/eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-sources eco-bench eco-bench8 eco-synth eco-graft eco-route eco-fill eco-final eco-model eco-model-bad

# Patched copies of rtl/ and tb/
eco-sources:
	$(call staged,eco_sources,$(RTL) $(sort $(wildcard tb/*.sv tb/models/*.v)) $(ECO_PATCHES),\
	    rm -rf $(ECO)/rtl $(ECO)/tb && mkdir -p $(ECO) && cp -r rtl $(ECO)/rtl && cp -r tb $(ECO)/tb && \
	    patch -d $(ECO)/rtl -p1 --no-backup-if-mismatch -s < eco/rtl.patch && \
	    { [ ! -s eco/tb.patch ] || patch -d $(ECO)/tb -p1 --no-backup-if-mismatch -s < eco/tb.patch; },,$(ECO)/rtl/rdo_top.v)

# Testbench of the patched copy, and its 8-bank build
eco-bench: eco-sources
	signoff run signoff/rdo_eco.toml --only design,bench -j $(THREADS) --out build/signoff/rdo_eco.bench

eco-bench8: eco-sources
	BENCH8_RTL=$(ECO)/rtl BENCH8_TB=$(ECO)/tb BENCH8_OUT=build/bench8_eco bash tests/bench8/run.sh

# The patched RTL synthesized as release 1.1 was: the netlist that the ECO's database is compared with
eco-synth: eco-sources
	$(MAKE) --no-print-directory synth BUILD=$(ECO) RTL="$$(ls $(ECO)/rtl/*.v | sort | tr '\n' ' ')"

# The graft: each module of eco/graft.v synthesized alone, and its cells as Tcl for the layout tool
GRAFT_MODULES := rdo_eco_regs rdo_eco_apb rdo_eco_drain rdo_eco_framer rdo_eco_lane
ECO_RESULTS := $(ECO)/orfs/results/ihp-sg13g2/rdo/eco
ECO_START := $(RESULTS)/6_final

eco-graft:
	$(call staged,eco_graft,eco/graft.v eco/graft_cells.py tools/graft_synth.tcl,\
	    mkdir -p $(ECO)/graft && \
	    $(foreach module,$(GRAFT_MODULES),$(call GRAFT_SYNTH_CMD,$(module),$(ECO)/graft/$(module)) > $(ECO)/graft/$(module).log 2>&1 && ) \
	    python3 eco/graft_cells.py $(foreach module,$(GRAFT_MODULES),$(ECO)/graft/$(module).v) -o $(ECO)/graft/graft_cells.tcl,,\
	    $(ECO)/graft/graft_cells.tcl)

# The ECO on release 1.1's routed database: graft, scan, routing and repair on extracted wires
eco-route: final eco-graft
	$(call staged,eco_route,$(ECO_START).odb $(ECO_START).sdc $(RESULTS)/5_2_route_eco_3_slow.spef \
	    $(ECO)/graft/graft_cells.tcl $(BUILD)/scan_chains.txt \
	    eco/graft.tcl flow/eco.tcl flow/rc_extract.tcl flow/config.mk flow/wire_rc.tcl,\
	    mkdir -p $(ECO_RESULTS) && \
	    $(ECO_FLOW_CMD) ECO_START=$(CURDIR)/$(ECO_START) ECO_START_SPEF=$(CURDIR)/$(RESULTS)/5_2_route_eco_3_slow.spef \
	    ECO_GRAFT=$(CURDIR)/$(ECO)/graft/graft_cells.tcl \
	    ECO_CHAINS_IN=$(CURDIR)/$(BUILD)/scan_chains.txt ECO_CHAINS_OUT=$(CURDIR)/$(ECO)/scan_chains.txt \
	    RUN_SCRIPT=$(CURDIR)/eco/graft.tcl RUN_LOG_NAME_STEM=5_2_eco run > $(ECO)/eco_route.log 2>&1 || \
	    { grep -E 'Error|ERROR' $(ECO)/eco_route.log | tail -5; false; },,$(ECO_RESULTS)/5_2_eco.odb)

# Fillers: release 1.1's back where no new cell stands, new ones in the gaps
eco-fill: eco-route
	$(call staged,eco_fill,$(ECO_RESULTS)/5_2_eco.odb $(ECO_RESULTS)/5_2_eco_fillers.txt eco/fill.tcl flow/config.mk,\
	    $(ECO_FLOW_CMD) RUN_SCRIPT=$(CURDIR)/eco/fill.tcl RUN_LOG_NAME_STEM=5_3_eco_fill run > $(ECO)/eco_fill.log 2>&1 || \
	    { grep -E 'Error|ERROR' $(ECO)/eco_fill.log | tail -5; false; },,$(ECO_RESULTS)/5_route.odb)

# Final report, netlist, DEF and GDS of the ECO's database, as the flow writes them for release 1.1
eco-final: eco-fill
	$(call staged,eco_final,$(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc flow/config.mk,\
	    $(ECO_FLOW_CMD) do-finish do-gds,,$(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v)

# Bank protocol model check of a lane whose disable can change in any cycle (needs rumur, as make model), and its
# broken lanes, each of which must fail
eco-model:
	$(MAKE) -C model model-eco

eco-model-bad:
	$(MAKE) -C model model-eco-bad

include eco/checks.mk

# Views of the ECO's database for the chip, their readback, its abstract's pins against release 1.0's, and the pin
# order tables written from its DEF, which must equal the committed ones but for their first line
ECO_VIEWS_VARS = BUILD=$(ECO) RESULTS=$(ECO_RESULTS)

.PHONY: eco-views eco-views-check eco-abstract-pins eco-pin-orders

eco-views:
	$(MAKE) --no-print-directory views $(ECO_VIEWS_VARS)

eco-views-check:
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS_VARS)

eco-abstract-pins:
	$(MAKE) --no-print-directory abstract-pins $(ECO_VIEWS_VARS)

eco-pin-orders:
	rm -rf $(ECO)/pins && mkdir -p $(ECO)/pins
	python3 scripts/pin_orders.py --def $(ECO_RESULTS)/6_final.def --interface doc/interface.rst --out $(ECO)/pins
	@for table in doc/pins/*.rst; do \
	    name=$$(basename $$table); tail -n +2 $$table > $(ECO)/pins/$$name.committed; \
	    tail -n +2 $(ECO)/pins/$$name | cmp -s - $(ECO)/pins/$$name.committed || \
	        { echo "eco-pin-orders: $$name differs from the committed table"; exit 1; }; \
	done; echo "eco-pin-orders: every pin table of the ECO's DEF equals the committed one but for its first line"
