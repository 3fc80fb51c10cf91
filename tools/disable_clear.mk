# The disable_clear bench test in the simulator, on rtl/ and on release 1.4's RTL, in both builds

KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CLEAR_PATCH ?= tests/cases/disable_clear_tb.patch
CLEAR_RTL ?= rtl
CLEAR_WORK ?= build/bench_clear
CLEAR_BAD_WORK ?= build/bench_clear_bad
CLEAR_BAD_COMMIT ?= afbb68a
CLEAR_RUN ?= +test=disable_clear +seed=29
CLEAR_SECONDS ?= 600
CLEAR_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Copy of tb/ in folder $(1) with the test patched in, and the 8-bank bench beside it with NUM_BANKS set on
# the design instance as tests/bench8/run.sh sets it
define clear_bench
	mkdir -p $(1)
	cp -r tb $(1)/tb
	patch -s -d $(1) -p1 < $(CLEAR_PATCH)
	sed 's/^\( *\)rdo_top dut (/\1rdo_top #(.NUM_BANKS(8)) dut (/' $(1)/tb/rdo_tb.sv > $(1)/rdo_tb_8.sv
	grep -q 'rdo_top #(.NUM_BANKS(8)) dut (' $(1)/rdo_tb_8.sv
endef

# The test in folder $(1) on the RTL of folder $(2), both builds side by side; logs in $(1)/banks16 and $(1)/banks8
define clear_sims
	for banks in 16 8; do \
	    dir=$(1)/banks$$banks; bench=$(1)/tb/rdo_tb.sv; \
	    [ $$banks = 16 ] || bench=$(1)/rdo_tb_8.sv; \
	    mkdir -p $$dir && \
	    realpath $$(ls $(2)/*.v | sort) $(1)/tb/models/*.v $(CLEAR_MODELS) $(1)/tb/rdo_model.sv $$bench > $$dir/files.f && \
	    ( cd $$dir && timeout $(CLEAR_SECONDS) poppy sim -f files.f --top rdo_tb -nospecify --seed 1 \
	        $(CLEAR_RUN) +banks=$$banks --threads 1 --build-threads 1 > run.log 2>&1 ) & \
	done; wait
endef

.PHONY: bench-clear bench-clear-bad

bench-clear:
	rm -rf $(CLEAR_WORK)
	$(call clear_bench,$(CLEAR_WORK))
	$(call clear_sims,$(CLEAR_WORK),$(CLEAR_RTL))
	@status=0; for banks in 16 8; do \
	    log=$(CLEAR_WORK)/banks$$banks/run.log; \
	    if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "bench-clear: $$banks banks: $$(grep -m 1 '^test disable_clear passed' $$log)"; \
	    else \
	        echo "bench-clear: $$banks banks FAIL: $$(grep -m 3 -E 'ERROR|BENCH FAIL' $$log | tr '\n' ' ')"; status=1; \
	    fi; \
	done; exit $$status

# Release 1.4's lane waits for words that the disable dropped, so both builds must fail on tags still in use
bench-clear-bad:
	rm -rf $(CLEAR_BAD_WORK)
	$(call clear_bench,$(CLEAR_BAD_WORK))
	git archive $(CLEAR_BAD_COMMIT) rtl | tar -x -C $(CLEAR_BAD_WORK)
	$(call clear_sims,$(CLEAR_BAD_WORK),$(CLEAR_BAD_WORK)/rtl)
	@status=0; for banks in 16 8; do \
	    log=$(CLEAR_BAD_WORK)/banks$$banks/run.log; \
	    if grep -q '^BENCH FAIL' $$log && grep -q 'ERROR: .*disable clear: [0-9]* tags still in use' $$log; then \
	        echo "bench-clear-bad: $$banks banks failed as expected: $$(grep -m 1 'disable clear: [0-9]* tags still in use' $$log)"; \
	    else \
	        echo "bench-clear-bad: $$banks banks did not fail on tags still in use: $$(tail -n 1 $$log)"; status=1; \
	    fi; \
	done; exit $$status
