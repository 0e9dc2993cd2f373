#!/usr/bin/env python3
"""Writes the supply feed points of the static IR-drop check into the sign-off configuration."""

import argparse
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "signoff" / "timer_slice.toml"
BEGIN = "# begin bump sources, written by scripts/bump_sources.py"
END = "# end bump sources"

# Die and core, um
DIE_WIDTH = 217.026
DIE_HEIGHT = 167.94
CORE_OFFSET = 2.16

# Bumps on a 50 um array, ground staggered by half a pitch in both directions, the first supply
# bump 25 um into the core. Each pad is 25 um across.
BUMP_PITCH = 50.0
FIRST_BUMP = {"VDD": 25.0, "VSS": 50.0}
PAD_RADIUS = 12.5

# The block's M9 straps run north to south every 10.8 um, ground 3.2 um west of supply.
STRAP_PITCH = 10.8
FIRST_STRAP = {"VDD": 18.16, "VSS": 14.96}

# A pad touches each strap under it along a chord, which the check sees as points 2.5 um apart.
POINT_STEP = 2.5


def feed_points(net):
    straps = [FIRST_STRAP[net] + STRAP_PITCH * k
              for k in range(int((DIE_WIDTH - FIRST_STRAP[net]) / STRAP_PITCH) + 1)]
    first = CORE_OFFSET + FIRST_BUMP[net]
    centres_x = [first + BUMP_PITCH * k for k in range(int((DIE_WIDTH - first) / BUMP_PITCH) + 1)]
    centres_y = [first + BUMP_PITCH * k for k in range(int((DIE_HEIGHT - first) / BUMP_PITCH) + 1)]
    points = []
    for y in centres_y:
        for x in centres_x:
            for strap in straps:
                offset = abs(strap - x)
                if offset > PAD_RADIUS:
                    continue
                half = math.sqrt(PAD_RADIUS ** 2 - offset ** 2)
                steps = int(half / POINT_STEP)
                for k in range(-steps, steps + 1):
                    points.append((round(strap, 2), round(y + k * POINT_STEP, 2)))
    return points


def block_text():
    lines = [BEGIN]
    for net in ("VDD", "VSS"):
        points = feed_points(net)
        lines.append(f"sources.{net} = [")
        for row in range(0, len(points), 4):
            lines.append("    " + " ".join(f'["M9", {x}, {y}],' for x, y in points[row:row + 4]))
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail if the configuration is not current")
    arguments = parser.parse_args()
    text = CONFIG.read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if not pattern.search(text):
        print(f"{CONFIG}: no block between '{BEGIN}' and '{END}'", file=sys.stderr)
        return 2
    updated = pattern.sub(lambda match: block_text(), text)
    if arguments.check:
        if updated != text:
            print(f"{CONFIG}: the bump sources are not current; run scripts/bump_sources.py", file=sys.stderr)
            return 1
        print("bump sources current")
        return 0
    CONFIG.write_text(updated)
    return 0


if __name__ == "__main__":
    sys.exit(main())
