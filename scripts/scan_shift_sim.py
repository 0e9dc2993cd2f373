#!/usr/bin/env python3
"""Scan shift simulation of a timer slice netlist through every chain, with the kit's cell models."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
MACRO_MODELS = [ROOT / "tb" / "macros" / "fakeram_256x64.v", ROOT / "tb" / "macros" / "fakeregfile_128x64.v"]
MACROS = {"fakeram_256x64", "fakeregfile_128x64"}
TOP = "timer_slice"
SHIFT_PERIOD_NS = 10
ALTERNATING_BITS = 64
RANDOM_BITS = 192
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "always", "initial"}

# The kit models have no delays, so a flop's output would change in the same time step as a clock that
# reaches the next flop through a longer chain of buffers. Each storage cell therefore gets 50 ps from
# clock to output in its wrapper. Clock gates keep zero delay, because they lie on the clock path.
CLOCK_TO_OUTPUT_NS = 0.05


def kit_model_files():
    """The kit's RVT models and its empty physical cells; dff.v repeats cells of the SEQ file."""
    files = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_*.v")) + [KIT_MODELS / "empty.v"]
    missing = [str(path) for path in files if not path.exists()]
    if len(files) < 6 or missing:
        raise RuntimeError(f"kit models not found under {KIT_MODELS}")
    return files


def read_kit_cells(files):
    """Port order, directions and kind of every kit model: name -> (ports, directions, storage)."""
    cells = {}
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"(?ms)^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text):
            name, header, body = match.groups()
            ports = [port.strip() for port in (header or "").split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"(?m)^\s*(input|output)\s+([^;]+);", body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            storage = bool(re.search(r"\baltos_(dff|latch)", body)) and not name.startswith("ICG")
            cells[name] = (ports, directions, storage)
    return cells


def read_netlist(path):
    """Modules defined in a netlist, the masters it instantiates and its top module's ports."""
    text = Path(path).read_text()
    modules = set(re.findall(r"(?m)^\s*module\s+(\w+)", text))
    masters = set()
    for master in re.findall(r"(?m)^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(?:\\\S+|[A-Za-z_]\w*)\s*\(", text):
        if master not in VERILOG_KEYWORDS:
            masters.add(master)
    top = re.search(rf"(?ms)^\s*module\s+{TOP}\b(.*?)^\s*endmodule", text)
    if not top:
        raise RuntimeError(f"{path} has no module {TOP}")
    ports = []
    for direction, width, names in re.findall(
            r"(?m)^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", top.group(1)):
        bits = 1
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            bits = abs(high - low) + 1
        for name in names.split(","):
            ports.append((direction, name.strip(), bits))
    if not ports:
        raise RuntimeError(f"no ports found in module {TOP} of {path}")
    return modules, masters - modules, ports


def write_cell_wrappers(masters, kit_cells, path):
    """Maps every LVT and SLVT cell that a design uses onto the kit's RVT model of the same name."""
    lines = ["// Threshold flavours mapped onto the kit's RVT models", "`timescale 1ns/10ps", ""]
    missing = []
    for master in sorted(masters):
        if master in MACROS or master in kit_cells:
            continue
        flavour = re.match(r"^(\w+_ASAP7_75t)_(L|SL)$", master)
        model = f"{flavour.group(1)}_R" if flavour else None
        if model not in kit_cells:
            missing.append(master)
            continue
        ports, directions, storage = kit_cells[model]
        lines.append(f"module {master} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {directions[port]} {port};")
        outputs = [port for port in ports if directions[port] == "output"]
        if storage:
            lines.append(f"  wire {', '.join(port + '_model' for port in outputs)};")
        connections = ", ".join(f".{port}({port}_model)" if storage and port in outputs else f".{port}({port})"
                                for port in ports)
        lines.append(f"  {model} model ({connections});")
        if storage:
            for port in outputs:
                lines.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {port} = {port}_model;")
        lines.append("endmodule")
        lines.append("")
    if missing:
        raise RuntimeError(f"no kit model for {', '.join(missing[:5])}")
    Path(path).write_text("\n".join(lines))


def port_declarations(ports, values):
    """Testbench nets for every top port: outputs as wires, inputs as registers at a fixed value."""
    lines = []
    for direction, name, bits in ports:
        width = f"[{bits - 1}:0] " if bits > 1 else ""
        if direction == "input":
            value = values.get(name, str(bits) + "'b0")
            lines.append(f"  reg {width}{name} = {value};")
        else:
            lines.append(f"  wire {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    return lines, connections


def run_icarus(work, bench_top, sources, log_name, timeout):
    """Compiles and runs a bench with Icarus; returns its output, or raises with the first error."""
    compiled = work / f"{bench_top}.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-o", str(compiled), "-s", bench_top, *map(str, sources)],
                           cwd=work, capture_output=True, text=True)
    messages = [line for line in (build.stdout + build.stderr).splitlines() if "sorry: ifnone" not in line]
    (work / f"{log_name}_build.log").write_text("\n".join(messages) + "\n")
    if build.returncode:
        errors = [line for line in messages if "error" in line.lower()] or messages
        raise RuntimeError(f"Icarus does not build the bench: {errors[0] if errors else 'no message'}")
    run = subprocess.run(["vvp", "-n", str(compiled)], cwd=work, capture_output=True, text=True, timeout=timeout)
    (work / f"{log_name}_run.log").write_text(run.stdout + run.stderr)
    if run.returncode:
        raise RuntimeError(f"the simulation stopped with code {run.returncode}")
    return run.stdout


def read_chains(path):
    """Chains in shift order from scan_in, as the flow writes them."""
    chains = []
    for line in Path(path).read_text().splitlines():
        header = re.match(r"^chain (\d+) clock (\S+) length (\d+) inverting ([01])$", line)
        if header:
            index, clock, length, inverting = header.groups()
            chains.append({"index": int(index), "clock": clock, "length": int(length),
                           "inverting": inverting == "1", "flops": []})
        elif line.strip() and chains:
            chains[-1]["flops"].append(line.strip())
    return chains


def shift_patterns(chains, shifts, seed):
    """Bits for every chain: an alternating run first, then random bits."""
    generator = random.Random(seed)
    patterns = {}
    for chain in chains:
        bits = [index % 2 for index in range(ALTERNATING_BITS)]
        bits += [generator.randrange(2) for _ in range(shifts - ALTERNATING_BITS)]
        patterns[chain["index"]] = bits
    return patterns


def write_shift_bench(path, ports, width, shifts):
    """The shift bench: scan_en high, both clocks at the shift period with rising edges together."""
    half = SHIFT_PERIOD_NS / 2
    values = {"scan_en": "1'b1", "rst_n": "1'b1", "lite_rst_n": "1'b1"}
    declarations, connections = port_declarations(ports, values)
    nets = "\n".join(declarations)
    text = f"""// Scan shift bench, scan_in changes at the falling edge and scan_out is read just before it
`timescale 1ns/10ps
module scan_shift_tb;
{nets}
  reg [{width - 1}:0] stimulus [0:{shifts - 1}];
  integer shift;

  {TOP} dut (
{connections}
  );

  initial begin
    $readmemb("stimulus.mem", stimulus);
    for (shift = 0; shift < {shifts}; shift = shift + 1) begin
      scan_in = stimulus[shift];
      #{half} clk = 1'b1;
      lite_clk = 1'b1;
      #{half - 0.5} $display("SHIFT %0d %b", shift + 1, scan_out);
      #0.5 clk = 1'b0;
      lite_clk = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="gate-level netlist of timer_slice")
    parser.add_argument("--chains", type=Path, default=ROOT / "build" / "flow" / "scan_chains.txt",
                        help="chain list written by the flow's scan stitching")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "scan_shift", help="scratch folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random bits")
    parser.add_argument("--timeout", type=int, default=7200, help="simulation time limit in seconds")
    arguments = parser.parse_args()
    arguments.work = arguments.work.resolve()

    try:
        chains = read_chains(arguments.chains)
        if not chains:
            raise RuntimeError(f"no chains in {arguments.chains}")
        for chain in chains:
            if len(chain["flops"]) != chain["length"]:
                raise RuntimeError(f"chain {chain['index']} lists {len(chain['flops'])} flops for length {chain['length']}")
        _, masters, ports = read_netlist(arguments.netlist)
        widths = {name: bits for _, name, bits in ports}
        width = widths.get("scan_in", 0)
        for name in ("clk", "lite_clk", "scan_en", "scan_in", "scan_out"):
            if name not in widths:
                raise RuntimeError(f"the netlist has no port {name}")
        if widths["scan_out"] != width or sorted(chain["index"] for chain in chains) != list(range(width)):
            raise RuntimeError(f"{len(chains)} chains listed for {width} scan inputs")

        # Models and bench
        arguments.work.mkdir(parents=True, exist_ok=True)
        kit_files = kit_model_files()
        write_cell_wrappers(masters, read_kit_cells(kit_files), arguments.work / "cells.v")
        shifts = max(chain["length"] for chain in chains) + ALTERNATING_BITS + RANDOM_BITS
        patterns = shift_patterns(chains, shifts, arguments.seed)
        with open(arguments.work / "stimulus.mem", "w") as stimulus:
            for shift in range(shifts):
                stimulus.write("".join(str(patterns[index][shift]) for index in reversed(range(width))) + "\n")
        write_shift_bench(arguments.work / "scan_shift_tb.v", ports, width, shifts)

        print(f"simulating {shifts} shifts of {arguments.netlist} in Icarus")
        output = run_icarus(arguments.work, "scan_shift_tb",
                            [arguments.work / "scan_shift_tb.v", arguments.work / "cells.v",
                             arguments.netlist.resolve(), *MACRO_MODELS, *kit_files],
                            "scan_shift", arguments.timeout)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"scan shift: cannot run: {error}")
        print("0 passed, 1 failed")
        return 1

    # Observed bits after each shift
    observed = {}
    for number, bits in re.findall(r"(?m)^SHIFT (\d+) ([01xzXZ]+)$", output):
        observed[int(number)] = bits
    complete = "SHIFT DONE" in output and len(observed) == shifts

    # Each chain's output after a shift is its input one chain length earlier
    passed = failed = 0
    for chain in chains:
        index, length = chain["index"], chain["length"]
        bits = patterns[index]
        first_error = None
        checked = 0
        for shift in range(length, shifts + 1):
            value = observed.get(shift, "")
            got = value[width - 1 - index] if len(value) == width else "?"
            expected = str(bits[shift - length] ^ int(chain["inverting"]))
            checked += 1
            if got != expected and first_error is None:
                first_error = f"shift {shift}: expected {expected}, got {got}"
        good = complete and first_error is None
        passed += good
        failed += not good
        inversion = "inverting" if chain["inverting"] else "not inverting"
        result = "pass" if good else f"FAIL ({first_error or 'simulation incomplete'})"
        print(f"chain {index} on {chain['clock']}: length {length}, {inversion}, {checked} bits checked, {result}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
