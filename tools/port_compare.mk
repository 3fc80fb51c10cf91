# Output ports of every bench run in the simulator: release 1.3's RTL, taken from its commit, against rtl/
PORT_BASE_COMMIT ?= 765779c
PORT_WORK ?= build/port_compare
PORT_RTL ?= $(sort $(wildcard rtl/*.v))
PORT_COMMON = scripts/port_trace.sv scripts/sram_pin_check.sv tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    tb/rdo_model.sv tb/rdo_tb.sv
PORT_SIM = poppy sim -f {files} --top rdo_tb --top rdo_port_trace --top rdo_sram_pin_check -nospecify --seed 1 {plusargs} --threads 1 --build-threads 1

port-compare:
	rm -rf $(PORT_WORK) && mkdir -p $(PORT_WORK)/base
	git archive $(PORT_BASE_COMMIT) rtl | tar -x -C $(PORT_WORK)/base
	python3 scripts/port_compare.py --design design.json --base-rtl $$(ls $(PORT_WORK)/base/rtl/*.v | sort) \
	    --rtl $(PORT_RTL) --common $(PORT_COMMON) --simulator '$(PORT_SIM)' --work $(PORT_WORK) --jobs 6

# Each patch must fail: a close register gate enabled one cycle late shows at the ports, and mutant 93 of the
# sign-off draw (bank 12's BIST read enable stuck at 1) writes and reads one port in one access
PORT_BAD_CASES = tests/cases/port_compare_late_enable.patch:DIFFERENT tests/cases/port_compare_mutant93.patch:SRAM.PIN

port-compare-bad:
	@for case in $(PORT_BAD_CASES); do \
	    patch_file=$${case%%:*}; expected=$${case##*:}; name=$$(basename $$patch_file .patch); \
	    work=$(PORT_WORK)_bad/$$name; rm -rf $$work && mkdir -p $$work/rtl && cp rtl/*.v $$work/rtl/ && \
	    patch -s -d $$work -p1 < $$patch_file || exit 1; \
	    if $(MAKE) --no-print-directory port-compare PORT_WORK=$$work/work \
	        PORT_RTL="$$(ls $$work/rtl/*.v | sort | tr '\n' ' ')" > $$work/run.log 2>&1; \
	    then cat $$work/run.log; echo "port-compare-bad: $$name passed"; exit 1; fi; \
	    grep -rqE "$$expected" $$work/run.log $$work/work/*/sim.log || \
	        { cat $$work/run.log; echo "port-compare-bad: $$name failed without $$expected"; exit 1; }; \
	    echo "port-compare-bad: $$name failed as expected ($$expected)"; \
	done
