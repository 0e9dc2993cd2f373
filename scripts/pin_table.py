#!/usr/bin/env python3
"""Writes the pin table of the integration notes from the pin order and the final DEF."""

import argparse
import re
import textwrap
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BEGIN = ".. begin pin table, written by scripts/pin_table.py from flow/pin_order.txt and the final DEF"
END = ".. end pin table"
EDGE_TITLES = {"west": "West", "north": "North", "east": "East"}
# Along the west and east edges the order runs from north to south, along the north edge from west to east.
EDGE_AXES = {"west": (1, -1), "east": (1, -1), "north": (0, 1)}
INTERFACES = [
    ("arm_", "arm"), ("exp_", "expiry"), ("m_axi_", "AXI4"), ("s_axil_", "AXI4-Lite"),
    ("scan_", "scan"), ("clk", "clocks"), ("lite_clk", "clocks"), ("rst_n", "resets"), ("lite_rst_n", "resets"),
]


def read_order(path):
    """[(edge, pin)] in the committed order, buses expanded from bit 0."""
    order = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].split()
        if not line:
            continue
        edge, names = line[0], line[1:]
        if edge not in EDGE_AXES:
            sys.exit(f"{path}: unknown edge {edge}")
        for name in names:
            match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
            if match:
                high, low = int(match.group(2)), int(match.group(3))
                order += [(edge, f"{match.group(1)}[{bit}]") for bit in range(low, high + 1)]
            else:
                order.append((edge, name))
    return order


def read_pins(path):
    """Die box and {pin: (layer, x, y)} of the signal pins' centres, in microns."""
    units = die = None
    text = []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)][:4]
            elif line.startswith("PINS"):
                break
        for line in def_file:
            if line.startswith("END PINS"):
                break
            text.append(line)
    if units is None or die is None or not text:
        sys.exit(f"{path}: no UNITS, DIEAREA or PINS section")
    pins = {}
    for entry in " ".join(text).split(";"):
        if "+ USE SIGNAL" not in entry:
            continue
        name = entry.split()[1]
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", entry)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not place or len(shapes) != 1:
            sys.exit(f"{path}: pin {name} is not one shape placed in orientation N")
        layer, x0, y0, x1, y1 = shapes[0]
        x = int(place.group(1)) + (int(x0) + int(x1)) / 2
        y = int(place.group(2)) + (int(y0) + int(y1)) / 2
        pins[name] = (layer, x / units, y / units)
    return [value / units for value in die], pins


def edge_of(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def runs(edge, names, pins):
    """Rows of consecutive pins of one bus or name stem on one layer at an even pitch."""
    axis, _ = EDGE_AXES[edge]
    rows = []
    for name in names:
        layer, *centre = pins[name]
        position = centre[axis]
        stem = re.sub(r"\[\d+\]$", "", name)
        if rows:
            row = rows[-1]
            pitch = round(position - row["last"], 3)
            if (row["stem"] == stem and stem != name and row["layer"] == layer
                    and (row["pitch"] is None or row["pitch"] == pitch)):
                row.update(last=position, pitch=pitch, end=name, count=row["count"] + 1)
                continue
        rows.append(dict(stem=stem, start=name, end=name, layer=layer, first=position, last=position,
                         pitch=None, count=1))
    return rows


def pin_label(row):
    if row["count"] == 1:
        return f"``{row['start']}``"
    first = re.search(r"\[(\d+)\]$", row["start"]).group(1)
    last = re.search(r"\[(\d+)\]$", row["end"]).group(1)
    return f"``{row['stem']}[{first}]`` to ``[{last}]``"


def interface_names(names):
    found = []
    for name in names:
        for prefix, label in INTERFACES:
            if name.startswith(prefix) and label not in found:
                found.append(label)
                break
    return found


def table(order, die, pins, def_name):
    lines = [BEGIN, ""]
    edges = {}
    for edge, name in order:
        edges.setdefault(edge, []).append(name)
    facing = []
    for edge in ("west", "north", "east"):
        labels = interface_names(edges.get(edge, []))
        facing.append(f"{', '.join(labels[:-1])} and {labels[-1]}" if len(labels) > 1 else labels[0])
    prose = (
        f"The top should face the block's west edge with the transport engine ({facing[0]}), its east "
        f"edge with the host interface ({facing[2]}), and its north edge with the register bus, the test "
        f"controller and the clock and reset sources ({facing[1]}). The south edge has no pins. The table "
        f"below is generated from the pin order and the DEF of the routed block ({def_name}), so it is "
        f"not edited by hand. Positions are pin centres in um from the block's south-west corner, "
        f"measured along the edge, on an outline of {die[2] - die[0]:.3f} by {die[3] - die[1]:.3f} um."
    )
    lines += textwrap.wrap(prose, 78) + [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 10 38 8 14 14 16",
        "",
        "   * - Edge",
        "     - Pins",
        "     - Layer",
        "     - First (um)",
        "     - Last (um)",
        "     - Pitch (um)",
    ]
    for edge in ("west", "north", "east"):
        axis_name = "x" if EDGE_AXES[edge][0] == 0 else "y"
        for row in runs(edge, edges.get(edge, []), pins):
            lines += [
                f"   * - {EDGE_TITLES[edge]}",
                f"     - {pin_label(row)}",
                f"     - {row['layer']}",
                f"     - {axis_name} = {row['first']:.3f}",
                f"     - {axis_name} = {row['last']:.3f}" if row["count"] > 1 else "     -",
                f"     - {abs(row['pitch']):.3f}" if row["pitch"] is not None else "     -",
            ]
    lines += ["", END]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default=str(ROOT / "build/flow/final.def"))
    parser.add_argument("--order", default=str(ROOT / "flow/pin_order.txt"))
    parser.add_argument("--doc", default=str(ROOT / "doc/integration.rst"))
    parser.add_argument("--name", default="build/flow/final.def", help="how the table names the DEF")
    arguments = parser.parse_args()

    order = read_order(arguments.order)
    die, pins = read_pins(arguments.def_path)

    # Pins against the order
    errors = []
    ordered = [name for _, name in order]
    for name in sorted(set(pins) - set(ordered)):
        errors.append(f"{name} is placed but not in the pin order")
    for name in sorted(set(ordered) - set(pins)):
        errors.append(f"{name} is in the pin order but not placed")
    for edge in EDGE_AXES:
        axis, sense = EDGE_AXES[edge]
        names = [name for pin_edge, name in order if pin_edge == edge and name in pins]
        for name in names:
            placed_edge = edge_of(die, pins[name][1], pins[name][2])
            if placed_edge != edge:
                errors.append(f"{name} belongs on the {edge} edge but is placed on the {placed_edge}")
        positions = [sense * pins[name][1 + axis] for name in names]
        for (name, position), (next_name, next_position) in zip(zip(names, positions), zip(names[1:], positions[1:])):
            if next_position <= position:
                errors.append(f"{next_name} is not placed after {name} along the {edge} edge")
    if errors:
        for error in errors[:20]:
            print(f"FAIL {error}")
        print(f"pin order check failed: {len(errors)} errors")
        return 1

    # Table into the notes
    doc = Path(arguments.doc)
    text = doc.read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        print(f"FAIL {doc} needs exactly one pair of pin table markers")
        return 1
    head, rest = text.split(BEGIN)
    tail = rest.split(END)[1]
    doc.write_text(head + "\n".join(table(order, die, pins, arguments.name)) + tail)
    print(f"{doc}: pin table of {len(pins)} signal pins written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
