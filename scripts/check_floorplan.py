#!/usr/bin/env python3
"""Holds a placed timer slice and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

TARGET_UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 3.0
KEEPOUT_SIZE = 15.0
KEEPOUT_CENTRE = (0.40, 0.35)
ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MACRO_ORIENTATIONS = {"N", "FN"}
CHAIN_CLOCKS = ["clk"] * 7 + ["lite_clk"]
PIN_SIDES = [
    (r"^(arm|exp)_", "west"),
    (r"^m_axi_", "east"),
    (r"^(s_axil_|scan_|clk$|rst_n$|lite_clk$|lite_rst_n$)", "north"),
]


def read_lef(paths):
    """Size, class and pin directions of every macro, the layers of every via and the row height."""
    masters = {"": {"vias": {}, "row_height": 0.27}}
    via = None
    site = None
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and name is None:
                    via = words[1]
                    masters[""]["vias"][via] = set()
                elif via is not None and words[0] == "LAYER":
                    masters[""]["vias"][via].add(words[1])
                elif via is not None and words[:2] == ["END", via]:
                    via = None
                elif words[0] == "SITE" and name is None:
                    site = words[1]
                elif site is not None and words[0] == "SIZE":
                    if site.startswith("asap7sc7p5t"):
                        masters[""]["row_height"] = float(words[3])
                elif site is not None and words[:2] == ["END", site]:
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def statements(tokens):
    """Splits a section's tokens into statements that start with '-' and end with ';'."""
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"(?m)#.*$", "", text)
    design = {
        "units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {},
        "blockages": [], "special": [], "vias": {}, "nets": {}, "routes": [],
    }
    header = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if header:
        design["units"] = float(header.group(1))
    units = design["units"]
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die:
        design["die"] = tuple(int(value) / units for value in die.groups())
    for row in re.finditer(r"(?m)^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / units, int(y) / units, int(count_x) * max(int(step_x), 1) / units))

    sections = {}
    for match in re.finditer(r"(?ms)^\s*(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|VIAS)\s+\d+\s*;(.*?)^\s*END\s+\1", text):
        sections[match.group(1)] = match.group(2).replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()

    for statement in statements(sections.get("VIAS", [])):
        layers = set()
        for index, token in enumerate(statement):
            if token == "LAYERS":
                layers.update(statement[index + 1:index + 4])
            elif token in ("RECT", "POLYGON"):
                layers.add(statement[index + 1])
        design["vias"][statement[1]] = layers

    for statement in statements(sections.get("COMPONENTS", [])):
        name, master = statement[1], statement[2]
        component = {"master": master, "status": None, "location": None, "orient": None}
        for index, token in enumerate(statement):
            if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = token
                component["location"] = (int(statement[index + 2]) / units, int(statement[index + 3]) / units)
                component["orient"] = statement[index + 5]
        design["components"][name] = component

    for statement in statements(sections.get("PINS", [])):
        pin = {"net": None, "direction": None, "use": None, "layer": None, "location": None}
        for index, token in enumerate(statement):
            if token == "NET":
                pin["net"] = statement[index + 1]
            elif token == "DIRECTION":
                pin["direction"] = statement[index + 1]
            elif token == "USE":
                pin["use"] = statement[index + 1]
            elif token == "LAYER":
                pin["layer"] = statement[index + 1]
            elif token in ("PLACED", "FIXED", "FIRM"):
                pin["location"] = (int(statement[index + 2]) / units, int(statement[index + 3]) / units)
        design["pins"][statement[1]] = pin

    for statement in statements(sections.get("BLOCKAGES", [])):
        kind = statement[1]
        layer = statement[2] if kind == "LAYER" else None
        for index, token in enumerate(statement):
            if token == "RECT":
                values = [int(value) / units for value in statement[index + 1:index + 9] if value not in "()"]
                design["blockages"].append((kind, layer, tuple(values[:4])))

    design["special"] = wiring(sections.get("SPECIALNETS", []), units, special=True)
    for statement in statements(sections.get("NETS", [])):
        name = statement[1]
        connections = []
        index = 2
        while index < len(statement) and statement[index] == "(":
            connections.append((statement[index + 1], statement[index + 2]))
            index += 4
        design["nets"][name] = connections
    design["routes"] = wiring(sections.get("NETS", []), units, special=False)
    return design


def wiring(tokens, units, special):
    """Wire segments and vias of a NETS or SPECIALNETS section, as (layer or via, box) pairs."""
    shapes = []
    for statement in statements(tokens):
        layer = None
        width = 0.0
        points = []
        index = 2
        while index < len(statement):
            token = statement[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(statement):
                layer = statement[index + 1]
                index += 2
                if special and index < len(statement) and re.fullmatch(r"\d+", statement[index]):
                    width = int(statement[index]) / units
                    index += 1
                points = []
                continue
            if token == "(" and layer is not None:
                x, y = statement[index + 1], statement[index + 2]
                x = points[-1][0] if x == "*" else int(x) / units
                y = points[-1][1] if y == "*" else int(y) / units
                if points:
                    # Special wires end at their points and spread only across their run.
                    (x0, y0) = points[-1]
                    across_x = width / 2 if x0 == x else 0.0
                    across_y = width / 2 if y0 == y else 0.0
                    shapes.append((layer, (min(x0, x) - across_x, min(y0, y) - across_y, max(x0, x) + across_x, max(y0, y) + across_y)))
                points.append((x, y))
                index += 4 if statement[index + 3] == ")" else 5
                continue
            if layer is not None and points and re.fullmatch(r"[A-Za-z_][\w\[\]]*", token) and token not in ("SHAPE", "STYLE", "MASK", "RECT", "VIRTUAL") \
                    and statement[index - 1] == ")":
                x, y = points[-1]
                shapes.append(("via:" + token, (x, y, x, y)))
            index += 1
    return shapes


def inner_box(box):
    return (box[0] + 0.001, box[1] + 0.001, box[2] - 0.001, box[3] - 0.001)


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def contains(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


class Checker:
    def __init__(self):
        self.results = []

    def item(self, name, passed, detail):
        self.results.append((name, passed, detail))
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def check_design(design, masters, check):
    if design["die"] is None or not design["rows"]:
        check.item("outline", False, "the DEF has no die area or no rows")
        return
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[0] + row[2] for row in design["rows"]),
            max(row[1] for row in design["rows"]) + masters[""]["row_height"])
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters) - {""})
    if unknown:
        check.item("masters", False, f"no LEF for {', '.join(unknown[:5])}")
        return
    unplaced = [name for name, component in design["components"].items() if component["location"] is None]
    check.item("placement", bool(design["components"]) and not unplaced,
               f"{len(design['components'])} instances placed" if not unplaced
               else f"{len(unplaced)} instances unplaced, first {unplaced[0]}")

    # Utilization
    area = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        area += width * height
    utilization = 100.0 * area / (core_width * core_height)
    check.item("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
               f"{utilization:.1f}% of a {core_width:.1f} x {core_height:.1f} um core, target {TARGET_UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f}")

    # Keep-out
    # The centre is measured on the die from its corner, and the core's margin plays no part.
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    centre_x = die[0] + KEEPOUT_CENTRE[0] * die_width
    centre_y = die[1] + KEEPOUT_CENTRE[1] * die_height
    half = KEEPOUT_SIZE / 2
    keepout = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
    where = (f"({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f}), centred at "
             f"({centre_x:.2f}, {centre_y:.2f}) um on the {die_width:.3f} x {die_height:.2f} um die")
    placement = [box for kind, layer, box in design["blockages"] if kind == "PLACEMENT" and contains(box, keepout)]
    if placement:
        detail = f"a hard blockage over {where}"
    else:
        nearby = [box for kind, layer, box in design["blockages"] if kind == "PLACEMENT" and overlaps(box, keepout)]
        detail = f"no hard blockage covers {where}"
        if nearby:
            box = max(nearby, key=lambda box: (min(box[2], keepout[2]) - max(box[0], keepout[0])) *
                      (min(box[3], keepout[3]) - max(box[1], keepout[1])))
            detail += (f"; the one there is centred at ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f}) um "
                       f"and leaves {max(box[0] - keepout[0], 0.0):.2f} um open on the west, "
                       f"{max(box[1] - keepout[1], 0.0):.2f} um on the south, "
                       f"{max(keepout[2] - box[2], 0.0):.2f} um on the east and {max(keepout[3] - box[3], 0.0):.2f} um on the north")
    check.item("keep-out placement blockage", bool(placement), detail)
    missing = [layer for layer in KEEPOUT_LAYERS
               if not any(kind == "LAYER" and blocked == layer and contains(box, keepout) for kind, blocked, box in design["blockages"])]
    check.item("keep-out routing obstructions", not missing,
               "M1 to M7 obstructed" if not missing else f"no obstruction on {', '.join(missing)} covers the keep-out")
    row_height = masters[""]["row_height"]
    crossing = sorted((row[1], row[0]) for row in design["rows"]
                      if overlaps((row[0], row[1], row[0] + row[2], row[1] + row_height), inner_box(keepout)))
    check.item("keep-out rows", not crossing,
               "every row stops at it" if not crossing
               else f"{len(crossing)} rows cross it, first at y {crossing[0][0]:.2f} to {crossing[0][0] + row_height:.2f} um")
    inside = [name for name, component in design["components"].items()
              if component["location"] and overlaps(footprint(component, masters), inner_box(keepout))]
    check.item("keep-out cells", not inside,
               "no cell or macro inside" if not inside else f"{len(inside)} instances inside, first {inside[0]}")
    power = []
    inner = inner_box(keepout)
    for layer, box in design["special"] + design["routes"]:
        if layer.startswith("via:"):
            name = layer[4:]
            layers = design["vias"].get(name) or masters[""]["vias"].get(name, set())
            hit = inner[0] < box[0] < inner[2] and inner[1] < box[1] < inner[3]
        else:
            layers = {layer}
            hit = overlaps(box, inner)
        if hit and layers & set(KEEPOUT_LAYERS):
            power.append(layer)
    check.item("keep-out wiring", not power,
               "only M8 and M9 cross it" if not power else f"{len(power)} shapes on M1 to M7 inside, first on {power[0]}")

    # Macros
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"}
    wrong = [f"{name} {component['orient']}" for name, component in macros.items()
             if component["orient"] not in MACRO_ORIENTATIONS or component["status"] not in ("FIXED", "FIRM")]
    check.item("macro orientation", bool(macros) and not wrong,
               f"{len(macros)} macros in R0 or MY" if not wrong else f"{len(wrong)} macros otherwise, first {wrong[0]}")
    boxes = {name: footprint(component, masters) for name, component in macros.items() if component["location"]}
    outside = [name for name, box in boxes.items() if not contains(core, box, slack=0.001)]
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    count = len(macros)
    check.item("macro placement", 15 <= count <= 23 and not outside and not clashes,
               f"{count} macros (15 to 23 expected), {len(outside)} outside the core, {len(clashes)} overlapping pairs")

    # Pins
    die = design["die"]
    misplaced = []
    wrong_layer = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["layer"] not in ROUTING_LAYERS:
            wrong_layer.append(name)
        expected = next((side for pattern, side in PIN_SIDES if re.search(pattern, name)), None)
        side = None
        if pin["location"]:
            x, y = pin["location"]
            margin = 1.0
            if abs(x - die[0]) < margin:
                side = "west"
            elif abs(x - die[2]) < margin:
                side = "east"
            elif abs(y - die[3]) < margin:
                side = "north"
            elif abs(y - die[1]) < margin:
                side = "south"
        if expected is None or side != expected:
            misplaced.append(f"{name} on {side} edge" + (f", not {expected}" if expected else ", unexpected port"))
    check.item("pin sides", bool(design["pins"]) and not misplaced,
               f"{len(design['pins'])} pins on their edges" if not misplaced else f"{len(misplaced)} misplaced, first {misplaced[0]}")
    check.item("pin layers", not wrong_layer,
               "signal pins on M2 to M7" if not wrong_layer else f"{len(wrong_layer)} pins elsewhere, first {wrong_layer[0]}")

    # Signal routing
    high = [layer for layer, box in design["routes"] if not layer.startswith("via:") and layer not in ROUTING_LAYERS]
    check.item("signal routing layers", not high,
               "no signal wire outside M2 to M7" if not high else f"{len(high)} wires outside, first on {high[0]}")

    check_chains(design, masters, check)


def check_chains(design, masters, check):
    """Traces each chain from scan_in to scan_out through SI and QN, buffers and inverters."""
    loads = {}
    drivers = {}
    pins_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                (drivers if direction == "INPUT" else loads).setdefault(net, []).append(("PIN", pin))
                continue
            master = masters.get(design["components"].get(inst, {}).get("master"), {"pins": {}})
            direction = master["pins"].get(pin, "INPUT")
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((inst, pin))
            pins_of.setdefault(inst, {})[pin] = net

    def master_of(inst):
        return design["components"][inst]["master"]

    def is_flop(inst):
        return inst != "PIN" and master_of(inst).startswith("SDF")

    def is_repeater(inst):
        return inst != "PIN" and re.match(r"(BUF|INV|HB)", master_of(inst))

    flops = {name for name in design["components"] if is_flop(name)}

    def next_stage(net):
        """The SI pins and scan ports that a net reaches through repeaters, with the inversions met."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin, inversions))
                elif is_flop(inst) and pin == "SI":
                    found.append((inst, pin, inversions))
                elif is_repeater(inst) and pin == "A":
                    output = pins_of[inst].get("Y")
                    if output:
                        frontier.append((output, inversions + master_of(inst).startswith("INV")))
        return found

    def clock_of(inst):
        net = pins_of.get(inst, {}).get("CLK")
        for _ in range(64):
            if net is None:
                return None
            driver = (drivers.get(net) or [(None, None)])[0]
            if driver[0] == "PIN":
                return driver[1]
            if driver[0] is None:
                return None
            name = master_of(driver[0])
            net = pins_of[driver[0]].get("CLK" if name.startswith("ICG") else "A")
        return None

    def crossing(inst, clock):
        """True when the flop's D input depends on a flop or port of another clock."""
        frontier = [pins_of.get(inst, {}).get("D")]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for driver, pin in drivers.get(net, []):
                if driver == "PIN":
                    continue
                if is_flop(driver):
                    if clock_of(driver) != clock:
                        return True
                    continue
                if masters[master_of(driver)]["class"] == "BLOCK":
                    if clock != "clk":
                        return True
                    continue
                for input_pin, direction in masters[master_of(driver)]["pins"].items():
                    if direction == "INPUT" and input_pin in pins_of[driver]:
                        frontier.append(pins_of[driver][input_pin])
        return False

    chained = set()
    problems = []
    for chain, clock in enumerate(CHAIN_CLOCKS):
        scan_in = f"scan_in[{chain}]"
        if scan_in not in design["pins"]:
            problems.append(f"no port {scan_in}")
            continue
        net = design["pins"][scan_in]["net"]
        order = []
        inversions = 0
        end = None
        while True:
            reached = next_stage(net)
            if len(reached) != 1:
                problems.append(f"chain {chain} forks or stops after {len(order)} flops ({len(reached)} successors)")
                break
            inst, pin, inverted = reached[0]
            inversions += inverted
            if inst == "PIN":
                end = pin
                break
            if inst in chained:
                problems.append(f"chain {chain} meets {inst} twice")
                break
            chained.add(inst)
            order.append(inst)
            inversions += 1
            net = pins_of[inst].get("QN")
        if end is None:
            continue
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends on {end}")
        clocks = {clock_of(inst) for inst in order}
        if clocks != {clock}:
            problems.append(f"chain {chain} is clocked by {', '.join(sorted(str(c) for c in clocks))}, not {clock}")
        if order and crossing(order[-1], clock):
            problems.append(f"chain {chain} ends on the crossing register {order[-1]}")
        print(f"     chain {chain}: {len(order)} flops on {', '.join(sorted(str(c) for c in clocks))}, "
              f"{inversions} inversions, {'inverting' if inversions % 2 else 'not inverting'}")
    unchained = flops - chained
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, first {sorted(unchained)[0]}")
    check.item("scan chains", not problems,
               f"{len(CHAIN_CLOCKS)} chains hold all {len(flops)} scan flops, 7 on clk and 1 on lite_clk"
               if not problems else "; ".join(problems[:3]))


def check_settings(flow_dir, check):
    """The flow's own routing-layer settings."""
    ranges = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as script:
            for line in script:
                match = re.match(r"\s*set_routing_layers\s+(.*)", line)
                if match:
                    signal = re.search(r"-signal\s+(\S+)", match.group(1))
                    ranges.append((os.path.basename(path), signal.group(1) if signal else None))
    signal_ranges = {value for _, value in ranges if value}
    check.item("routing layer settings", signal_ranges == {"M2-M7"},
               f"signals on M2-M7 in {', '.join(name for name, _ in ranges)}" if signal_ranges == {"M2-M7"}
               else f"signal ranges set: {', '.join(sorted(signal_ranges)) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", default="flow/config.mk", help="the flow's config.mk; its folder holds the stage scripts")
    parser.add_argument("--lef", action="append", help="LEF files (default: the ASAP7 platform's cells and macros)")
    arguments = parser.parse_args()

    if arguments.lef:
        lefs = arguments.lef
    else:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
        lefs += [os.path.join(platform, name) for name in ("fakeregfile_128x64.lef", "fakeram_256x64.lef")]
    check = Checker()
    missing = [path for path in lefs + [arguments.def_file, arguments.config] if not os.path.exists(path)]
    if missing:
        check.item("inputs", False, f"missing {', '.join(missing)}")
    else:
        check_design(read_def(arguments.def_file), read_lef(lefs), check)
        check_settings(os.path.dirname(os.path.abspath(arguments.config)), check)
    failed = [name for name, passed, _ in check.results if not passed]
    print(f"floorplan check: {'PASS' if not failed else 'FAIL'} ({len(check.results) - len(failed)} of {len(check.results)} items met)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
