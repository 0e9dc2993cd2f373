# Alrescha-TMR timer slice

The timer slice is the connection timer store of a 400 Gb/s SmartNIC, one of four identical
slices. The transport engine arms and cancels retransmission and keepalive timers by a 12-bit
handle, and the slice hands each timer back on its expiry port when its deadline passes. Near
deadlines live in an on-chip wheel of 512 one-microsecond slots, later ones are staged by window
and kept in host memory over AXI4, and a handle table finds every live timer. The block is
`timer_slice`, flat, in ASAP7 at 900 MHz, with its SRAM macros placed flat. The specification is
in doc/ (plan, interface, review table and integration notes).

![Final layout of run r18](runs/r18_final.png)

The picture is the final layout of the closure run r18 (RTL of commit 9120d04, ECO of 9e1c558,
finish of b1598d6; the figures below name their run and commit): the handle table's four macros
on the west, two rows of four wheel banks around the keep-out (the square), staging and refill
macros on the east, and the cells between them.

**Not signed off.** Run r18 rebuilt the block from an empty build folder with every fix of this
round: the resets registered at their pins, the handle table that keeps one operation a cycle,
the scan-enable tree, clock leaves next to their registers and the macros' power counted as the
specification counts it. Its layout is routed with 0 router violations. The routed-database ECO
stopped on a pin without access point and, once that was fixed, rerouted the whole block, which
left the flow's extracted setup at -6.5 ps at SS on 17 register endpoints. Threshold swaps on the
routed block closed that (+3.5 ps), but removed the wires of 121 nets, which sign-off's LVS found.
They were taken out again, so the final database of r18 has the ECO's -6.5 ps, and the sign-off
command did not run on it in this session. Its partial run on the database with the swaps passed
lock, rebuilt, size, structure, design, bench, crossings, equivalence, coverage and placement
before the LVS opens stopped it.

| target | specification | measured | run, commit |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | WNS >= 0 | -6.5 ps in `func` in the flow's extracted timing, 17 endpoints (sign-off not run); r15 signed +1.5 ps | r18 final database, 9e1c558 |
| Hold at SS, TT and FF, 10 ps uncertainty | >= 0 | +9.8 ps at FF, +30.0 ps at SS in the flow (r15 signed +0.7 ps at SS) | r18 final database |
| Data slew | <= 320 ps | scan enable 144.1 ps at SS at worst, no pin over its limit at SS or FF in the flow (r15: 355 ps) | r18 final database |
| Clock slew at register clock pins, TT | <= 60 ps | 50.6 ps at SS at worst in the flow, which reads about 8% above TT (r15: 66.7 ps at TT) | r18 final database |
| Static IR drop per rail (2.0 mW a two-port macro, 1.5 mW a single-port one) | <= 3% | VDD 1.09%, VSS 1.37% with the specification's macro power; 1.61% and 3.60% with the kit's placeholder energy | r15 database, sign-off power and ir at 687e015 |
| Power at the workload's activity, TT | | 44.1 mW, of which 29.0 mW macros (estimate) | r15 database, 687e015 |
| Sustained arm, cancel or refill inserts a cycle (workload run) | 1.0 | 1.0000 | bench at 9120d04, and in r18's partial sign-off |
| Cells | about 50,000; planned about 70,000 (plan, section Cells and macros) | 68,911 placed, 77,763 after routing | r18 |
| SLVT share of cells | <= 32% | 13.7% | r18 final database |
| Utilization, placed (cells, taps and macros over the core) | 48% | 48.7% placed, 52.0% final | r18 |
| Router violations | clean | 0 after detailed routing and after the ECO | r18 |
| Bench line and branch coverage | 90% | 98.6% and 97.0% | sign-off coverage, r18 partial run |
| Mutants caught (all modules / control logic) | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20 | `signoff --only mutants` at 92f5166 |
| Scanner update issue, from request to accept at the handle table | <= 12 cycles | at most 12 in 6 stress runs | `make table-stress`, 9120d04 |
| Bank access from the crossbar's request register to the scanner | <= 8 cycles | 4 cycles for each of the 8 banks on the RTL | `make bank-latency`, 9120d04 |
| Timing model against the block (hand-off views) | within 5 ps | within 3.4 ps at worst (exp_ output setup at TT), SS, TT and FF | `make timing-model-check` on r18's final database, 5349f43 |

Die 217.03 x 167.94 um (36,448 um2), core 212.71 x 163.62 um (34,803 um2), fixed since RTL freeze.
The SRAM figures rest on the macros' typical-only views, so the timing through them, the power
and the drop are estimates.

## What is closed and what is open

The RTL was frozen for r15 at 02bdff9. Two changes followed, each with its report: the resets are
registered at their pins (d4a8b52), because r15's last setup miss in the flow was the reset's
distribution, and the handle table takes its queue room from the queued words and lets ingress
read behind a compare-and-clear (dda6c05, run x5), which met the workload goal. The freeze now
stands at 9120d04, the RTL of r18.

Each of run r15's open checks now has a fix at its cause, judged in the flow (runs x6 and r18)
and not yet by the sign-off command. The scan enable is a tree
by region built at placement, which reads 144.1 ps at SS in r18's final database against the
320 ps limit, where r15's repaired nets read 355 ps. Clock leaf buffers that the tree builder
left on a macro's far edge move next to their registers, which leaves the worst register clock
pin at 50.6 ps at SS. The drop was computed with the kit's placeholder clock energy in the fake
SRAM views, three times the specification's macro figures. The sign-off configuration now names
power views without that energy, and the ground grid stays as it was.

Open, and listed in signoff/pending with their figures:

- Setup at SS: -6.5 ps in the flow on r18's final database. The ECO's repair reached +0.05 ps
  before its reroute, and threshold swaps reached +3.5 ps but cost wires (runs/r18_closure.rst).
- The sign-off command has not judged r18's final database, nor its DRC, LVS, power, drop, slew
  or port budgets. r15's figures for those are in runs/r15_release.rst.
- Mutants 23 (the stager's group clock gate held open in reset, which changes power only), 98 and
  104 (a reset of the stager's prefetch read-data valid and of a bank's output valid, which a
  reset of two cycles makes redundant) survive, and no test that the interface allows reaches
  them.

The hand-off views are built by `make views` from the final database and checked at sign-off:
the timing model against the block's own timing (bar 5 ps), and the abstract against the final
DEF. Release 1.0 has not been made. It needs a whole `make signoff` from a clean checkout on the
release commit, which this session had no time left for.

## Hand-off views

| view | file | built by |
|---|---|---|
| GDS | build/flow/final.gds | `make gds` |
| netlist without physical cells, and with them and the supplies | build/flow/views/timer_slice.v, timer_slice_pg.v | `make views` |
| abstract | views/timer_slice.lef (committed) | `make views`, then `make views-commit` |
| timing models, late and early, at SS, TT and FF | views/timer_slice_{ss,tt,ff}.lib and timer_slice_{ss,tt,ff}_early.lib (committed) | `make views`, then `make views-commit` |
| parasitics | build/flow/views/timer_slice_{ss,tt,ff}.spef | `make views` |
| constraints for the top, one file a corner | build/flow/views/timer_slice_top_{ss,tt,ff}.sdc | `make views` |

Sign-off compares the committed abstract and models with those it rebuilds. doc/integration.rst
describes each view, the pin order and the model check.

## Tools

The project needs, as installed on the build machine: the sign-off command `signoff` (the
project's sign-off; only its SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and Python
3.11 with pytest and docutils. `.ci/run` installs the Python packages and, where missing, make
and the simulators.

## Running it

| command | what it does |
|---|---|
| `make test` | what CI runs: model tests, case files current, bump sources current, bank latency, table stress, macro power views, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make bank-latency` | the crossbar bench and the per-bank latency table |
| `make table-stress` | the handle table's stress bench, six runs, with the longest wait of a scanner update |
| `make table-stress-fails` | the same bench on a copy of the handle table that forces a scanner update only after 8 cycles, which it must fail |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `eco`, `finish`, `gds` | the flow stage by stage into build/flow/, each stage saving a database and DEF |
| `make views` | hand-off views from the final database, one session a corner: abstract LEF, late and early Liberty, SPEF, netlists and top constraints, with the abstract check |
| `make views-commit` | copies the abstract and the Liberty files into views/ for committing |
| `make timing-model-check` | the timing models in a one-instance top against the block's own timing at each corner |
| `make macro-views` | the fake SRAMs' power views without the kit's placeholder energy, which sign-off reads |
| `make cases` | regenerates the directed cases from the reference model |
| `make signoff` | rebuilds the block to GDS and the views, then runs every check of the sign-off command in both modes and at every corner, and the project's own checks (scripts/signoff_all.sh) |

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
