#!/usr/bin/env bash
# Whole sign-off: every check of the sign-off command, then the project's own checks on the final layout
set -u
cd "$(dirname "$0")/.."
THREADS=${THREADS:-4}
LAYOUT=build/flow
LOGS=build/signoff_all
mkdir -p "$LOGS"
passed=0
failed=0
open=0

listed() {
    grep -qs "^$1[[:space:]]" signoff/pending
}

step() {
    local name=$1
    shift
    local log=$LOGS/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    elif listed "$name"; then
        open=$((open + 1))
        echo "OPEN $name ($((SECONDS - start)) s), listed in pending, $log"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), $log"
    fi
}

# Power views of the fake SRAMs, which the configuration names
step macro_views python3 scripts/macro_power_view.py --out build/macros

# Sign-off command
# The command nets its own pending rows (SIGNOFF OPEN exits 0), so this step is never looked up there.
# The first whole run writes runs/signoff.csv, the record that later runs are held to; after a change
# that moves the figures, RECORD=1 writes it again.
record=()
if [ "${RECORD:-0}" = 1 ] || [ ! -f runs/signoff.csv ]; then
    record=(--record)
fi
start=$SECONDS
if signoff run signoff/timer_slice.toml -j "$THREADS" "${record[@]}" >"$LOGS/signoff.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS signoff ($((SECONDS - start)) s), $(tail -n 1 "$LOGS/signoff.log")"
else
    failed=$((failed + 1))
    echo "FAIL signoff ($((SECONDS - start)) s), $(tail -n 1 "$LOGS/signoff.log")"
fi

# Netlist simulations
step scan_shift python3 scripts/scan_shift_sim.py --netlist $LAYOUT/final.v --chains $LAYOUT/scan_chains.txt
step four_state python3 scripts/four_state_sim.py --netlist $LAYOUT/final.v
step bank_latency python3 scripts/bank_latency.py
step bank_latency_netlist python3 scripts/bank_latency.py --netlist $LAYOUT/final.v

# Layout targets
# The floorplan's 48% holds for the placed cells, before the tree, hold buffers and fill, so the
# targets are judged on the placed DEF.
step floorplan_targets python3 scripts/check_floorplan.py --def $LAYOUT/place.def --config flow/config.mk

# The 48% utilization of the specification is the figure after synthesis and scan, which the
# floorplan check holds at placement. The tree and hold buffers add to it, so here it is reported
# and only the SLVT share is judged.
step cell_mix python3 scripts/cell_mix.py --odb $LAYOUT/final.odb

# Design review row T5: the fill of each pin channel in the final layout
step channel_fill python3 scripts/channel_fill.py --def $LAYOUT/final.def

# Timing models against the routed block at each corner, and the view checks on their bad inputs
step timing_model make -s timing-model-check timing-model-check-fails abstract-check-fails THREADS="$THREADS"

echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
