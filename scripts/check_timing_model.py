#!/usr/bin/env python3
"""Port timing of the block's Liberty model in a one-instance top against the routed block."""

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_PLATFORM", "/opt/orfs/flow/platforms/asap7"))
INTERFACES = ["arm_", "exp_", "m_axi_", "s_axil_", "scan_", "rst_n", "lite_rst_n"]
CHECKS = {
    "input": [("setup", "slack_max_rise", "slack_max_fall"), ("hold", "slack_min_rise", "slack_min_fall")],
    "output": [("setup", "slack_max_rise", "slack_max_fall"), ("hold", "slack_min_rise", "slack_min_fall")],
}
PROPERTIES = ["slack_max_rise", "slack_max_fall", "slack_min_rise", "slack_min_fall"]

# Bar
# The views move the block's own slack at sign-off conditions to each input and output of the
# model, so ports agree to rounding. An arc beyond 5 ps is one that the model has wrong for the top.
BAR_PS = 5.0
SESSION_SECONDS = 1800

DUMP_PORTS = """
set clock_ports {{}}
foreach clock [all_clocks] {{
    foreach source [get_property $clock sources] {{
        lappend clock_ports [get_full_name $source]
    }}
}}
set out [open {figures} w]
foreach port [get_ports *] {{
    set direction [get_property $port direction]
    if {{$direction ni {{input output}}}} continue
    if {{[get_full_name $port] in $clock_ports}} {{
        puts $out "[get_full_name $port] clock INF INF INF INF"
        continue
    }}
    set ends [expr {{$direction eq "input" ? [find_timing_paths -from $port] : [find_timing_paths -to $port]}}]
    if {{![llength $ends]}} {{
        puts $out "[get_full_name $port] $direction INF INF INF INF"
        continue
    }}
    set figures {{}}
    foreach property {{{properties}}} {{
        lappend figures [get_property $port $property]
    }}
    puts $out "[get_full_name $port] $direction $figures"
}}
close $out
"""

BLOCK_SESSION = """
source flow/corners.tcl
read_corners {corner}
source flow/rvt.tcl
read_rvt_corners {corner}
read_db {odb}
read_spef {spef}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef {spef}
"""

TOP_SESSION = """
read_liberty {driver_lib}
read_liberty -max {model}
read_liberty -min {early}
read_verilog {netlist}
link_design timer_slice_top
read_sdc {sdc}
"""


def run(command, log, env=None, strict=False):
    with open(log, "w") as log_file:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log_file, stderr=subprocess.STDOUT,
                                    env=env, timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            raise SystemExit(f"{' '.join(map(str, command))} ran past {SESSION_SECONDS} s, see {log}")
    if result.returncode != 0:
        raise SystemExit(f"{' '.join(map(str, command))} stopped with {result.returncode}, see {log}")
    text = Path(log).read_text()
    if re.search(r"^(Error|\[ERROR)", text, re.M) or (strict and re.search(r"^Warning", text, re.M)):
        raise SystemExit(f"errors or warnings in {log}")
    return text


def read_figures(path):
    ports = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 2 + len(PROPERTIES):
            raise SystemExit(f"{path}: unparsed line: {line}")
        values = []
        for word in words[2:]:
            try:
                value = float(word)
            except ValueError:
                value = None
            values.append(None if value is None or abs(value) > 1e6 else value)
        ports[words[0]] = (words[1], dict(zip(PROPERTIES, values)))
    if not ports:
        raise SystemExit(f"{path}: no ports")
    return ports


def write_top(ports, path):
    widths = {}
    scalars = {}
    for name, (direction, _) in ports.items():
        direction = "input" if direction == "clock" else direction
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            bus, bit = match.group(1), int(match.group(2))
            high = max(widths.get(bus, (direction, 0))[1], bit)
            widths[bus] = (direction, high)
        else:
            scalars[name] = direction
    names = sorted(scalars) + sorted(widths)
    lines = [f"module timer_slice_top ({', '.join(names)});"]
    for name in sorted(scalars):
        lines.append(f"  {scalars[name]} {name};")
    for bus, (direction, high) in sorted(widths.items()):
        lines.append(f"  {direction} [{high}:0] {bus};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  timer_slice u_block ({connections});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def check_corner(corner, arguments):
    folder = Path(arguments.out) / corner
    folder.mkdir(parents=True, exist_ok=True)
    views = Path(arguments.views)
    model = Path(arguments.model) if arguments.model else views / f"timer_slice_{corner}.lib"
    early = views / f"timer_slice_{corner}_early.lib"
    spef = views / f"timer_slice_{corner}.spef"
    sdc = views / f"timer_slice_top_{corner}.sdc"
    for path in (model, early, spef, sdc, Path(arguments.odb)):
        if not path.is_file():
            raise SystemExit(f"{path} is missing")
    driver_libs = glob.glob(str(PLATFORM / "lib/NLDM" / f"asap7sc7p5t_INVBUF_LVT_{corner.upper()}_nldm_2*.lib*"))
    if len(driver_libs) != 1:
        raise SystemExit(f"no single INVBUF library for {corner}: {driver_libs}")
    properties = " ".join(PROPERTIES)

    # Routed block
    block_figures = folder / "block.txt"
    script = folder / "block.tcl"
    script.write_text(BLOCK_SESSION.format(corner=corner, odb=Path(arguments.odb).resolve(), spef=spef.resolve())
                      + DUMP_PORTS.format(figures=block_figures.resolve(), properties=properties))
    env = dict(os.environ, FLOW_BUILD=str(Path(arguments.build).resolve()), FLOW_PLATFORM=str(PLATFORM))
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)], folder / "block.log", env)
    block = read_figures(block_figures)

    # Model in a one-instance top
    netlist = folder / "timer_slice_top.v"
    write_top(block, netlist)
    top_figures = folder / "top.txt"
    script = folder / "top.tcl"
    script.write_text(TOP_SESSION.format(driver_lib=driver_libs[0], model=model.resolve(), early=early.resolve(), netlist=netlist,
                                         sdc=sdc.resolve())
                      + DUMP_PORTS.format(figures=top_figures.resolve(), properties=properties) + "exit\n")
    run(["sta", "-no_init", "-no_splash", "-threads", "1", str(script)], folder / "top.log", strict=True)
    top = read_figures(top_figures)
    return compare(corner, block, top)


def interface(name):
    for prefix in INTERFACES:
        if name.startswith(prefix):
            return prefix
    return "other"


def compare(corner, block, top):
    """{(interface, direction, check): [worst difference, port, ports timed]} and the errors."""
    rows = {}
    errors = []
    untimed = []
    if set(block) != set(top):
        errors.append(f"{corner}: ports differ between the block and the top: {sorted(set(block) ^ set(top))[:5]}")
    for name in sorted(set(block) & set(top)):
        direction, block_slacks = block[name]
        if direction == "clock":
            continue
        top_slacks = top[name][1]
        for check, *properties in CHECKS[direction]:
            key = (interface(name), direction, check)
            timed = False
            for prop in properties:
                block_slack, top_slack = block_slacks[prop], top_slacks[prop]
                if block_slack is None and top_slack is None:
                    continue
                if block_slack is None or top_slack is None:
                    errors.append(f"{corner}: {name} {check} ({prop}) is timed in only one of block "
                                  f"({block_slack}) and model ({top_slack})")
                    continue
                timed = True
                difference = top_slack - block_slack
                row = rows.setdefault(key, [0.0, "", 0])
                if abs(difference) >= abs(row[0]):
                    row[0], row[1] = difference, name
            if timed:
                rows[key][2] += 1
            elif check == "setup":
                untimed.append(name)
    return rows, errors, untimed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build/flow"))
    parser.add_argument("--odb")
    parser.add_argument("--views")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--model", help="a model to use in place of the built one, with one corner")
    parser.add_argument("--out", default=str(ROOT / "build/timing_model"))
    parser.add_argument("--expect-fail", metavar="PORT",
                        help="pass only if this port is beyond the bar")
    arguments = parser.parse_args()
    arguments.odb = arguments.odb or str(Path(arguments.build) / "final.odb")
    arguments.views = arguments.views or str(Path(arguments.build) / "views")
    if arguments.model and len(arguments.corners) != 1:
        parser.error("--model needs exactly one corner")

    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        results = dict(zip(arguments.corners, pool.map(lambda corner: check_corner(corner, arguments),
                                                      arguments.corners)))

    # Report
    # A positive difference is slack that the model shows and the block does not have.
    beyond = []
    errors = []
    print(f"model against block, slack difference in ps (model - block), bar {BAR_PS} ps")
    print(f"{'corner':6} {'interface':11} {'port':6} {'check':5} {'ports':>5} {'worst':>8}  port")
    for corner, (rows, corner_errors, untimed) in results.items():
        errors += corner_errors
        for (prefix, direction, check), (difference, name, count) in sorted(rows.items()):
            mark = ""
            if abs(difference) > BAR_PS:
                mark = "  BEYOND BAR"
                beyond.append((name, f"{corner} {name} {direction} {check}: {difference:+.1f} ps"))
            print(f"{corner:6} {prefix:11} {direction:6} {check:5} {count:5} {difference:+8.1f}  {name}{mark}")
        print(f"{corner:6} untimed in both: {' '.join(untimed) or 'none'}")
    for error in errors[:20]:
        print(f"ERROR {error}")
    if errors:
        print(f"timing model check failed: {len(errors)} errors")
        return 1
    if arguments.expect_fail:
        expected = [text for name, text in beyond if name == arguments.expect_fail]
        if expected:
            print(f"failed as expected: {'; '.join(expected)}")
            return 0
        print(f"{arguments.expect_fail} is within the bar, but this run expects it beyond")
        return 1
    if beyond:
        print(f"timing model check failed: {len(beyond)} figures beyond {BAR_PS} ps")
        return 1
    print("timing model check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
