# Equivalence of a mutant with the RTL, for survivors of the mutant draw that no bench run can catch
# (included from the Makefile, which names each proof as PROOF_<number> = patch [units of a cut], and the
# modules that it cuts out as PROOF_CUT_<number>)

KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PROOF_BUILD ?= build/proofs
PROOF_THREADS ?= 3
PROOF_BUDGET ?= 3600
PROOF_SEARCH ?= 3200
PROOF_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
proof_comma := ,
PROOF_LIBERTY_LIST = $(subst ' ','$(proof_comma) ',$(patsubst %,'%',$(strip $(PROOF_LIBERTY))))

# Both sides are read by the same script into Yosys's gate cells, so their registers keep one set of
# names. Undriven bits and x (out-of-range reads) become 0 on both sides alike. Modules in $(4) are cut
# out: their outputs become inputs and their inputs outputs of the design.
PROOF_NETLIST = yosys -q -l $(2).log -p "read_verilog -sv $(1); \
    $(foreach lib,$(PROOF_LIBERTY),read_liberty -lib $(lib);) \
    hierarchy -check -top $(3); proc; $(if $(4),blackbox $(patsubst %,*%*,$(4));) flatten; \
    memory -nomap; memory_map; opt_clean; $(if $(4),expose -evert $(patsubst %,t:*%*,$(4));) techmap; \
    setundef -undriven -zero; setundef -zero; opt_clean; write_verilog -noattr -noexpr $(2)" > /dev/null 2>&1

# A proof runs on the whole block, or on a cut of a few units that holds the reason why the mutant
# shows nowhere; a cut has the core clock and reset alone. The run ends with the checker's verdict,
# and only its exit 0 passes. It refuses a path through the build link and inputs in its own folder,
# so it runs in the resolved folder with both netlists one folder below.
mutant-proof-%:
	@test -n "$(PROOF_$*)" || { echo "mutant-proof-$*: no PROOF_$* names a patch"; exit 1; }
	@patch=$(firstword $(PROOF_$*)); units="$(wordlist 2,99,$(PROOF_$*))"; work=$(PROOF_BUILD)/$*; \
	test -f $$patch || { echo "mutant-proof-$*: no patch $$patch"; exit 1; }; \
	rm -rf $$work && mkdir -p $$work/golden $$work/mutant $$work/run/in && \
	cp -r rtl $$work/golden/ && cp -r rtl $$work/mutant/ && \
	patch -s -p1 -d $$work/mutant < $$patch || { echo "mutant-proof-$*: $$patch does not apply"; exit 1; }; \
	if [ -n "$$units" ]; then top=proof_top; clocks="['clk']"; reset="{rst_n: 0}"; \
	else top=rdo_top; clocks="['clk', 'pclk']"; reset="{rst_n: 0, presetn: 0}"; fi; \
	for side in golden mutant; do \
	    files="$$work/$$side/rtl/*.v"; \
	    if [ -n "$$units" ]; then \
	        python3 scripts/proof_top.py --name proof_top --rtl $$work/$$side/rtl \
	            $$(for unit in $$units; do echo --unit $$unit; done) -o $$work/$$side/proof_top.v > /dev/null || exit 1; \
	        files="$$files $$work/$$side/proof_top.v"; \
	    fi; \
	    $(call PROOF_NETLIST,$$files,$$work/run/in/$$side.v,$$top,$(PROOF_CUT_$*)) || { echo "mutant-proof-$*: $$side netlist failed, see $$work/run/in/$$side.v.log"; exit 1; }; \
	done; \
	sed -e "s|@TOP@|$$top|" -e "s|@LIBERTY@|$(PROOF_LIBERTY_LIST)|" -e "s|@RESET@|$$reset|" \
	    -e "s|@CLOCKS@|$$clocks|" -e 's|@THREADS@|$(PROOF_THREADS)|' -e 's|@BUDGET@|$(PROOF_BUDGET)|' \
	    tools/mutant_proof_job.yaml > $$work/run/job.yaml; \
	cd "$$(cd $$work/run && pwd -P)" && EQCHECK_SEARCH_S=$(PROOF_SEARCH) eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep -h 'Verdict' eqcheck.out | sed 's/.*\] //'; \
	if [ $$status -eq 0 ]; then echo "MUTANT PROOF $* PASS"; \
	else echo "MUTANT PROOF $* FAIL (exit $$status): see $$work/run/eqcheck.out"; exit 1; fi

# A change that the outputs show must fail the proof with a difference
mutant-proof-bad:
	@mkdir -p $(PROOF_BUILD)
	@$(MAKE) --no-print-directory mutant-proof-BAD PROOF_BUDGET=900 > $(PROOF_BUILD)/bad.log 2>&1 \
	    && { cat $(PROOF_BUILD)/bad.log; echo 'mutant-proof-bad: the proof passed a change that the outputs show'; exit 1; } || true
	@cat $(PROOF_BUILD)/bad.log
	@grep -q 'NOT-EQUIVALENT (exit 1)' $(PROOF_BUILD)/BAD/run/eqcheck.out && echo 'mutant-proof-bad: difference found'
