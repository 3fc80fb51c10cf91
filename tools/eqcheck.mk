# Equivalence of the layout netlist with the RTL (included from tools/scan.mk)

EQ_NETLIST ?= $(DFT_NETLIST)
EQ_STAGES ?= $(BUILD)/synth/stages
EQ_WORK ?= $(DFT_BUILD)/eqcheck
EQ_RTL ?= $(sort $(wildcard rtl/*.v))
EQ_THREADS ?= 3
EQ_BUDGET ?= 1800
NUM_BANKS ?= 16
EQ_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
comma := ,
EQ_LIBERTY_LIST = $(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(EQ_LIBERTY))))

.PHONY: equivalence equivalence-bad

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the resolved
# work folder with the reference, the netlist copy and the synthesis stages one folder below. The stages
# only guide the search, so a run without them proves as much.
# Scan is held off (scan_en and test_mode at 0), and scan_out leaves the reference and the netlist copy.
equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_WORK) && mkdir -p $(EQ_WORK)/in
	gatesyn ref --top rdo_top $(addprefix --lib ,$(EQ_LIBERTY)) -G NUM_BANKS=$(NUM_BANKS) --remove-port scan_out \
	    --findings $(EQ_WORK)/in/ref.findings --threads $(EQ_THREADS) -o $(EQ_WORK)/in/ref.v $(EQ_RTL) \
	    > $(EQ_WORK)/ref.log 2>&1 || { cat $(EQ_WORK)/ref.log; exit 1; }
	sed -e '/^module rdo_top/,/);/{/^ *scan_out,$$/d}' -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
	    $(EQ_NETLIST) > $(EQ_WORK)/in/net.v
	@if grep -q -e '^ *scan_out[,)]' -e 'output.*scan_out' $(EQ_WORK)/in/net.v; then \
	    echo "eqcheck: scan_out is still a port of $(EQ_WORK)/in/net.v"; exit 1; fi
	if [ -f $(EQ_STAGES)/ladder.txt ]; then cp -r $(EQ_STAGES) $(EQ_WORK)/in/stages; \
	else echo "eqcheck: no synthesis stages in $(EQ_STAGES), so the search runs without hints"; fi
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY_LIST)|" -e 's|@THREADS@|$(EQ_THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET)|' \
	    -e "$$([ -d $(EQ_WORK)/in/stages ] || echo '/^hints:/d')" tools/eqcheck_job.yaml > $(EQ_WORK)/job.yaml
	cd "$$(cd $(EQ_WORK) && pwd -P)" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -h 'Verdict' eqcheck.out; \
	    if [ $$status -eq 0 ]; then echo 'EQCHECK PASS'; \
	    else echo "EQCHECK FAIL (exit $$status): see $(EQ_WORK)/eqcheck.out"; exit 1; fi

# The gate before apb_pready given the opposite function: the check must find the difference
equivalence-bad: $(EQ_NETLIST)
	mkdir -p $(DFT_BUILD)
	python3 tests/dft/swap_gate.py --netlist $(EQ_NETLIST) -o $(DFT_BUILD)/eqcheck_bad.v
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence EQ_NETLIST=$(DFT_BUILD)/eqcheck_bad.v \
	    EQ_WORK=$(EQ_WORK)_bad && { echo 'equivalence-bad: the check passed a changed gate'; exit 1; } || true
	@grep -h 'suspect' $(EQ_WORK)_bad/eqcheck.out | sed 's/.*diagnosis: //'
	@grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQ_WORK)_bad/eqcheck.out && echo 'equivalence-bad: difference found'
