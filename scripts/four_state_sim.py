#!/usr/bin/env python3
"""Four-state reset check of a timer slice, in which control outputs must be known and data outputs may be X while their valid is 0."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

from scan_shift_sim import (MACRO_MODELS, ROOT, TOP, kit_model_files, port_declarations, read_kit_cells,
                            read_netlist, run_icarus, write_cell_wrappers)

CLOCK_PERIOD_NS = 1.111
RESET_CYCLES = 8
CYCLES_AFTER_RESET = 600
CONTROL_OUTPUTS = re.compile(
    r"^(arm_ready|exp_valid|m_axi_\w*(valid|ready)|m_axi_wlast|s_axil_\w*(valid|ready))$")
CLOCKS_AND_RESETS = {"clk", "lite_clk", "rst_n", "lite_rst_n"}


def elaborate_rtl(design_file, work):
    """Yosys reads the design's RTL and writes it back as plain Verilog that Icarus accepts."""
    design = json.loads(Path(design_file).read_text())
    files = [str((ROOT / name).resolve()) for name in design["files"]]
    options = [f"-I {(ROOT / folder).resolve()}" for folder in design.get("inc") or []]
    defines = design.get("defines") or []
    if isinstance(defines, dict):
        defines = [name if value is None else f"{name}={value}" for name, value in defines.items()]
    options += [f"-D {define}" for define in defines]

    # Kit cells and macros stay black boxes here and get their models in the simulation
    kit_cells = {cell for name in files for cell in re.findall(r"\b\w+_ASAP7_75t_(?:L|SL)\b", Path(name).read_text())}
    stubs = work / "rtl_cells.v"
    write_cell_wrappers(kit_cells, read_kit_cells(kit_model_files()), stubs)
    elaborated = work / "rtl.v"
    script = (f"read_verilog -lib {stubs} {' '.join(map(str, MACRO_MODELS))}; "
              f"read_slang {' '.join(files)} {' '.join(options)} --top {design['top']} --keep-hierarchy "
              f"--ignore-assertions; "
              f"hierarchy -top {design['top']}; proc; techmap t:$bwmux; opt_clean; write_verilog -noattr {elaborated}")
    done = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p", script],
                          capture_output=True, text=True)
    if done.returncode:
        errors = [line for line in (work / "yosys.log").read_text().splitlines() if "ERROR" in line or "error:" in line]
        raise RuntimeError(f"Yosys does not read the RTL: {errors[0] if errors else 'see ' + str(work / 'yosys.log')}")
    return elaborated


def write_reset_bench(path, ports, controls):
    """Both resets low from an all-X start, then released with every port idle."""
    half = CLOCK_PERIOD_NS / 2
    values = {"scan_en": "1'b0", "rst_n": "1'b0", "lite_rst_n": "1'b0"}

    # Valids low and readies high offer nothing and take nothing, and data inputs stay X throughout
    for direction, name, bits in ports:
        if direction != "input" or name in CLOCKS_AND_RESETS or name == "scan_en":
            continue
        if name.endswith("valid"):
            values[name] = f"{bits}'b0"
        elif name.endswith("ready"):
            values[name] = f"{bits}'b" + "1" * bits
        else:
            values[name] = f"{bits}'bx"
    declarations, connections = port_declarations(ports, values)
    shown = ", ".join(name for name, _ in controls)
    formats = " ".join("%b" for _ in controls)
    total = RESET_CYCLES + CYCLES_AFTER_RESET
    nets = "\n".join(declarations)
    text = f"""// Reset bench, lite_clk at half of clk with rising edges together
`timescale 1ns/1ps
module four_state_tb;
{nets}
  integer cycle;

  {TOP} dut (
{connections}
  );

  initial begin
    #{half:.4f};
    for (cycle = 0; cycle < {total}; cycle = cycle + 1) begin
      clk = 1'b1;
      lite_clk = (cycle % 2 == 0);
      #{half:.4f} clk = 1'b0;
      if (cycle == {RESET_CYCLES - 1}) begin
        rst_n = 1'b1;
        lite_rst_n = 1'b1;
      end
      #{half - 0.1:.4f} $display("CYCLE %0d {formats}", cycle - {RESET_CYCLES - 1}, {shown});
      #0.1;
    end
    $display("CYCLE DONE");
    $finish;
  end
endmodule
"""
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="gate-level netlist of timer_slice")
    source.add_argument("--rtl", type=Path, nargs="?", const=ROOT / "design.json",
                        help="design description whose RTL files are simulated (default design.json)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "four_state", help="scratch folder")
    parser.add_argument("--timeout", type=int, default=3600, help="simulation time limit in seconds")
    arguments = parser.parse_args()
    arguments.work = arguments.work.resolve()

    try:
        arguments.work.mkdir(parents=True, exist_ok=True)
        netlist = elaborate_rtl(arguments.rtl, arguments.work) if arguments.rtl else arguments.netlist.resolve()
        _, masters, ports = read_netlist(netlist)
        missing = sorted((CLOCKS_AND_RESETS | {"scan_en"}) - {name for _, name, _ in ports})
        if missing:
            raise RuntimeError(f"the design has no port {', '.join(missing)}")
        controls = [(name, bits) for direction, name, bits in ports
                    if direction == "output" and CONTROL_OUTPUTS.match(name)]
        if not controls:
            raise RuntimeError("the design has none of the control outputs")

        kit_files = kit_model_files()
        write_cell_wrappers(masters, read_kit_cells(kit_files), arguments.work / "cells.v")
        write_reset_bench(arguments.work / "four_state_tb.v", ports, controls)
        print(f"simulating {RESET_CYCLES} cycles of reset and {CYCLES_AFTER_RESET} after it in Icarus")
        output = run_icarus(arguments.work, "four_state_tb",
                            [arguments.work / "four_state_tb.v", arguments.work / "cells.v", netlist,
                             *MACRO_MODELS, *kit_files],
                            "four_state", arguments.timeout)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"four-state: cannot run: {error}")
        print("0 passed, 1 failed")
        return 1

    # Samples are taken before each rising edge and numbered by the clk edges seen, so edges 1 to 8
    # are in reset and every sample from edge 8 on is judged
    samples = {}
    for cycle, values in re.findall(r"(?m)^CYCLE (-?\d+) ([01xzXZ ]+)$", output):
        samples[int(cycle) + RESET_CYCLES] = values.split()
    complete = "CYCLE DONE" in output and all(len(values) == len(controls) for values in samples.values())

    passed = failed = 0
    for position, (name, _) in enumerate(controls):
        unknown = [edge for edge, values in sorted(samples.items()) if re.search(r"[xzXZ]", values[position])]
        late = [edge for edge in unknown if edge >= RESET_CYCLES]
        good = complete and not late
        passed += good
        failed += not good
        if not complete:
            print(f"{name:16s} FAIL (simulation incomplete)")
        elif good:
            known = f"known from edge {max(unknown) + 1}" if unknown else "known in every sample"
            print(f"{name:16s} {known}, last value {samples[max(samples)][position]}")
        else:
            print(f"{name:16s} FAIL: {samples[late[0]][position]} after edge {late[0]}, "
                  f"unknown in {len(late)} of {len(samples) - RESET_CYCLES + 1} samples after reset")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
