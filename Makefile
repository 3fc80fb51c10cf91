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

FLOOR_SCRIPTS := $(addprefix flow/,config.mk plan.tcl die_size.tcl tracks.tcl fastroute.tcl pins.tcl \
    scan_swap.tcl macro_place.tcl regions.tcl pdn.tcl supply_pins.tcl)

.PHONY: all synth floorplan place timing check image clean

all: check timing

# Runs $(3) when the content of the files $(2) or the words $(4) differ from the last run of stage $(1), or when
# one of its results $(5) is missing
define staged
	@mkdir -p $(STAMPS)
	@sum=$$( (cat $(2); echo "$(4)") | sha256sum | cut -c1-64); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$sum" ] && ls $(5) > /dev/null 2>&1; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(STAMPS)/$(1) && $(3) && echo $$sum > $(STAMPS)/$(1); \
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
	$(call staged,place,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/config.mk flow/lift_regions.tcl flow/place_repair.tcl,\
	    $(FLOW_CMD) do-place && \
	    $(call DEF_CMD,$(RESULTS)/3_place.odb,$(RESULTS)/3_place.def),,$(RESULTS)/3_place.odb)

# Placed timing at the slow corner, worst paths by unit
timing: place
	$(call staged,timing,$(RESULTS)/3_place.odb flow/report_timing.tcl constraints/rdo_flow.sdc,\
	    mkdir -p $(REPORTS)/place && \
	    $(call TIMING_CMD,$(RESULTS)/3_place.odb,$(REPORTS)/place,constraints/rdo_flow.sdc) > $(REPORTS)/place/timing.log 2>&1,,$(REPORTS)/place/units.txt)

# Floorplan and scan targets on the placed design
check: place
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config flow/config.mk

# Layout picture of the placed design
image: place
	env QT_QPA_PLATFORM=offscreen RDO_DEF=$(CURDIR)/$(RESULTS)/3_place.def RDO_PNG=$(CURDIR)/$(REPORTS)/place/layout.png \
	    openroad -no_init -exit flow/layout_image.tcl

clean:
	rm -rf $(BUILD)
