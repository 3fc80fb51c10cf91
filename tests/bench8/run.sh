#!/bin/bash
# Runs the testbench against rdo_top built with NUM_BANKS = 8, with the expectations of that build
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# sources and output folder, by default those of the release in the repository
rtl_dir=${BENCH8_RTL:-rtl}
tb_dir=${BENCH8_TB:-tb}
out=${BENCH8_OUT:-build/bench8}
mkdir -p "$out"

# the bench with the parameter set on the design instance
sed 's/^\( *\)rdo_top dut (/\1rdo_top #(.NUM_BANKS(8)) dut (/' "$tb_dir/rdo_tb.sv" > "$out/rdo_tb.sv"
if ! grep -q 'rdo_top #(.NUM_BANKS(8)) dut (' "$out/rdo_tb.sv"; then
    echo "bench8: the design instance was not found in $tb_dir/rdo_tb.sv"
    exit 1
fi

# clock gate and mux cells for the simulator, since the kit's models use primitives
cat > "$out/sg13g2_mux2_1.v" <<'CELL'
module sg13g2_mux2_1 (output X, input A0, input A1, input S);
    assign X = S ? A1 : A0;
endmodule
CELL
cat > "$out/sg13g2_slgcp_1.v" <<'CELL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
    reg enable_latch;
    always_latch
        if (!CLK)
            enable_latch = GATE | SCE;
    assign GCLK = CLK & enable_latch;
endmodule
CELL

# design files in the order that design.json gives, taken from the RTL folder
rtl=$(python3 -c '
import glob, json, sys
design = json.load(open("design.json"))
for pattern in design["files"]:
    for name in sorted(glob.glob(sys.argv[1] + pattern[len("rtl"):])):
        print(name)
' "$rtl_dir")
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
    --top-module rdo_tb -Mdir "$out/obj" \
    "$out/sg13g2_slgcp_1.v" "$out/sg13g2_mux2_1.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$tb_dir/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$tb_dir/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    $rtl "$tb_dir/rdo_model.sv" "$out/rdo_tb.sv" > "$out/build.log" 2>&1 || {
    grep -A4 '%Error' "$out/build.log" | head -40
    echo "bench8: build failed, see $out/build.log"
    exit 1
}

# the same runs as design.json, with 8-bank expectations (128 cells a bus, half the sustained ingest)
runs=(
    "+test=workload +seed=1"
    "+test=roi +seed=2"
    "+test=credits +seed=3"
    "+test=full +seed=4"
    "+test=protocol +seed=5"
    "+test=backpressure +seed=6"
    "+test=refuse +seed=7"
    "+test=apb +seed=8"
    "+test=bist +seed=9"
    "+test=bist +bist_fault=5 +seed=10"
    "+test=bist +bist_fault=17 +seed=13"
    "+test=reset +seed=11"
)

# the column bus disable, where the bench has it; in the sustained run bus 7 is off and bus 6 of the
# same bank keeps its rate
if grep -q '"disable_sustained"' "$out/rdo_tb.sv"; then
    runs+=(
        "+test=silent +seed=21"
        "+test=disable_traffic +seed=22"
        "+test=disable_reset +seed=23"
        "+test=disable_all +seed=24"
        "+test=disable_bist +seed=25"
        "+test=disable_sustained +seed=26"
    )
fi
# tests that the patched bench gained later: the lag of a tag issued again, two and three stuck buses, and
# rejects after a clear in traffic
if grep -q '"disable_lag"' "$out/rdo_tb.sv"; then
    runs+=("+test=disable_lag +seed=27")
fi
if grep -q '"silent_two"' "$out/rdo_tb.sv"; then
    runs+=("+test=silent_two +seed=28")
fi
if grep -q '"disable_clear"' "$out/rdo_tb.sv"; then
    runs+=("+test=disable_clear +seed=29")
fi
passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$out/$name.log"
    # shellcheck disable=SC2086
    timeout 300 "$out/obj/Vrdo_tb" $run +banks=8 +period_ns=6.25 > "$log" 2>&1 || true
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        passed=$((passed + 1))
        echo "pass $name $(grep '^FIGURE' "$log" || true)"
    else
        failed=$((failed + 1))
        echo "FAIL $name: $(grep -m 3 -E 'ERROR|BENCH FAIL' "$log" | tr '\n' ' ')"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
