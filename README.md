# Alrescha-TMR timer slice

The timer slice is the connection timer store of a 400 Gb/s SmartNIC, one of four identical
slices. The transport engine arms and cancels retransmission and keepalive timers by a 12-bit
handle, and the slice hands each timer back on its expiry port when its deadline passes. Near
deadlines live in an on-chip wheel of 512 one-microsecond slots, later ones are staged by window
and kept in host memory over AXI4, and a handle table finds every live timer. The block is
`timer_slice`, flat, in ASAP7 at 900 MHz, with its SRAM macros placed flat. The specification is
in doc/ (plan, interface, review table and integration notes).

![Final layout of run r15](runs/r15_final.png)

The picture is the final layout of the release run r15 (RTL of commit 02bdff9, flow of 9d29e76):
the handle table's four macros on the west, two rows of four wheel banks around the keep-out
(the square), staging and refill macros on the east, and the cells between them.

**Not signed off.** Run r15 rebuilt the block from an empty build folder to GDS and ran every
check of the sign-off command in both modes and at every corner, and the project's own checks.
Timing, routing, DRC, LVS, equivalence, gate-level simulation and all the project's checks pass.
Four checks do not: data slew on two scan-enable nets, clock slew on one clock leaf at TT, the
static drop on VSS, and the goal of one operation a cycle. The handle table of commit fa966e5 met
the last, but its layout missed setup by 137.9 ps at global route (run r17), so the table is back
on r15's five-entry write queue with only the fix of review row T7 (commit 56001e0). The
ECO's slew margin for the data slew miss (commit 87fc049) has not yet run either, and the clock
slew and the ground grid have no fix yet.
A second sign-off run on r15's database, with the pending list brought up to date, ended
`SIGNOFF OPEN timer_slice (not signed off): 25 passed; open: ir, clocks, electrical, goals`.

| target | specification | measured | run, commit |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | WNS >= 0 | +1.5 ps in `func` (TNS 0), +5.36 ns in `shift`; +150.5 ps at TT and +194.0 ps at FF in `func` | r15 sign-off, RTL 02bdff9 |
| Hold at SS, TT and FF, 10 ps uncertainty | >= 0 | +0.7 ps at SS, +4.0 ps at TT, +5.1 ps at FF, in both modes | r15 sign-off |
| Port budgets: arm/expiry 450 ps, AXI4 610 ps, AXI4-Lite 1,100 ps | met | met at every corner: output setup +228.0 ps and output hold +47.9 ps at worst; port-register skew 35.4 ps on `clk` against 55.6 ps | r15 sign-off |
| Data slew | <= 320 ps | 355 ps at FF on 25 scan-enable pins (15 at SS, 17 at TT) | r15 sign-off |
| Clock slew at register clock pins, TT | <= 60 ps | 66.7 ps on 7 of 12,791 pins | r15 sign-off |
| Static IR drop per rail (2.0 mW a two-port macro, 1.5 mW a single-port one) | <= 3% | VDD 1.61%, VSS 3.60% (25.2 mV), each bump pad fed along its straps; 2.45% and 5.70% with a single point a strap | r15, second sign-off run |
| Power at the workload's activity, TT | | 102.3 mW, of which 87.1 mW are the macros' stated figures (estimate) | r15 sign-off |
| Starting utilization (cells, taps and macros over the core) | 48% | 48.3% from the frozen netlist with scan flops, 49.1% after placement, 52.5% after the tree, repair and ECO | r15, RTL 02bdff9 |
| SLVT share of cells | <= 32% | 13.4% | r15 final database |
| Cells | about 50,000 | 70,125 after synthesis, 78,645 after routing (3,532 hold buffers) | r15 |
| Router violations, DRC, LVS | clean | 0 router violations, opens and shorts; DRC clean on the deck's 75 of 374 windows; LVS clean with the SRAMs as their LEF pins | r15 sign-off |
| Bank access from the crossbar's request register to the scanner, every bank equal | <= 8 cycles | 4 cycles for each of the 8 banks, on the RTL and on r15's final netlist | r15 own checks |
| Scanner update (compare-and-clear) issue, from request to accept at the handle table | <= 12 cycles | at most 12 in 6 stress runs of 200,000 cycles; the table of 02bdff9 held one back without bound | `make table-stress`, 56001e0 |
| Sustained arm, cancel or refill inserts a cycle (workload run) | 1.0 | 0.9989; 1.0000 with the table of fa966e5, whose layout missed timing | bench at 56001e0 and fa966e5 |
| Bench line and branch coverage | 90% | 98.6% and 97.0% | `signoff --only coverage`, 56001e0 |
| Mutants caught (all modules / control logic) | 26 of 30 / 14 of 20 | 29 of 30 / 15 of 20 | `signoff --only mutants`, 56001e0 |
| Scan chains, four-state reset, floorplan targets, pin channels | pass | all pass on r15's final layout | r15 own checks |

Die 217.03 x 167.94 um (36,448 um2), core 212.71 x 163.62 um (34,803 um2). The SRAM figures
rest on the macros' typical-only views and stated power, so the timing through them, the power
and the drop are estimates. The netlist's equivalence with the RTL is proved for all but 269 of
12,984 registers' next states, which rest on 64 random runs of 20,000 cycles without a
difference.

## What is closed and what is open

Closed: the specification and its review tables, the reference model and its directed cases,
the RTL of every unit with 8 wheel banks (the bank count that synthesis put nearest to the
planned size, run r01), the testbench (twelve runs, each review row with its test), the handle
table's stress bench, constraints for both modes, the fixed outline, and the whole flow from
synthesis through clock trees, routing, the routed-database ECO and fill to GDS, which CI runs
through placement. Run r15 is the first whole `make signoff`, and its record is in runs/.

The RTL was frozen at 02bdff9 for r15. It changed twice afterwards, in the handle table, for a
reason named in each commit: e13e858 for the workload goal and fa966e5 for review row T7, an
unbounded wait of the scanner's compare-and-clear that the new stress bench found. The layout of
both missed timing (run r17), and 56001e0 keeps the T7 fix alone on the five-entry queue of
02bdff9. It placed at +2.2 ps with 69,696 cells, against +3.2 ps and 69,187 for 02bdff9. The
freeze now stands at 56001e0.

Open, each listed with its figure in signoff/pending:

- Data slew on two scan-enable nets, clock slew on one gated leaf of the handle table, and the
  drop on VSS (run r15). The ECO now repairs slew 15% under the limit (87fc049); the ground grid
  south of the first bump row has no fix yet.
- The workload reads 0.9989 operations a cycle against 1.0. The seven-entry table queue of
  e13e858 reached 1.0000, but with fa966e5 it placed at -52.3 ps (run x3) and read -137.9 ps at
  global route on the table's write data and the occupancy clock gates (run r17). The table of
  56001e0 is the T7 fix alone on the five-entry queue. It placed at +2.2 ps with 69,696 cells and
  49.3% utilization (run x4, against +3.2 ps and 69,187 for r15's RTL), and no layout of it has
  gone past placement yet.
- The clock-slew leaf was not cured by 30 um leaves (run r16), so the tree is back to its stock
  clustering and the miss has no fix yet.
- Mutant 22 of the present draw (the stager's group clock gate held open in reset) survives
  among all modules, and 98, 101, 102, 104 and 105 among the control mutants: the reset terms of
  the stager's prefetch read-data valid and of a bank's output valid, the ingress append-fit
  term and window bit, and a state match of the register port's write ready. The whole run
  of r15 drew another set on the older RTL, caught 29 of 30 and 14 of 20, and left survivors
  that still want better tests: 22 (the stager's group clock gate held open in reset), 99 and
  105 (the reset terms of the stager's prefetch read-data valid and of a bank's output valid),
  102 and 103 (the ingress append-fit term and window bit) and 106 (a state match of the
  register port's write ready). Its survivor 90 turned the table's forced compare-and-clear
  off, which no run exercised then; the T7 fix removed that term.
- Cells are 78,645 after routing against the specification's about 50,000. The locked limits
  plan 100,000, which is listed as a misstatement.

One tool fault was met with an earlier version of the sign-off command and has not been tried
again with 1.6d. Its mutant harness wrote a variable-offset lane write of a word as a
part-select with a negative start, which Verilator read as if the start were 0, so the RTL
writes each lane of a table word at a constant offset and the mutants then run on the design as
written.

CI passed on the landing of 9d29e76 in 942 s. A dry run of `.ci/run` in a fresh clone with an
empty HOME at commit 182a0b7, before the table of 56001e0, at four threads, passed all 12 steps in
17 min 16 s. The table of 56001e0 passed the bench, mutants, coverage and table stress on its own
branch, and its placement is run x4.

## Tools

The project needs, as installed on the build machine: the sign-off command `signoff` (the
project's sign-off; only its SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and Python
3.11 with pytest and docutils. `.ci/run` installs the Python packages and, where missing, make
and the simulators.

## Running it

| command | what it does |
|---|---|
| `make test` | what CI runs: model tests, case files current, bank latency, table stress, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make bank-latency` | the crossbar bench and the per-bank latency table |
| `make table-stress` | the handle table's stress bench, six runs, with the longest wait of a scanner update |
| `make table-stress-fails` | the same bench on a copy of the handle table that forces a scanner update only after 8 cycles, which it must fail |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `eco`, `finish`, `gds` | the flow stage by stage into build/flow/, each stage saving a database and DEF |
| `make views` | hand-off views from the final database: abstract LEF, Liberty and SPEF for SS, TT and FF (one session a corner) and the functional SDC |
| `make cases` | regenerates the directed cases from the reference model |
| `make signoff` | rebuilds the block to GDS, then runs every check of the sign-off command in both modes and at every corner, and the project's own checks (scripts/signoff_all.sh) |

build/ is a work area that starts empty. Each flow stage is redone when the content of its
inputs changes.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench, host memory model, AXI4 checker, crossbar bench, handle-table stress bench, macro models |
| model/ | transaction-level reference model and the generator of the directed cases |
| tests/cases/ | directed cases and the bad inputs that the project's own checks are seen to fail on |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | synthesis settings and the project's own OpenROAD stages |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| scripts/ | CI steps and the project's own checks |
| runs/ | the run table and the records of runs that decided something |
| doc/ | specification and integration notes |
