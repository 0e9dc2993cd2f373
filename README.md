# Alrescha-TMR timer slice

The timer slice is the connection timer store of a 400 Gb/s SmartNIC, one of four identical
slices. The transport engine arms and cancels retransmission and keepalive timers by a 12-bit
handle, and the slice hands each timer back on its expiry port when its deadline passes. Near
deadlines live in an on-chip wheel of 512 one-microsecond slots, later ones are staged by window
and kept in host memory over AXI4, and a handle table finds every live timer. The block is
`timer_slice`, flat, in ASAP7 at 900 MHz, with its SRAM macros placed flat. The specification is
in doc/ (plan, interface, review table and integration notes).

![Placed layout](runs/r06_place8.png)

The picture is the placed slice of run r06: handle table on the west, two rows of two wheel bank
pairs around the keep-out (the square), staging and refill macros on the east.

**Not signed off.** The design has been placed but has no clock tree, routing or GDS yet, and has
not been through a whole sign-off run. The table gives what has been measured, with its run and
commit. Runs are described in runs/.

| target | specification | measured | run, commit |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty, `func` | WNS >= 0 | -44.4 ps WNS, -16.6 ns TNS, after placement with ideal clocks | r06, 5f65a3c |
| Hold at SS and FF, 10 ps uncertainty | >= 0 | not run (no clock tree yet) | |
| Port budgets: arm/expiry 450 ps, AXI4 610 ps, AXI4-Lite 1,100 ps | met | constrained from the mean clock arrival; no port path among the failing ones after placement | r06, 5f65a3c |
| Starting utilization (cells, taps and macros over the core) | 48% | 48.1% | r06, 5f65a3c |
| SLVT share of cells | <= 32% | 14.4% | r06, 5f65a3c |
| Static IR drop per rail (2.0 mW a two-port macro, 1.5 mW a single-port one) | <= 3% | not run | |
| Bank access from the crossbar's request register to the scanner, every bank equal | <= 8 cycles | 4 cycles for each of the 8 banks, on the RTL | `make bank-latency`, 5f65a3c |
| Sustained arm, cancel or refill inserts a cycle (workload run) | 1.0 | 0.9949 | bench, 5f65a3c |
| Cells | about 50,000 | 66,533 after placement (67,575 from synthesis) | r06, 5f65a3c |
| Bench line and branch coverage | 90% | 98.2% and 96.5% | `signoff --only coverage`, 5f65a3c |
| Mutants caught (all modules / control logic) | 26 of 30 / 14 of 20 | 25 of 30 / 14 of 20 | `signoff --only mutants`, RTL of 5f65a3c, bench of 56eca71 |

## What is closed and what is open

Closed: the specification and its review tables, the reference model and its directed cases,
the RTL of every unit with 8 wheel banks (the bank count that synthesis put nearest to the
planned size, run r01), the testbench (all twelve runs pass, with line and branch coverage
above 96%), constraints for both modes, and the flow through placement on the designed
floorplan, which CI runs.

Open, each listed with its figure in signoff/pending:

- Setup misses by 44 ps after placement, all on the occupancy allocation loop, where the
  slot-full result still gates the clear of the old way.
- The workload reaches 0.9949 operations a cycle, short of 1.0, because of write-queue credit
  stalls and same-word interlocks in the handle table.
- Mutants: 25 of 30 caught over all modules, one short of the bar.
- Clock tree, routing, GDS, hand-off views and the whole sign-off run have not been done.
- Six findings of the review of the eight-bank wheel and the compare-and-clear pass (rows T1 to
  T6 of the design review, T1 of high severity) have no fix or test in the RTL yet.
- The RTL is not frozen and the outline is not fixed.

One tool fault has been met so far. The sign-off command's mutant harness writes a
variable-offset lane write of a word as a part-select with a negative start, which Verilator
reads as if the start were 0, so the RTL writes each lane of a table word at a constant offset
and the mutants then run on the design as written. Global placement also reports that it cannot
reach its target density, though a trial global route of run r04 had no overflow.

CI runs in about 33 minutes, over the 20-minute aim, because global placement alone takes 14 to
17 minutes.

## Tools

The project needs, as installed on the build machine: the sign-off command `signoff` (the
project's sign-off; only its SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and Python
3.11 with pytest. `.ci/run` installs the Python packages.

## Running it

| command | what it does |
|---|---|
| `make test` | what CI runs: model tests, case files current, bank latency, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make bank-latency` | the crossbar bench and the per-bank latency table |
| `make synth`, `make floorplan`, `make global_place`, `make place` | the flow stage by stage into build/flow/ |
| `make cases` | regenerates the directed cases from the reference model |
| `make signoff` | rebuilds through placement and runs the whole sign-off and the project's own checks; until the clock tree, routing, GDS and view stages exist, the checks that need them fail |

build/ is a work area that starts empty. Each flow stage is redone when the content of its
inputs changes.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench, host memory model, AXI4 checker, crossbar bench, macro models |
| model/ | transaction-level reference model and the generator of the directed cases |
| tests/cases/ | directed cases and the bad inputs that the project's own checks are seen to fail on |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | synthesis settings and the project's own OpenROAD stages |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| scripts/ | CI steps and the project's own checks |
| runs/ | the run table and the records of runs that decided something |
| doc/ | specification and integration notes |
