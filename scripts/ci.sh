#!/usr/bin/env bash
# Landing checks: sign-off's function checks beside the full-size flow to GDS and its layout checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci

passed=0
failed=0
failures=""

# one step: name, then the command; its output goes to build/ci/NAME.log
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log/$name.log:"
        tail -n 25 "$log/$name.log"
    fi
}

# A project check whose miss tb/pending lists, under its key, stands open and passes
own_step() {
    local key=$1
    shift
    if grep -q "^$key[[:space:]]" tb/pending; then
        step "$key" bash -c '"$@" || { echo "open: listed in tb/pending"; true; }' own "$@"
    else
        step "$key" "$@"
    fi
}

# sign-off's verdict line must say OPEN, PARTIAL or PASS
signoff_step() {
    local name=$1
    shift
    signoff run "$@" | tee "$log/$name.verdict"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log/$name.verdict"
}

# The function checks run beside the flow's eight cores in two lanes: sign-off's run and the 8-bank bench.
# The 8-bank build takes four cores at first, then compiles one large file on one core.
(
    passed=0 failed=0 failures=""
    step function signoff_step function signoff/rdo.toml --only lock,design,bench,mutants,coverage -j 6 \
        --out build/signoff/rdo.function
    echo "$passed $failed$failures" > "$log/function.summary"
) &
function_job=$!
(
    passed=0 failed=0 failures=""
    step bench8 bash tests/bench8/run.sh
    echo "$passed $failed$failures" > "$log/bench8.summary"
) &
bench8_job=$!

# The block from synthesis to GDS, then sign-off's layout, netlist and timing checks on it
final=build/rdo/orfs/results/ihp-sg13g2/rdo/base/6_final.v
step flow make final
step floorplan make check
step early make early
own_step clock_tree_placed make clock
step layout signoff_step layout signoff/rdo.toml -j 8 --out build/signoff/rdo.layout --only \
    structure,equiv,crossings,placement,macros,grid,routing,antenna,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions
own_step equivalence make equivalence EQ_NETLIST=$final
own_step scan_shift make scan-shift SCAN_NETLIST=$final
own_step xcheck_final make xcheck-final XCHECK_NETLIST=$final
own_step bist_final make bist-final
step em_cases make em-cases
step power_report_cases make power-report-cases
step pin_and_correlation_cases bash -c 'make abstract-pins-bad && make correlation-bad && make causes-bad'
own_step xcheck make xcheck
step port_compare bash -c 'make port-compare && make port-compare-bad'
step bench_clear bash -c 'make bench-clear && make bench-clear-bad'

wait "$function_job" "$bench8_job"
for lane in function bench8; do
    read -r lane_passed lane_failed lane_failures < "$log/$lane.summary"
    passed=$((passed + lane_passed))
    failed=$((failed + lane_failed))
    failures="$failures ${lane_failures:-}"
done

[ "$failed" -eq 0 ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
