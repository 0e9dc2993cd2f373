#!/usr/bin/env bash
# Checks run on every landing; a failing step listed in signoff/pending counts as open
set -u
cd "$(dirname "$0")/.."
THREADS=${THREADS:-8}
mkdir -p build/ci
passed=0
failed=0
open=0

listed() {
    grep -qs "^$1[[:space:]]" signoff/pending
}

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
        return
    fi
    if listed "$name"; then
        open=$((open + 1))
        echo "OPEN $name ($((SECONDS - start)) s), listed in pending:"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    fi
    tail -n 15 "$log" | sed 's/^/    /'
}

step model_tests python3 -m pytest -q model
step cases_current python3 model/cases.py --check
step bump_sources_current python3 scripts/bump_sources.py --check
step bank_latency python3 scripts/bank_latency.py
step bank_latency_fails bash -c '! python3 scripts/bank_latency.py --table tests/cases/bank_latency_bad.txt'
step table_stress make -s table-stress
step table_stress_fails make -s table-stress-fails
step macro_views python3 scripts/macro_power_view.py --out build/macros
step macro_views_fails make -s macro-views-fails
step signoff_function signoff run signoff/timer_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function
step flow_place make -s place THREADS="$THREADS"
step signoff_early signoff run signoff/timer_slice.toml --early build/flow/place.odb --out build/signoff/ci_early
step floorplan_targets python3 scripts/check_floorplan.py --def build/flow/place.def --config flow/config.mk
step floorplan_check_fails bash -c '! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config flow/config.mk'

echo "open: $open step(s) listed in pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
