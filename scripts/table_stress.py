#!/usr/bin/env python3
"""Handle table stress runs: the compare-and-clear's issue wait at the table's ports, and the table's contents."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BOUND = 12
TABLE = "rtl/handle_table.sv"
# The table's clock gates are kit cells, so the unit bench brings a model of them
SOURCES = [
    "rtl/timer_pkg.sv",
    "tb/kit_clock_gate.sv",
    "rtl/clock_gate.sv",
    "tb/macros/fakeram_256x64.v",
    "rtl/sram_1p_256x64.sv",
    TABLE,
    "tb/handle_table_tb.sv",
]
# Ops on one word one every 4 cycles, alone and with other ops on its macro, then random traffic
RUNS = [
    "+test=one_word +seed=1 +hold=0",
    "+test=one_word +seed=2 +hold=10",
    "+test=crowded +seed=3 +hold=10",
    "+test=crowded +seed=4 +hold=60",
    "+test=random +seed=5 +hold=5 +reset_at=100000",
    "+test=random +seed=6 +hold=30",
]
RESULT = re.compile(r"(?m)^RESULT (.*)$")
ERROR_LIMIT = 1000
COLUMNS = [("ops", 7), ("scans", 7), ("matched", 7), ("past_force", 6), ("longest", 8)]


def build(folder, table):
    folder.mkdir(parents=True, exist_ok=True)
    sources = [str(table) if name == TABLE else str(ROOT / name) for name in SOURCES]
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "handle_table_tb", "--Mdir", str(folder), "-o", "bench", "-j", "4", *sources]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(done.stdout + done.stderr)
    if done.returncode:
        errors = [line for line in (done.stdout + done.stderr).splitlines() if line.startswith("%Error")]
        raise RuntimeError(f"the bench does not build: {errors[0] if errors else 'see ' + str(folder / 'build.log')}")


def run(folder, plusargs):
    """One run: its fields from the RESULT line, whether it passed, and its error lines."""
    # A failed RTL assertion would stop the run at once, before the bench's own check of the
    # same cycle has printed, so the run goes on and the assertion counts from the log.
    command = [str(folder / "bench"), *plusargs.split(), f"+verilator+error+limit+{ERROR_LIMIT}"]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    text = done.stdout + done.stderr
    name = re.sub(r"\W+", "_", plusargs).strip("_")
    (folder / f"{name}.log").write_text(text)
    match = RESULT.search(text)
    fields = dict(item.split("=", 1) for item in match.group(1).split()) if match else {}
    lines = text.splitlines()
    errors = [line for line in lines if line.startswith("ERROR") or line.startswith("%Error") or "Assertion" in line]
    passed = (done.returncode == 0 and match is not None and "BENCH PASS" in lines and "BENCH FAIL" not in text
              and not errors)
    if not match:
        errors.append(f"no result line, exit {done.returncode}, see {folder / name}.log")
    return fields, passed, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--rtl", type=Path, help="another copy of the handle table to run instead of " + TABLE)
    source.add_argument("--commit", help="run the handle table of this commit, taken from git")
    parser.add_argument("--expect-fail", action="store_true",
                        help="a bad input: pass only if the bench sees a wait over the bound")
    parser.add_argument("--out", type=Path, help="build folder")
    arguments = parser.parse_args()

    folder = (arguments.out or ROOT / "build" / "tb" / ("table_stress_bad" if arguments.expect_fail
                                                         else "table_stress")).resolve()
    table = ROOT / TABLE
    start = time.monotonic()
    try:
        if arguments.commit:
            folder.mkdir(parents=True, exist_ok=True)
            table = folder / "handle_table.sv"
            shown = subprocess.run(["git", "show", f"{arguments.commit}:{TABLE}"], cwd=ROOT, capture_output=True,
                                   text=True)
            if shown.returncode:
                raise RuntimeError(f"git show {arguments.commit}:{TABLE}: {shown.stderr.strip()}")
            table.write_text(shown.stdout)
        elif arguments.rtl:
            table = arguments.rtl.resolve()
        print(f"building {table} with tb/handle_table_tb.sv in {folder}")
        build(folder, table)
        results = [(plusargs, *run(folder, plusargs)) for plusargs in RUNS]
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL: table stress cannot run: {error}")
        return 2

    print(f"{'run':44s} {'ops':>7s} {'c-and-c':>7s} {'matched':>7s} {'over 5':>6s} {'longest':>8s}  result")
    for plusargs, fields, passed, _ in results:
        figures = " ".join(f"{fields.get(key, '-'):>{width}s}" for key, width in COLUMNS)
        print(f"{plusargs:44s} {figures}  {'pass' if passed else 'FAIL'}")
    for plusargs, _, passed, errors in results:
        if not passed:
            print(f"{plusargs}:")
            for line in errors[:5] or ["failed with no error line, see its log"]:
                print(f"    {line}")

    longest = max(int(fields.get("longest", 0)) for _, fields, _, _ in results)
    failed = [plusargs for plusargs, _, passed, _ in results if not passed]
    seconds = time.monotonic() - start
    if arguments.expect_fail:
        caught = [plusargs for plusargs, fields, passed, errors in results
                  if not passed and any(f"not taken within {BOUND} cycles" in line for line in errors)]
        if caught:
            print(f"PASS: the bench fails this table as expected, in {len(caught)} of {len(RUNS)} runs: "
                  f"a compare-and-clear waited {longest} cycles against the bound of {BOUND} ({seconds:.0f} s)")
            return 0
        print(f"FAIL: the bench did not see a compare-and-clear wait over {BOUND} cycles on this table "
              f"(longest {longest}, {len(failed)} runs failed)")
        return 1
    if failed:
        print(f"FAIL: {len(failed)} of {len(RUNS)} runs failed, longest compare-and-clear wait {longest} cycles "
              f"against the bound of {BOUND} ({seconds:.0f} s)")
        return 1
    print(f"PASS: {len(RUNS)} runs of the handle table, longest compare-and-clear wait {longest} cycles, "
          f"within the bound of {BOUND} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
