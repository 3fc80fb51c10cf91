# Synthesis and layout tools
# Every command line that names the team's tools stands here; the Makefile uses only these variables.

# Every tool runs on exactly eight threads, also when make is given another count
override THREADS := 8
LAYOUT_EXE = /usr/local/bin/laypnr

# Synthesis: gatesyn runs tools/synth.tcl, which reads the variables below
SYNTH_CMD = env SYNTH_DIR=$(BUILD)/synth SYNTH_THREADS=$(THREADS) NUM_BANKS=$(NUM_BANKS) \
    SYNTH_RTL="$(RTL)" SYNTH_SDC=constraints/rdo_flow.sdc \
    gatesyn --run-record $(BUILD)/synth/run.json tools/synth.tcl

# Layout: OpenROAD-flow-scripts stages on laypnr
FLOW_CMD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) NUM_BANKS=$(NUM_BANKS) PROJECT_DIR=$(CURDIR) RDO_BUILD=$(CURDIR)/$(BUILD) \
    CTS_TREE_ARGS="$(CTS_TREE_ARGS)"

# The tree builder's bound on skew, its own reserve for routing included, inside the 0.25 ns that the registers may spread.
# Its slew aim at the register clock pins is the slow corner's 0.16 ns, about 0.11 ns at the typical corner, where
# sign-off allows 0.15 ns: its own aim from the libraries (92.5 ps) drove the leaves with sg13g2_buf_16.
CTS_TREE_ARGS = -max_skew 0.15 -max_slew 0.16

# A database written out as DEF for the open tools, which can't read laypnr's database
DEF_CMD = env RDO_ODB=$(1) RDO_DEF=$(2) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/write_def.tcl

# Placed timing at the slow corner
TIMING_CMD = env RDO_ODB=$(1) RDO_REPORTS=$(2) RDO_SDC=$(3) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) \
    flow/report_timing.tcl

# Clock skew and insertion delay of a layout database $(1), with the SPEF files of folder $(2) if given
CLOCK_CMD = env CLOCK_DB=$(1) CLOCK_SPEF_DIR=$(2) CLOCK_SDC=constraints/rdo_flow.sdc \
    SET_RC_TCL=flow/wire_rc.tcl \
    $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/clock_report.tcl

# The flow's timing of a routed database against sign-off's parasitics (scripts/flow_correlation.tcl); the
# variables come from the Makefile's correlation target
CORRELATION_CMD = $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/flow_correlation.tcl
# Column port inputs of a layout database $(1), as a table in $(2)
COLUMN_PORTS_CMD = env RDO_ODB=$(1) RDO_OUT=$(2) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/column_ports.tcl
