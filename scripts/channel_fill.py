#!/usr/bin/env python3
"""Fill of the macros' pin channels in a placed or routed timer slice (design review row T5).

A pin channel is the gap between two macros whose pin edges face each other: a macro in FN (MY)
has its pins on its east edge and one in N (R0) on its west edge. For each channel the script
gives the cell area inside it over its area (fillers left out, taps counted), and fails when a
channel is fuller than the budget. A channel holds its stage registers and the hold buffers of its
macros' inputs, and must keep room for the legaliser and the router. The 70% budget is the
project's chosen bar, not one derived from a measurement: it lies between the block's 48% and the
51 to 79% that the design review estimated for a channel.
"""

import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import footprint, read_def, read_lef  # noqa: E402

CHANNEL_BUDGET = 70.0
MAX_CHANNEL_WIDTH = 20.0
PIN_EAST = {"FN"}
PIN_WEST = {"N"}


def channels(design, masters):
    """Rectangles between an east-facing macro and a west-facing one that overlap in y."""
    macros = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] != "BLOCK" or component["location"] is None:
            continue
        macros.append((name, component["orient"], footprint(component, masters)))
    found = []
    for east_name, east_orient, east_box in macros:
        if east_orient not in PIN_EAST:
            continue
        for west_name, west_orient, west_box in macros:
            if west_orient not in PIN_WEST:
                continue
            gap = west_box[0] - east_box[2]
            y0 = max(east_box[1], west_box[1])
            y1 = min(east_box[3], west_box[3])
            if 0 < gap <= MAX_CHANNEL_WIDTH and y1 - y0 > 1.0:
                found.append((f"{east_name} | {west_name}", (east_box[2], y0, west_box[0], y1)))
    return found


def fill(design, masters, box):
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or component["location"] is None or master["class"] == "BLOCK":
            continue
        if component["master"].startswith("FILLER") or "DECAP" in component["master"]:
            continue
        cell = footprint(component, masters)
        width = min(cell[2], box[2]) - max(cell[0], box[0])
        height = min(cell[3], box[3]) - max(cell[1], box[1])
        if width > 0 and height > 0:
            area += width * height
    return 100.0 * area / ((box[2] - box[0]) * (box[3] - box[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", help="LEF files (default: the ASAP7 platform's cells and macros)")
    parser.add_argument("--budget", type=float, default=CHANNEL_BUDGET, help="highest fill of a channel, percent")
    arguments = parser.parse_args()
    if arguments.lef:
        lefs = arguments.lef
    else:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
        lefs += [os.path.join(platform, name) for name in ("fakeregfile_128x64.lef", "fakeram_256x64.lef")]
    missing = [path for path in lefs + [arguments.def_file] if not os.path.exists(path)]
    if missing:
        print(f"FAIL inputs: missing {', '.join(missing)}")
        return 1
    design = read_def(arguments.def_file)
    masters = read_lef(lefs)
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    if unknown:
        print(f"FAIL inputs: no LEF for {', '.join(unknown[:5])}")
        return 1
    found = channels(design, masters)
    if not found:
        print("FAIL channels: no pin channel found")
        return 1
    failed = 0
    for name, box in sorted(found, key=lambda item: (item[1][1], item[1][0])):
        percent = fill(design, masters, box)
        passed = percent <= arguments.budget
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {percent:.1f}% of "
              f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um at ({box[0]:.1f}, {box[1]:.1f})")
    print(f"channel fill: {'PASS' if not failed else 'FAIL'} ({len(found) - failed} of {len(found)} "
          f"channels within {arguments.budget:.0f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
