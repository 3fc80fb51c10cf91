# The testbench's BIST runs on the routed netlist, on the simulator

BIST_NETLIST ?= $(RESULTS)/6_final.v
BIST_WORK ?= $(DFT_BUILD)/bist_final
BIST_SELECT ?= \+test=bist\b
BIST_RUNS ?= 3
BIST_TIMEOUT ?= 1800
BIST_BENCH = python3 scripts/bench_netlist.py --select '$(BIST_SELECT)' --runs $(BIST_RUNS) --timeout $(BIST_TIMEOUT) \
    --liberty $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    --model $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    --model $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    --simulator 'poppy sim -f {files} --top {top} {plusargs} --threads $(DFT_THREADS) --build-threads $(DFT_THREADS)'

.PHONY: bist-final bist-final-bad

bist-final:
	$(BIST_BENCH) --netlist $(BIST_NETLIST) --work $(BIST_WORK)

# With bank store 5 unable to write in BIST, the clean run and the 55555 fault run must fail
bist-final-bad:
	@mkdir -p $(BIST_WORK)_bad
	python3 tests/bist/tie_pin.py --netlist $(BIST_NETLIST) --case tests/cases/bist_stuck_write.txt \
	    -o $(BIST_WORK)_bad/netlist.v
	@if $(BIST_BENCH) --netlist $(BIST_WORK)_bad/netlist.v --work $(BIST_WORK)_bad > $(BIST_WORK)_bad/bench.log; \
	then cat $(BIST_WORK)_bad/bench.log; echo 'bist-final-bad: every BIST run passed with a stuck write enable'; exit 1; fi
	@grep -E 'FAIL|PASS' $(BIST_WORK)_bad/bench.log
	@grep -q '^test_bist_seed_9: FAIL' $(BIST_WORK)_bad/bench.log && \
	    grep -q '^test_bist_bist_fault_mask_55555_seed_12: FAIL' $(BIST_WORK)_bad/bench.log && \
	    echo 'bist-final-bad: the stuck write enable fails the BIST runs' || \
	    { echo 'bist-final-bad: the expected runs did not fail'; exit 1; }
