#!/usr/bin/env python3
"""Wheel bank access latency, from the crossbar's request register to the scanner register."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

from scan_shift_sim import (MACRO_MODELS, TOP, kit_model_files, port_declarations, read_kit_cells, read_netlist,
                            run_icarus, write_cell_wrappers)

ROOT = Path(__file__).resolve().parent.parent
BANKS = 8
BOUND = 8
# The bank's clock gate is a kit cell, so the unit bench brings a model of it
SOURCES = [
    "rtl/timer_pkg.sv",
    "tb/kit_clock_gate.sv",
    "rtl/clock_gate.sv",
    "tb/macros/fakeregfile_128x64.v",
    "rtl/sram_2p_128x64.sv",
    "rtl/wheel_bank.sv",
    "rtl/wheel_crossbar.sv",
    "tb/wheel_crossbar_tb.sv",
]

# Netlist run
CLOCK_PERIOD_NS = 1.111
TICK_DIV = 16
FIRST_TIMEOUT_US = 24
MOST_CYCLES = 4000
REGISTER_CTRL = 0x000
REGISTER_TICK_DIV = 0x008
# The request register is named after its own net or after the bank enables that it drives
REQUEST_FLOP = re.compile(r"^\\?u_crossbar/(?:request_read_select|bank_read_enable)\[(\d+)\]")
SCANNER_FLOP = re.compile(r"^\\?u_crossbar/xb_rd_valid\b")
INSTANCE = re.compile(r"(?m)^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")


def simulate(folder):
    folder.mkdir(parents=True, exist_ok=True)
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "wheel_crossbar_tb", "--Mdir", str(folder), "-o", "bench", "-j", "4",
             *[str(ROOT / name) for name in SOURCES]]
    done = subprocess.run(build, cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(done.stdout + done.stderr)
    if done.returncode:
        errors = [line for line in (done.stdout + done.stderr).splitlines() if line.startswith("%Error")]
        sys.exit(f"the unit bench does not build: {errors[0] if errors else 'see ' + str(folder / 'build.log')}")
    run = subprocess.run([str(folder / "bench")], cwd=ROOT, capture_output=True, text=True, timeout=300)
    (folder / "run.log").write_text(run.stdout + run.stderr)
    return run.stdout


def find_flops(netlist, kit_cells):
    """Request flop of each bank and the scanner's valid flop, each as (instance, output pin, inverted)."""
    request = {}
    scanner = []
    for master, name in INSTANCE.findall(Path(netlist).read_text()):
        bare = name.lstrip("\\")
        match = REQUEST_FLOP.match(bare)
        if not match and not SCANNER_FLOP.match(bare):
            continue
        ports = kit_cells.get(re.sub(r"_(L|SL)$", "_R", master), ([],))[0]
        pin = "Q" if "Q" in ports else "QN" if "QN" in ports else None
        if pin is None:
            raise RuntimeError(f"{bare} is a {master}, which has no Q or QN")
        flop = (name if name.startswith("\\") else "\\" + name, pin, pin == "QN")
        if match:
            request.setdefault(int(match.group(1)), []).append(flop)
        else:
            scanner.append(flop)
    if sorted(request) != list(range(BANKS)) or any(len(flops) != 1 for flops in request.values()):
        raise RuntimeError(f"request flops found for banks {sorted(request)}, not one for each of {BANKS}")
    if len(scanner) != 1:
        raise RuntimeError(f"{len(scanner)} scanner valid flops found, not one")
    return [request[bank][0] for bank in range(BANKS)], scanner[0]


def flop_value(flop):
    name, pin, inverted = flop
    return f"{'~' if inverted else ''}dut.{name} .{pin}"


def write_netlist_bench(path, ports, request, scanner):
    """Top-level bench: registers set over AXI4-Lite, then one near arm in each of eight slots in a row."""
    half = CLOCK_PERIOD_NS / 2
    values = {name: f"{bits}'b0" for direction, name, bits in ports if direction == "input"}
    values["exp_ready"] = "1'b1"
    declarations, connections = port_declarations(ports, values)
    nets = "\n".join(declarations)
    request_bits = ", ".join(flop_value(flop) for flop in reversed(request))
    text = f"""// Bank latency bench on the gate-level netlist
`timescale 1ns/1ps
module bank_latency_tb;
{nets}
  integer cycle = 0;
  integer handle;
  reg address_taken;
  reg data_taken;
  reg response_taken;
  reg command_taken;
  wire [{BANKS - 1}:0] request = {{{request_bits}}};
  wire scanner = {flop_value(scanner)};

  {TOP} dut (
{connections}
  );

  always begin
    #{half:.4f} clk = 1'b1;
    lite_clk = ~lite_clk;
    #{half:.4f} clk = 1'b0;
  end

  // Register values just after each edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    #0.3;
    if (request !== {BANKS}'b0 || scanner !== 1'b0) begin
      $display("EDGE %0d %b %b", cycle, request, scanner);
    end
    if (cycle > {MOST_CYCLES}) begin
      $display("TIMEOUT");
      $finish;
    end
  end

  always @(negedge clk) begin
    if (exp_valid === 1'b1) begin
      $display("EXPIRY %0d %h", cycle, exp_data);
    end
  end

  // Handshakes are decided at the falling edge and take effect at the next rising edge
  task lite_write(input [11:0] address, input [31:0] value);
    begin
      @(negedge lite_clk);
      s_axil_awaddr = address;
      s_axil_wdata = value;
      s_axil_wstrb = 4'hf;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
      response_taken = 1'b0;
      while (!response_taken) begin
        @(negedge lite_clk);
        address_taken = s_axil_awvalid & s_axil_awready;
        data_taken = s_axil_wvalid & s_axil_wready;
        response_taken = s_axil_bvalid === 1'b1;
        if (response_taken && s_axil_bresp !== 2'b00) begin
          $display("ERROR register 0x%h answered %b", address, s_axil_bresp);
        end
        @(posedge lite_clk);
        #0.1;
        if (address_taken) s_axil_awvalid = 1'b0;
        if (data_taken) s_axil_wvalid = 1'b0;
      end
      s_axil_bready = 1'b0;
    end
  endtask

  task arm(input [11:0] number, input [39:0] timeout);
    begin
      @(negedge clk);
      arm_data = {{2'b01, 2'b00, number, 8'h00, timeout}};
      arm_valid = 1'b1;
      command_taken = 1'b0;
      while (!command_taken) begin
        @(negedge clk);
        command_taken = arm_ready === 1'b1;
        @(posedge clk);
        #0.1;
      end
      arm_valid = 1'b0;
    end
  endtask

  initial begin
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    lite_write(12'h{REGISTER_TICK_DIV:03x}, 32'd{TICK_DIV});
    lite_write(12'h{REGISTER_CTRL:03x}, 32'd1);
    wait (arm_ready === 1'b1);
    // Arms taken exactly one microsecond apart with one timeout fill eight slots in a row, one a bank.
    for (handle = 0; handle < {BANKS}; handle = handle + 1) begin
      arm(handle, {FIRST_TIMEOUT_US});
      repeat ({TICK_DIV - 1}) @(posedge clk);
      #0.1;
    end
    repeat ({(FIRST_TIMEOUT_US + BANKS + 4) * TICK_DIV}) @(posedge clk);
    $display("RUN DONE");
    $finish;
  end
endmodule
"""
    Path(path).write_text(text)


def simulate_netlist(netlist, folder):
    """Runs the top-level bench on a netlist; returns its output, or exits with the reason."""
    try:
        folder.mkdir(parents=True, exist_ok=True)
        kit_files = kit_model_files()
        kit_cells = read_kit_cells(kit_files)
        _, masters, ports = read_netlist(netlist)
        request, scanner = find_flops(netlist, kit_cells)
        write_cell_wrappers(masters, kit_cells, folder / "cells.v")
        write_netlist_bench(folder / "bank_latency_tb.v", ports, request, scanner)
        print(f"simulating {netlist} in Icarus, TICK_DIV {TICK_DIV}")
        return run_icarus(folder, "bank_latency_tb",
                          [folder / "bank_latency_tb.v", folder / "cells.v", netlist.resolve(),
                           *MACRO_MODELS, *kit_files],
                          "bank_latency", 1800)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"bank latency: cannot run: {error}")


def measure_netlist(text):
    """Pairs each captured request with the next scanner capture, in order, as the table's lines."""
    lines = []
    pending = []
    for cycle, bits, valid in re.findall(r"(?m)^EDGE (\d+) ([01xz]+) ([01xz])$", text):
        if re.search(r"[xz]", bits + valid):
            lines.append(f"ERROR unknown register value at edge {cycle}")
            continue
        for bank in range(BANKS):
            if bits[BANKS - 1 - bank] == "1":
                pending.append((int(cycle), bank))
        if valid == "1":
            if not pending:
                lines.append(f"ERROR scanner data at edge {cycle} with no request")
                continue
            start, bank = pending.pop(0)
            lines.append(f"BANK {bank} LATENCY {int(cycle) - start}")
    for start, bank in pending:
        lines.append(f"BANK {bank} LATENCY -1")

    # Each armed handle leaves once, on time, with its own deadline's slot
    handles = sorted(int(record[:3], 16) for _, record in re.findall(r"(?m)^EXPIRY (\d+) ([0-9a-fx]{16})$", text)
                     if "x" not in record and int(record[3], 16) & 3 == 0)
    if "RUN DONE" in text and "ERROR" not in text and "TIMEOUT" not in text and handles == list(range(BANKS)):
        lines.append("BENCH PASS")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--table", type=Path, help="judge a saved bench output instead of simulating")
    source.add_argument("--netlist", type=Path, help="simulate this gate-level netlist of timer_slice at the top level")
    parser.add_argument("--out", type=Path, help="build folder")
    arguments = parser.parse_args()

    if arguments.table:
        text = arguments.table.read_text()
    elif arguments.netlist:
        folder = arguments.out or ROOT / "build" / "checks" / "bank_latency_netlist"
        output = simulate_netlist(arguments.netlist, folder.resolve())
        text = measure_netlist(output)
        (folder / "table.txt").write_text(text)
    else:
        text = simulate(arguments.out or ROOT / "build" / "tb" / "bank_latency")
    latency = {}
    for bank, cycles in re.findall(r"^BANK (\d+) LATENCY (-?\d+)$", text, re.M):
        latency.setdefault(int(bank), set()).add(int(cycles))

    print("bank  latency (cycles)")
    for bank in sorted(latency):
        print(f"{bank:4d}  {', '.join(str(cycles) for cycles in sorted(latency[bank])):>7s}")

    problems = []
    if "BENCH PASS" not in text:
        problems.append("the bench did not pass (data read back, expiries, or a read never returned)")
    if sorted(latency) != list(range(BANKS)):
        problems.append(f"the table has {len(latency)} banks, not {BANKS}")
    values = set().union(*latency.values()) if latency else set()
    if len(values) > 1:
        problems.append(f"the banks differ: {sorted(values)} cycles")
    if any(cycles > BOUND or cycles < 1 for cycles in values):
        problems.append(f"a latency lies outside 1 to {BOUND} cycles")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        return 1
    print(f"PASS: all {BANKS} banks take {values.pop()} cycles, within the bound of {BOUND}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
