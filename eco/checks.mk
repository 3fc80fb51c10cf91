# The project's own checks on the ECO's database and patched copy, through the targets of release 1.1

ECO_SIGNOFF ?= build/signoff/rdo_eco
ECO_DFT ?= $(ECO)/dft
ECO_NETLIST = $(ECO_RESULTS)/6_final.v
ECO_RTL_FILES = "$$(ls $(ECO)/rtl/*.v | sort | tr '\n' ' ')"

.PHONY: eco-clock-final eco-em eco-power-report eco-scan-shift eco-xcheck eco-xcheck-final eco-equivalence eco-bist-final eco-xcheck-bad

# Clock tree with the ECO sign-off run's parasitics
eco-clock-final:
	$(MAKE) --no-print-directory clock-final RESULTS=$(ECO_RESULTS) REPORTS=$(ECO)/reports \
	    CLOCK_SPEF_DIR=$(ECO_SIGNOFF)/parasitics

# Supply EM and the power report from the ECO sign-off run
eco-em:
	$(MAKE) --no-print-directory em EM_IR=$(ECO_SIGNOFF)/ir EM_DEF=$(ECO_SIGNOFF)/layout/final.def

eco-power-report:
	$(MAKE) --no-print-directory power-report REPORT_OUT=$(ECO_SIGNOFF)

# Scan shift on the ECO netlist with the chains that the graft rewrote
eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_NETLIST) SCAN_CHAINS=$(ECO)/scan_chains.txt \
	    SCAN_WORK=$(ECO_DFT)/scan_shift

# X checks: release 1.2 has its own ID and two more registers, which the check reads with +release_1_2
eco-xcheck: eco-sources
	$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(ECO_RTL_FILES) XCHECK_WORK=$(ECO_DFT)/xcheck \
	    XCHECK_SIM='$(XCHECK_SIM) +release_1_2'

eco-xcheck-final:
	$(MAKE) --no-print-directory xcheck-final XCHECK_NETLIST=$(ECO_NETLIST) XCHECK_FINAL_WORK=$(ECO_DFT)/xcheck_final \
	    XCHECK_SIM='$(XCHECK_SIM) +release_1_2'

# Equivalence of the ECO netlist with the patched RTL
eco-equivalence: eco-sources
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(ECO_NETLIST) EQ_RTL=$(ECO_RTL_FILES) \
	    EQ_STAGES=$(ECO)/synth/stages EQ_WORK=$(ECO_DFT)/eqcheck

# BIST runs of the patched testbench on the ECO netlist
eco-bist-final: eco-sources
	$(BIST_BENCH) --design eco/design.json --config signoff/rdo_eco.toml --netlist $(ECO_NETLIST) \
	    --work $(ECO_DFT)/bist_final

# With COL_DISABLE left out of the core reset, the X check of the patched copy must report it unknown
eco-xcheck-bad: eco-sources
	rm -rf $(ECO_DFT)/xcheck_bad && mkdir -p $(ECO_DFT)/xcheck_bad/rtl
	cp $(ECO)/rtl/*.v $(ECO_DFT)/xcheck_bad/rtl/
	sed -i '/^ *col_disable <= 16.d0;$$/d' $(ECO_DFT)/xcheck_bad/rtl/rdo_regs.v
	@if grep -q "col_disable <= 16'd0" $(ECO_DFT)/xcheck_bad/rtl/rdo_regs.v; then \
	    echo 'eco-xcheck-bad: the reset of COL_DISABLE was not removed'; exit 1; fi
	@$(MAKE) --no-print-directory xcheck XCHECK_WORK=$(ECO_DFT)/xcheck_bad/work \
	    XCHECK_RTL="$$(ls $(ECO_DFT)/xcheck_bad/rtl/*.v | sort | tr '\n' ' ')" XCHECK_SIM='$(XCHECK_SIM) +release_1_2' \
	    > $(ECO_DFT)/xcheck_bad/run.log 2>&1 && \
	    { echo 'eco-xcheck-bad: the X check passed with COL_DISABLE out of reset'; exit 1; } || true
	@grep -q 'ERROR.*COL_DISABLE reads' $(ECO_DFT)/xcheck_bad/work/xcheck.log && \
	    echo 'eco-xcheck-bad: COL_DISABLE unknown without its reset' || \
	    { echo 'eco-xcheck-bad: no error on COL_DISABLE'; exit 1; }
