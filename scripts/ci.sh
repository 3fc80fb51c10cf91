#!/usr/bin/env bash
# Landing checks: sign-off's function checks beside the full-size flow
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

# sign-off's verdict line must say OPEN, PARTIAL or PASS
signoff_step() {
    local name=$1
    shift
    signoff run "$@" | tee "$log/$name.verdict"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log/$name.verdict"
}

# The function checks use six cores and the flow eight; they run side by side.
(
    step function signoff_step function signoff/rdo.toml --only lock,design,bench,mutants -j 6 --out build/signoff/rdo.function
    step bench8 bash tests/bench8/run.sh
    echo "$passed $failed$failures" > "$log/function.summary"
) &
function_job=$!

step flow make place
step floorplan make check
step early make early

wait "$function_job"
read -r function_passed function_failed function_failures < "$log/function.summary"
passed=$((passed + function_passed))
failed=$((failed + function_failed))
failures="$failures ${function_failures:-}"

[ "$failed" -eq 0 ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
