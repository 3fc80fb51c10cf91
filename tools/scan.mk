# Scan shift and X check on the simulator, on the layout netlist and the RTL

BUILD ?= build/rdo
RESULTS ?= $(BUILD)/orfs/results/ihp-sg13g2/rdo/base
LAYOUT_EXE ?= /usr/local/bin/laypnr
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
DFT_BUILD ?= build/dft

# These checks run beside layout jobs on a shared machine, so they keep to a few threads
DFT_THREADS ?= 2

# Layout netlist, written from the placed database unless a netlist is named
DFT_ODB ?= $(RESULTS)/3_place.odb
DFT_NETLIST ?= $(DFT_BUILD)/3_place.v

$(DFT_NETLIST): $(DFT_ODB) tools/write_netlist.tcl
	mkdir -p $(dir $@)
	env RDO_ODB=$(DFT_ODB) RDO_NETLIST=$@ $(LAYOUT_EXE) -exit -no_init -threads $(DFT_THREADS) tools/write_netlist.tcl \
	    > $@.log 2>&1 || { cat $@.log; exit 1; }

# Scan shift
SCAN_NETLIST ?= $(DFT_NETLIST)
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_WORK ?= $(DFT_BUILD)/scan_shift
SCAN_LIBERTY ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
SCAN_SHIFT = python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --chain-count 16 \
    $(addprefix --liberty ,$(SCAN_LIBERTY)) \
    --simulator 'poppy sim -f {files} --top {top} --threads $(DFT_THREADS) --build-threads $(DFT_THREADS)'

.PHONY: scan-shift scan-shift-bad xcheck xcheck-bad xcheck-final xcheck-final-bad

scan-shift: $(SCAN_NETLIST)
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --work $(SCAN_WORK)

# The shift must fail on one chain when a link is cut and when two neighbours trade places
scan-shift-bad: $(SCAN_NETLIST)
	@for kind in cut swap; do \
	    mkdir -p $(SCAN_WORK)_$$kind && \
	    python3 tests/dft/break_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --kind $$kind \
	        -o $(SCAN_WORK)_$$kind/netlist.v || exit 1; \
	    if $(SCAN_SHIFT) --netlist $(SCAN_WORK)_$$kind/netlist.v --work $(SCAN_WORK)_$$kind > $(SCAN_WORK)_$$kind/shift.log; \
	    then echo "scan-shift-bad: the shift passed with a chain $$kind"; exit 1; fi; \
	    grep 'FAIL' $(SCAN_WORK)_$$kind/shift.log; \
	    grep -q '^SCAN SHIFT FAIL: 1 of 16 chains' $(SCAN_WORK)_$$kind/shift.log || exit 1; \
	done; echo 'scan-shift-bad: both broken chains found'

# X check on the RTL with the kit's cell and SRAM models
XCHECK_RTL ?= $(sort $(wildcard rtl/*.v))
XCHECK_WORK ?= $(DFT_BUILD)/xcheck
XCHECK_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
XCHECK_SIM = poppy sim -f files.f --top rdo_xcheck --seed 1 -nospecify --threads $(DFT_THREADS) \
    --build-threads $(DFT_THREADS)

# Passes only on exit 0 with the closing line printed, so a run cut short fails
xcheck:
	mkdir -p $(XCHECK_WORK)
	printf '%s\n' $(abspath scripts/xcheck.sv $(XCHECK_RTL)) $(XCHECK_MODELS) > $(XCHECK_WORK)/files.f
	cd $(XCHECK_WORK) && $(XCHECK_SIM) > xcheck.log 2>&1; \
	    status=$$?; grep -m 20 -A1 'ERROR' xcheck.log; grep '^XCHECK done' xcheck.log; \
	    if [ $$status -eq 0 ] && grep -q '^XCHECK done' xcheck.log; then echo 'XCHECK PASS'; \
	    else echo "XCHECK FAIL: see $(XCHECK_WORK)/xcheck.log"; exit 1; fi

# Without reset the check must report unknown control outputs
xcheck-bad:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck XCHECK_WORK=$(XCHECK_WORK)_bad \
	    XCHECK_SIM='$(XCHECK_SIM) +skip_reset' > /dev/null 2>&1 && \
	    { echo 'xcheck-bad: the X check passed without reset'; exit 1; } || true
	@grep -m 4 'ERROR' $(XCHECK_WORK)_bad/xcheck.log
	@grep -q 'ERROR.* is x* in reset' $(XCHECK_WORK)_bad/xcheck.log && echo 'xcheck-bad: unknown outputs found without reset'

# X check on the routed netlist, run from x with the kit's cell models
XCHECK_NETLIST ?= $(RESULTS)/6_final.v
XCHECK_FINAL_WORK ?= $(DFT_BUILD)/xcheck_final

xcheck-final: $(XCHECK_NETLIST)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck XCHECK_RTL=$(XCHECK_NETLIST) \
	    XCHECK_WORK=$(XCHECK_FINAL_WORK)

# With scan_out[0] read from a flop that reset leaves alone, the check must report that bit unknown in reset
xcheck-final-bad: $(XCHECK_NETLIST)
	mkdir -p $(XCHECK_FINAL_WORK)_bad
	python3 tests/dft/end_without_reset.py --netlist $(XCHECK_NETLIST) --chains $(SCAN_CHAINS) --chain 0 \
	    -o $(XCHECK_FINAL_WORK)_bad/netlist.v
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck XCHECK_RTL=$(XCHECK_FINAL_WORK)_bad/netlist.v \
	    XCHECK_WORK=$(XCHECK_FINAL_WORK)_bad > /dev/null 2>&1 && \
	    { echo 'xcheck-final-bad: the X check passed with scan_out[0] on a flop without reset'; exit 1; } || true
	@grep -m 2 'ERROR' $(XCHECK_FINAL_WORK)_bad/xcheck.log
	@grep -Eq 'ERROR.* scan_out is [01]{15}x in reset' $(XCHECK_FINAL_WORK)_bad/xcheck.log && \
	    echo 'xcheck-final-bad: scan_out[0] unknown in reset'

include tools/eqcheck.mk
include tools/bist.mk
