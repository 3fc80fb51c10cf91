# Scan shift and X check on the simulator (included from the Makefile)

KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_NETLIST ?= build/rdo/final.v
SCAN_CHAINS ?= build/rdo/scan_chains.txt
SCAN_WORK ?= build/scan_shift
SCAN_LIBERTY ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib

# Two threads: the shift runs beside other jobs on a shared machine
.PHONY: scan-shift
scan-shift:
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    $(addprefix --liberty ,$(SCAN_LIBERTY)) --work $(SCAN_WORK) \
	    --simulator 'poppy sim -f {files} --top {top} --threads 2'

XCHECK_RTL ?= $(wildcard rtl/*.v)
XCHECK_WORK ?= build/xcheck
XCHECK_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Passes only on exit 0 with the closing line printed, so a run cut short fails
.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_WORK)
	printf '%s\n' $(abspath scripts/xcheck.sv $(XCHECK_RTL)) $(XCHECK_MODELS) > $(XCHECK_WORK)/files.f
	cd $(XCHECK_WORK) && poppy sim -f files.f --top rdo_xcheck --seed 1 -nospecify --threads 2 > xcheck.log 2>&1; \
	    status=$$?; grep -m 20 'ERROR' xcheck.log; \
	    if [ $$status -eq 0 ] && grep -q '^XCHECK done' xcheck.log; then echo 'XCHECK PASS'; \
	    else echo "XCHECK FAIL: see $(XCHECK_WORK)/xcheck.log"; exit 1; fi
