#!/usr/bin/env python3
"""Holds the block's LEF abstract to the final DEF: outline, pins as placed, obstructions over the
whole outline on M1 to M8 except a cut-out around each signal pin on its own layer and the monitor's
keep-out on M1 to M7, and the supply pins on M9 open to the top."""

import argparse
import re
import sys

BLOCKED_LAYERS = [f"M{level}" for level in range(1, 9)]
KEEPOUT_LAYERS = [f"M{level}" for level in range(1, 8)]
KEEPOUT_SIZE = 15.0
KEEPOUT_CENTRE = (0.40, 0.35)
SUPPLY_LAYER = "M9"


def read_def_pins(path):
    """Die box and {pin: (direction, use, [(layer, x0, y0, x1, y1)])} in microns."""
    die = None
    pins = {}
    units = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in numbers[:4])
            elif line.startswith("PINS"):
                break
        text = []
        for line in def_file:
            if line.startswith("END PINS"):
                break
            text.append(line)
    if die is None or not text:
        sys.exit(f"{path}: no DIEAREA or PINS section")

    for entry in " ".join(text).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (direction and use and place):
            sys.exit(f"{path}: pin {name} has no direction, use or placement")
        if place.group(3) != "N":
            sys.exit(f"{path}: pin {name} has orientation {place.group(3)}, which this check does not read")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, (origin_x + int(x0)) / units, (origin_y + int(y0)) / units,
                           (origin_x + int(x1)) / units, (origin_y + int(y1)) / units))
        pins[name] = (direction.group(1), use.group(1), shapes)
    return die, pins


def signal_layers(path):
    """Layers that the routing of the DEF's regular nets uses."""
    layers = set()
    in_nets = False
    seen = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS"):
                in_nets = seen = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)", line))
    if not seen:
        sys.exit(f"{path}: no NETS section")
    return layers


def read_spacings(path):
    """{layer: largest spacing of SPACING and SPACINGTABLE} of the layers in a technology LEF."""
    spacings = {}
    layer = None
    in_table = False
    with open(path) as lef_file:
        for line in lef_file:
            line = line.split("#")[0]
            start = re.match(r"\s*LAYER (\w+)\s*$", line)
            spacing = re.match(r"\s*SPACING ([0-9.]+)\s*;", line)
            row = re.match(r"\s*WIDTH ([0-9.]+)((?:\s+[0-9.]+)+)\s*;?", line)
            if start:
                layer = start.group(1)
            elif layer and re.match(rf"\s*END {layer}\s*$", line):
                layer = None
                in_table = False
            elif layer and re.match(r"\s*SPACINGTABLE\b", line):
                in_table = True
            elif layer and in_table and row:
                widest = max(float(value) for value in row.group(2).split())
                spacings[layer] = max(spacings.get(layer, 0.0), widest)
                in_table = not line.rstrip().endswith(";")
            elif layer and spacing:
                spacings[layer] = max(spacings.get(layer, 0.0), float(spacing.group(1)))
    if not spacings:
        sys.exit(f"{path}: no layer with a SPACING")
    return spacings


def overlap(first, second):
    """Whether two boxes share area, ignoring differences below a thousandth of a nanometre."""
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and
            min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)


def read_lef(path):
    """Size, {pin: (direction, use, shapes)} and {layer: [rectangles]} of the obstructions."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    section = None
    layer = None
    with open(path) as lef_file:
        for number, raw in enumerate(lef_file, 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = ["", "", []]
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                section = None
            elif keyword == "DIRECTION" and section == "pin":
                pins[pin][0] = words[1]
            elif keyword == "USE" and section == "pin":
                pins[pin][1] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pins[pin][2].append((layer, *box))
                elif section == "obs":
                    obstructions.setdefault(layer, []).append(box)
                else:
                    sys.exit(f"{path}:{number}: RECT outside a pin or the obstructions")
            elif keyword == "END" and section == "obs":
                section = None
    if size is None:
        sys.exit(f"{path}: no SIZE")
    return size, pins, obstructions


def uncovered_area(rectangles, box):
    """Area of box that the union of rectangles leaves open, on the grid of their edges."""
    x0, y0, x1, y1 = box
    xs = sorted({x0, x1, *[r[0] for r in rectangles], *[r[2] for r in rectangles]})
    ys = sorted({y0, y1, *[r[1] for r in rectangles], *[r[3] for r in rectangles]})
    open_area = 0.0
    for left, right in zip(xs, xs[1:]):
        if right <= x0 or left >= x1:
            continue
        for bottom, top in zip(ys, ys[1:]):
            if top <= y0 or bottom >= y1:
                continue
            middle_x = (left + right) / 2
            middle_y = (bottom + top) / 2
            if not any(r[0] <= middle_x <= r[2] and r[1] <= middle_y <= r[3] for r in rectangles):
                open_area += (right - left) * (top - bottom)
    return open_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the layers' spacings")
    arguments = parser.parse_args()

    die, def_pins = read_def_pins(arguments.def_path)
    size, lef_pins, obstructions = read_lef(arguments.lef)
    spacings = read_spacings(arguments.tech_lef)
    errors = []
    tolerance = 0.0015

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(size[0] - width) > tolerance or abs(size[1] - height) > tolerance:
        errors.append(f"SIZE {size[0]} BY {size[1]} differs from the die {width:.3f} x {height:.3f}")

    # Pins as placed
    for name in sorted(set(def_pins) - set(lef_pins)):
        errors.append(f"pin {name} is in the DEF but not in the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        errors.append(f"pin {name} is in the abstract but not in the DEF")
    signal_pins = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_direction, def_use, def_shapes = def_pins[name]
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        if def_direction != lef_direction or def_use != lef_use:
            errors.append(f"pin {name} is {lef_direction} {lef_use} in the abstract, "
                          f"{def_direction} {def_use} in the DEF")
        if def_use in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        def_set = sorted((shape[0], *(round(value, 3) for value in shape[1:])) for shape in def_shapes)
        lef_set = sorted((shape[0], *(round(value, 3) for value in shape[1:])) for shape in lef_shapes)
        if def_set != lef_set:
            errors.append(f"pin {name} is at {lef_set} in the abstract, {def_set} in the DEF")

    # Signal pin access
    # Each pin must touch the outline and be clear of obstructions on its layer by the layer's spacing
    # next to a wide shape, so that a wire of the top reaches it from outside. That clearance, cut to
    # the outline, is the only opening that the obstructions may leave on M1 to M8.
    cut_outs = {}
    for name, (direction, use, shapes) in sorted(lef_pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in shapes:
            if layer not in spacings:
                errors.append(f"pin {name} is on {layer}, which has no SPACING in {arguments.tech_lef}")
                continue
            on_edge = (abs(x0) < tolerance or abs(x1 - size[0]) < tolerance or
                       abs(y0) < tolerance or abs(y1 - size[1]) < tolerance)
            if not on_edge:
                errors.append(f"pin {name} at ({x0}, {y0}) on {layer} does not touch the outline")
            clearance = spacings[layer]
            clear_box = (max(x0 - clearance, 0.0), max(y0 - clearance, 0.0),
                         min(x1 + clearance, size[0]), min(y1 + clearance, size[1]))
            cut_outs.setdefault(layer, []).append(clear_box)
            pin_box = (x0, y0, x1, y1)
            if any(overlap(pin_box, rectangle) for rectangle in obstructions.get(layer, [])):
                errors.append(f"pin {name} at {pin_box} is covered by an {layer} obstruction")
            elif any(overlap(clear_box, rectangle) for rectangle in obstructions.get(layer, [])):
                errors.append(f"pin {name} at {pin_box} has an {layer} obstruction within "
                              f"its clearance of {clearance} um")
    supplies = [name for name, pin in lef_pins.items() if pin[1] in ("POWER", "GROUND")]
    for name in sorted(supplies):
        layers = {shape[0] for shape in lef_pins[name][2]}
        if layers != {SUPPLY_LAYER}:
            errors.append(f"supply pin {name} is on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
    if sorted(supplies) != ["VDD", "VSS"]:
        errors.append(f"supply pins are {sorted(supplies)}, not VDD and VSS")

    # Obstructions
    # M9 stays open over the supply pins, so that the top's mesh can join them there.
    supply_obstructions = obstructions.get(SUPPLY_LAYER, [])
    for name in supplies:
        for layer, *box in lef_pins[name][2]:
            if layer == SUPPLY_LAYER and any(overlap(box, rectangle) for rectangle in supply_obstructions):
                errors.append(f"supply pin {name} at {box} is covered by an {SUPPLY_LAYER} obstruction")
    routed = signal_layers(arguments.def_path) & {SUPPLY_LAYER}
    if routed:
        errors.append(f"signals are routed on {SUPPLY_LAYER}, which the abstract leaves open")

    # Keep-out
    # The monitor's keep-out, centred at 40% of the die's width and 35% of its height from its corner,
    # must be open on M1 to M7 and closed on M8. Its edges may lie off the exact figures by the
    # tolerance, since the layout rounds them to the database grid.
    centre_x = KEEPOUT_CENTRE[0] * width
    centre_y = KEEPOUT_CENTRE[1] * height
    half = KEEPOUT_SIZE / 2
    keepout = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
    keepout_inner = tuple(value + tolerance * sign for value, sign in zip(keepout, (1, 1, -1, -1)))
    keepout_outer = tuple(value - tolerance * sign for value, sign in zip(keepout, (1, 1, -1, -1)))
    keepout_area = (keepout_inner[2] - keepout_inner[0]) * (keepout_inner[3] - keepout_inner[1])
    for layer in BLOCKED_LAYERS:
        layer_obstructions = obstructions.get(layer, [])
        if layer in KEEPOUT_LAYERS:
            closed = keepout_area - uncovered_area(layer_obstructions, keepout_inner)
            if closed > tolerance * tolerance:
                errors.append(f"obstructions on {layer} close {closed:.3f} um2 of the keep-out at "
                              f"({keepout[0]:.3f}, {keepout[1]:.3f}) to ({keepout[2]:.3f}, {keepout[3]:.3f}), "
                              f"which must stay open on M1 to M7")
        else:
            left_open = uncovered_area(layer_obstructions, keepout_inner)
            if left_open > tolerance * tolerance:
                errors.append(f"obstructions on {layer} leave {left_open:.3f} um2 of the keep-out open, "
                              f"which {layer} must cover")
        openings = cut_outs.get(layer, []) + [keepout_outer]
        open_area = uncovered_area(layer_obstructions + openings, (0.0, 0.0, size[0], size[1]))
        if open_area > tolerance * tolerance:
            errors.append(f"obstructions on {layer} leave {open_area:.3f} um2 of the outline open "
                          f"outside the pin cut-outs and the keep-out")

    for error in errors:
        print(f"FAIL {error}")
    print(f"{arguments.lef}: {len(lef_pins)} pins ({signal_pins} signal, {len(supplies)} supply), "
          f"outline {size[0]} x {size[1]} um, obstructions on {', '.join(sorted(obstructions))}, "
          f"pin cut-outs on {', '.join(f'{layer} ({len(boxes)})' for layer, boxes in sorted(cut_outs.items()))}, "
          f"keep-out ({keepout[0]:.3f}, {keepout[1]:.3f}) to ({keepout[2]:.3f}, {keepout[3]:.3f})")
    if errors:
        print(f"abstract check failed: {len(errors)} errors")
        return 1
    print("abstract check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
