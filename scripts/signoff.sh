#!/usr/bin/env bash
# Whole sign-off: the block from its sources to GDS, every sign-off check, then the project's own checks
set -u
cd "$(dirname "$0")/.."
out=build/signoff/rdo
own=build/signoff/own
mkdir -p "$own"

# An own check's miss stands open when tb/pending lists its key
pending() {
    grep -q "^$1[[:space:]]" tb/pending 2>/dev/null
}

failed=""
own_check() {
    local key=$1
    shift
    if "$@" > "$own/$key.log" 2>&1; then
        echo "PASS  $key"
    elif pending "$key"; then
        echo "OPEN  $key (listed in tb/pending), see $own/$key.log"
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
own_check bench_clear make --no-print-directory bench-clear

[ -z "$failed" ] || { echo "failed:$failed"; exit 1; }
echo "sign-off and own checks: nothing failed that tb/pending doesn't list"
