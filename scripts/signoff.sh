#!/usr/bin/env bash
# Whole sign-off: the block from its sources to GDS, every sign-off check, then the project's own checks,
# for release 1.1 and then for its ECO, release 1.2
set -u
cd "$(dirname "$0")/.."
out=build/signoff/rdo
own=build/signoff/own
mkdir -p "$own"

# An own check's miss stands open when signoff/pending lists its key
pending() {
    grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

failed=""
own_check() {
    local key=$1
    shift
    if "$@" > "$own/$key.log" 2>&1; then
        echo "PASS  $key"
    elif pending "$key"; then
        echo "OPEN  $key (listed in signoff/pending), see $own/$key.log"
    else
        echo "FAIL  $key, see $own/$key.log"
        tail -n 15 "$own/$key.log"
        failed="$failed $key"
    fi
}

make final || exit 1

signoff run signoff/rdo.toml -j 8 --out "$out" ${SIGNOFF_ARGS:-} | tee build/signoff/rdo.verdict
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || ! grep -Eq '^SIGNOFF (PASS|OPEN)' build/signoff/rdo.verdict; then
    failed="$failed signoff"
fi

# Own checks on the signed-off layout and on sign-off's own files
own_check clock_tree_placed make --no-print-directory clock
own_check clock_tree make --no-print-directory clock-final CLOCK_SPEF_DIR="$out/parasitics"
own_check electromigration make --no-print-directory em EM_IR="$out/ir" EM_DEF="$out/layout/final.def"
own_check power_report make --no-print-directory power-report REPORT_OUT="$out"
own_check scan_shift make --no-print-directory scan-shift SCAN_NETLIST=build/rdo/orfs/results/ihp-sg13g2/rdo/base/6_final.v
own_check xcheck make --no-print-directory xcheck
own_check xcheck_final make --no-print-directory xcheck-final XCHECK_NETLIST=build/rdo/orfs/results/ihp-sg13g2/rdo/base/6_final.v
own_check equivalence make --no-print-directory equivalence EQ_NETLIST=build/rdo/orfs/results/ihp-sg13g2/rdo/base/6_final.v
own_check bist_final make --no-print-directory bist-final

# Release 1.2: the ECO on the routed block, its sign-off run and the same own checks on its database.
# The ECO's sign-off run reads the patched RTL's synthesis, which eco-final doesn't make.
eco_out=build/signoff/rdo_eco
if make eco-final && make eco-synth; then
    signoff run signoff/rdo_eco.toml -j 8 --out "$eco_out" ${SIGNOFF_ARGS:-} | tee build/signoff/rdo_eco.verdict
    status=${PIPESTATUS[0]}
    if [ "$status" -ne 0 ] || ! grep -Eq '^SIGNOFF (PASS|OPEN)' build/signoff/rdo_eco.verdict; then
        failed="$failed eco_signoff"
    fi

    own_check eco_clock_tree make --no-print-directory eco-clock-final ECO_SIGNOFF="$eco_out"
    own_check eco_electromigration make --no-print-directory eco-em ECO_SIGNOFF="$eco_out"
    own_check eco_power_report make --no-print-directory eco-power-report ECO_SIGNOFF="$eco_out"
    own_check eco_scan_shift make --no-print-directory eco-scan-shift
    own_check eco_xcheck make --no-print-directory eco-xcheck
    own_check eco_xcheck_final make --no-print-directory eco-xcheck-final
    own_check eco_equivalence make --no-print-directory eco-equivalence
    own_check eco_bist_final make --no-print-directory eco-bist-final
else
    echo "FAIL  eco_final: the ECO database or its synthesis was not built, so its sign-off and own checks did not run"
    failed="$failed eco_final"
fi

[ -z "$failed" ] || { echo "failed:$failed"; exit 1; }
echo "sign-off and own checks of both releases: nothing failed that signoff/pending doesn't list"
