#!/usr/bin/env bash
# Whole sign-off: every check of the sign-off command, then the project's own scripts
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
passed=0
failed=0

step() {
    local name=$1
    shift
    if "$@" >"build/signoff_all/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name (build/signoff_all/$name.log)"
    fi
}

step signoff signoff run signoff/timer_slice.toml --out build/signoff/timer_slice
step bank_latency_rtl python3 scripts/bank_latency.py
step scan_shift python3 scripts/scan_shift_sim.py --netlist build/flow/final.v
step four_state python3 scripts/four_state_sim.py --netlist build/flow/final.v
step floorplan_targets python3 scripts/check_floorplan.py --def build/flow/final.def --config flow/config.mk
step utilization_slvt python3 scripts/cell_mix.py --odb build/flow/final.odb

tail -n 1 build/signoff_all/signoff.log
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
