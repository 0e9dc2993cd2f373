#!/usr/bin/env python3
"""Wheel bank access latency, from the crossbar's request register to the scanner register."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BANKS = 8
BOUND = 8
# The bank's clock gate is a kit cell, so the unit bench brings a model of it
SOURCES = [
    "rtl/timer_pkg.sv",
    "tb/kit_clock_gate.sv",
    "rtl/clock_gate.sv",
    "tb/macros/fakeregfile_128x64.v",
    "rtl/sram_2p_128x64.sv",
    "rtl/wheel_bank.sv",
    "rtl/wheel_crossbar.sv",
    "tb/wheel_crossbar_tb.sv",
]


def simulate(folder):
    folder.mkdir(parents=True, exist_ok=True)
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "wheel_crossbar_tb", "--Mdir", str(folder), "-o", "bench", "-j", "4",
             *[str(ROOT / name) for name in SOURCES]]
    done = subprocess.run(build, cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(done.stdout + done.stderr)
    if done.returncode:
        errors = [line for line in (done.stdout + done.stderr).splitlines() if line.startswith("%Error")]
        sys.exit(f"the unit bench does not build: {errors[0] if errors else 'see ' + str(folder / 'build.log')}")
    run = subprocess.run([str(folder / "bench")], cwd=ROOT, capture_output=True, text=True, timeout=300)
    (folder / "run.log").write_text(run.stdout + run.stderr)
    return run.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", type=Path, help="judge a saved bench output instead of simulating")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "tb" / "bank_latency", help="build folder")
    arguments = parser.parse_args()

    text = arguments.table.read_text() if arguments.table else simulate(arguments.out)
    latency = {int(bank): int(cycles) for bank, cycles in re.findall(r"^BANK (\d+) LATENCY (-?\d+)$", text, re.M)}

    print("bank  latency (cycles)")
    for bank in sorted(latency):
        print(f"{bank:4d}  {latency[bank]:7d}")

    problems = []
    if "BENCH PASS" not in text:
        problems.append("the unit bench did not pass (data read back or a read never returned)")
    if sorted(latency) != list(range(BANKS)):
        problems.append(f"the table has {len(latency)} banks, not {BANKS}")
    values = set(latency.values())
    if len(values) > 1:
        problems.append(f"the banks differ: {sorted(values)} cycles")
    if any(cycles > BOUND or cycles < 1 for cycles in values):
        problems.append(f"a latency lies outside 1 to {BOUND} cycles")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        return 1
    print(f"PASS: all {BANKS} banks take {values.pop()} cycles, within the bound of {BOUND}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
