#!/usr/bin/env bash
# Bench runs held to the requirements' register-port reset rule and to far appends at two in three (+strict)
set -u
cd "$(dirname "$0")/.."
out=${BENCH_STRICT_OUT:-build/bench_strict}
mkdir -p "$out"

# Sources as in design.json's bench, with the project's models of the kit's clock gate and macros
if ! sources=$(python3 -c '
import json
design = json.load(open("design.json"))
print(design["bench"]["top"])
print("\n".join(design["files"] + design["bench"]["files"]))
'); then
    echo "FAIL bench_strict: design.json gives no bench"
    exit 1
fi
top=$(head -n 1 <<<"$sources")
mapfile -t files < <(tail -n +2 <<<"$sources")

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
        --x-initial unique --x-assign unique -j 3 --top-module "$top" --Mdir "$out/obj" -o bench \
        -Itb -Irtl tb/kit_clock_gate.sv tb/macros/fakeram_256x64.v tb/macros/fakeregfile_128x64.v \
        "${files[@]}" >"$out/build.log" 2>&1; then
    echo "FAIL bench_strict: the bench does not build, see $out/build.log"
    grep -m 3 '^%Error' "$out/build.log"
    exit 1
fi

# The bench's last line comes before Verilator's closing report, whose lines begin with "- "
failed=0
for test in resets far_spread; do
    log=$out/$test.log
    timeout 300 "$out/obj/bench" +test=$test +strict >"$log" 2>&1
    status=$?
    last=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1)
    grep -e '^NOTE far spread' -e '^NOTE register port' -e '^ERROR' "$log" | sed "s/^/    /"
    if [[ $status -eq 0 && $last == "BENCH PASS" ]]; then
        echo "PASS bench_strict $test"
    else
        echo "FAIL bench_strict $test (exit $status): ${last:-no output}"
        failed=1
    fi
done
exit $failed
