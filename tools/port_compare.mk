# Output ports of every bench run in the simulator: release 1.3's RTL, taken from its commit, against rtl/
PORT_BASE_COMMIT ?= 765779c
PORT_WORK ?= build/port_compare
PORT_RTL ?= $(sort $(wildcard rtl/*.v))
PORT_COMMON = scripts/port_trace.sv tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    tb/rdo_model.sv tb/rdo_tb.sv
PORT_SIM = poppy sim -f {files} --top rdo_tb --top rdo_port_trace -nospecify --seed 1 {plusargs} --threads 1 --build-threads 1

port-compare:
	rm -rf $(PORT_WORK) && mkdir -p $(PORT_WORK)/base
	git archive $(PORT_BASE_COMMIT) rtl | tar -x -C $(PORT_WORK)/base
	python3 scripts/port_compare.py --design design.json --base-rtl $$(ls $(PORT_WORK)/base/rtl/*.v | sort) \
	    --rtl $(PORT_RTL) --common $(PORT_COMMON) --simulator '$(PORT_SIM)' --work $(PORT_WORK) --jobs 6

# A close register gate enabled one cycle late must show at the ports
PORT_BAD_PATCH = tests/cases/port_compare_late_enable.patch

port-compare-bad:
	rm -rf $(PORT_WORK)_bad && mkdir -p $(PORT_WORK)_bad/rtl
	cp rtl/*.v $(PORT_WORK)_bad/rtl/
	patch -s -d $(PORT_WORK)_bad -p1 < $(PORT_BAD_PATCH)
	@if $(MAKE) --no-print-directory port-compare PORT_WORK=$(PORT_WORK)_bad/work \
	    PORT_RTL="$$(ls $(PORT_WORK)_bad/rtl/*.v | sort | tr '\n' ' ')" > $(PORT_WORK)_bad/run.log 2>&1; \
	then cat $(PORT_WORK)_bad/run.log; echo 'port-compare-bad: the late enable passed'; exit 1; fi
	@grep 'DIFFERENT' $(PORT_WORK)_bad/run.log | head -3
	@grep -q '^PORT COMPARE FAIL' $(PORT_WORK)_bad/run.log && echo 'port-compare-bad: failed as expected'
