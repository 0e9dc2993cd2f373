#!/usr/bin/env python3
"""Utilization, threshold mix and cell counts by unit of a timer slice database."""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

UNITS = ["u_ingress", "u_table", "u_occupancy", "u_crossbar", "u_scanner", "u_stager", "u_prefetch",
         "u_dma", "u_csr_lite", "u_csr_regs"]
SLVT_LIMIT_PCT = 32.0
TARGET_UTILIZATION_PCT = 48.0
UTILIZATION_TOLERANCE_PCT = 3.0

# Names from the clock tree stage: clock_tree_synthesis makes clkbuf_* and clkload*, the lite_clk
# balance lite_clk_delay_*, and repair_timing -hold makes hold*
CLOCK_BUFFER_NAMES = re.compile(r"^(clkbuf_|clkload\d|delaybuf_|lite_clk_delay_)")
HOLD_BUFFER_NAMES = re.compile(r"^hold\d+$")
FLOP_MASTERS = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
LATCH_MASTERS = re.compile(r"^(DHL|DLL)")
CLOCK_GATE_MASTERS = re.compile(r"^ICG")


def unit_of(name):
    top = name.split("/", 1)[0]
    return top if "/" in name and top in UNITS else "rest"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="OpenROAD database of timer_slice")
    parser.add_argument("--check-utilization", action="store_true",
                        help=f"also fail outside {TARGET_UTILIZATION_PCT:g}% +/- {UTILIZATION_TOLERANCE_PCT:g} points")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    # The database is read inside OpenROAD's Python, so a plain interpreter starts it there
    try:
        import odb
    except ImportError:
        if not os.path.exists(arguments.odb):
            print(f"cell mix: cannot run: no database {arguments.odb}")
            return 1
        command = ["openroad", "-python", "-exit", "-no_splash", "-no_init", os.path.abspath(__file__), *sys.argv[1:]]
        try:
            done = subprocess.run(command, stderr=subprocess.PIPE, text=True)
        except OSError as error:
            print(f"cell mix: cannot run: {error}")
            return 1
        if done.returncode not in (0, 1):
            reason = next((line for line in done.stderr.splitlines() if "what()" in line or "Error" in line), "")
            print(f"cell mix: cannot run: OpenROAD stopped with code {done.returncode} {reason.strip()}")
            return 1
        sys.stderr.write("".join(line + "\n" for line in done.stderr.splitlines() if "ORD-0039" not in line))
        return done.returncode

    db = odb.dbDatabase.create()
    if not os.path.exists(arguments.odb) or odb.read_db(db, arguments.odb) is None or db.getChip() is None:
        print(f"cell mix: cannot run: {arguments.odb} is not a readable database")
        return 1
    block = db.getChip().getBlock()
    microns = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / microns ** 2

    # Areas as the resizer counts them, every instance but fill and decaps (class CORE SPACER)
    area = Counter()
    count = Counter()
    units = {unit: Counter() for unit in UNITS + ["rest"]}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        cell_area = master.getWidth() * master.getHeight() / microns ** 2
        if master.isFiller():
            kind = "filler"
        elif master.isBlock():
            kind = "macro"
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
            kind = "tap"
        else:
            kind = "cell"
        area[kind] += cell_area
        count[kind] += 1
        if kind != "cell":
            if kind == "macro":
                units[unit_of(inst.getName())]["macros"] += 1
            continue

        unit = units[unit_of(inst.getName())]
        unit["cells"] += 1
        unit["area"] += cell_area
        flavour = "slvt" if name.endswith("_SL") else "lvt" if name.endswith("_L") else "rvt" if name.endswith("_R") else "other"
        count[flavour] += 1
        unit[flavour] += 1
        for label, pattern in (("flops", FLOP_MASTERS), ("latches", LATCH_MASTERS), ("clock gates", CLOCK_GATE_MASTERS)):
            if pattern.match(name):
                count[label] += 1
                unit[label] += 1
        if CLOCK_BUFFER_NAMES.match(inst.getName()):
            count["clock buffers"] += 1
        if HOLD_BUFFER_NAMES.match(inst.getName()):
            count["hold buffers"] += 1

    utilization = 100.0 * (area["cell"] + area["tap"] + area["macro"]) / core_area
    cells = count["cell"]
    slvt_share = 100.0 * count["slvt"] / cells if cells else 0.0

    # Report
    print(f"database {arguments.odb}, core {core.dx() / microns:.2f} x {core.dy() / microns:.2f} um ({core_area:.0f} um2)")
    print(f"{'part':20s} {'count':>7s} {'area um2':>10s} {'of core':>8s}")
    for kind, label in (("cell", "cells"), ("tap", "taps"), ("macro", "macros"), ("filler", "fill and decaps")):
        print(f"{label:20s} {count[kind]:7d} {area[kind]:10.1f} {100.0 * area[kind] / core_area:7.1f}%")
    print(f"utilization (cells, taps and macros over the core): {utilization:.1f}%")
    print(f"threshold mix of {cells} cells: LVT {count['lvt']}, SLVT {count['slvt']} ({slvt_share:.1f}%), "
          f"RVT {count['rvt']}, other {count['other']}")
    print(f"flops {count['flops']}, latches {count['latches']}, clock gates {count['clock gates']}, "
          f"clock buffers {count['clock buffers']}, hold buffers {count['hold buffers']}")
    print()
    print(f"{'unit':12s} {'cells':>7s} {'area um2':>9s} {'flops':>6s} {'SLVT':>6s} {'macros':>6s}")
    for unit in UNITS + ["rest"]:
        figures = units[unit]
        share = 100.0 * figures["slvt"] / figures["cells"] if figures["cells"] else 0.0
        print(f"{unit:12s} {figures['cells']:7d} {figures['area']:9.1f} {figures['flops']:6d} {share:5.1f}% {figures['macros']:6d}")
    print()

    # Limits
    failures = []
    if slvt_share > arguments.slvt_limit:
        failures.append(f"SLVT share {slvt_share:.1f}% is over {arguments.slvt_limit:g}%")
    if arguments.check_utilization and abs(utilization - TARGET_UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        failures.append(f"utilization {utilization:.1f}% is outside {TARGET_UTILIZATION_PCT:g}% "
                        f"+/- {UTILIZATION_TOLERANCE_PCT:g} points")
    if cells == 0:
        failures.append("the database holds no standard cells")
    checked = "SLVT share and utilization" if arguments.check_utilization else "SLVT share"
    print(f"cell mix: {'FAIL: ' + '; '.join(failures) if failures else 'PASS'} ({checked} checked)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
