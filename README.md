# Alrescha-TMR timer slice

The timer slice is the connection timer store of a 400 Gb/s SmartNIC, one of four identical
slices. The transport engine arms and cancels retransmission and keepalive timers by a 12-bit
handle, and the slice hands each timer back on its expiry port when its deadline passes. Near
deadlines live in an on-chip wheel of 512 one-microsecond slots, later ones are staged by window
and kept in host memory over AXI4, and a handle table finds every live timer. The block is
`timer_slice`, flat, in ASAP7 at 900 MHz, with its SRAM macros placed flat. The specification is
in doc/ (plan, interface, review table and integration notes).

![Final layout of run r27](runs/r27_final.png)

The picture is the final layout of run r27, which kept run r26's placement and routing: the
handle table's four macros on the west, two rows of four wheel banks around the monitor's
keep-out (the square, centred at 40% and 35% of the die), the stager's queue, staging and refill
macros on the east, and the cells between them.

**Signed off: run r27, the layout of the current RTL.** Run r26 ran the flow in a fresh clone with
an empty build folder (`make signoff THREADS=12 RECORD=1` at dbf36b2, with the ECO scripts of
9782262, 1b34a92, f9ea760 and a24a2f4 taken in, each before the ECO stage ran again). Run r27 took
r26's build folder and ran the new finish stage, which swaps cells on short paths to a slower
threshold for hold, then the GDS, the views, `make views-commit` and `make signoff THREADS=12
RECORD=1` at 70c83dd: `SIGNOFF PASS timer_slice: 29 passed; not applicable: frozen, antenna,
levels, faults, record` (1,671 s). The project's own checks beside it: all 10 steps of
scripts/signoff_all.sh passed (macro views, the sign-off step, scan shift, four-state, bank
latency on the RTL and on the final netlist, floorplan targets, cell mix, channel fill, and the
timing model with its bad-input checks). The release run, `signoff run signoff/timer_slice.toml
--release`, passed on r27's final database (`SIGNOFF PASS timer_slice: 30 passed; not applicable:
frozen, antenna, levels, faults`, 1,434 s), as it had on r26's. runs/r27_layout.rst and
runs/r26_layout.rst have the runs, and runs/signoff.csv r27's figures. Run r28 then rebuilt the
block in a fresh clone with an empty build folder (`make views THREADS=12`, at 22af63c with
1973252 taken in before the finish stage), and every DEF, netlist and view that it wrote equals
r26's or r27's byte for byte (runs/r28_rebuild.rst), so the committed files give the signed-off
layout. Release 1.0 (run r22, tag release-1.0 at 1b29a4b) was signed off on an earlier RTL and
floorplan.

| target | specification | measured | run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | WNS >= 0 | +8.1 ps in `func` (TT +167.7, FF +217.0), `shift` +5,408.8 ps | r27 sign-off |
| Hold at SS, TT and FF, 10 ps uncertainty | >= 0 | +11.0 ps at FF, +11.0 ps at TT, +10.0 ps at SS | r27 sign-off |
| Data slew | <= 320 ps | every pin within its limit at each corner (sign-off electrical 13 of 13) | r27 sign-off |
| Clock slew at register clock pins, TT | <= 60 ps | 48.2 ps; port skew 24.0 ps (limit 55.6 ps on `clk`) | r27 sign-off |
| Static IR drop per rail (2.0 mW a two-port macro, 1.5 mW a single-port one) | <= 3% | VDD 1.26% (8.8 mV), VSS 1.53% (10.7 mV) | r27 sign-off |
| Power at the workload's activity, TT | | 51.4 mW, of which 33.2 mW macros (17), 8.1 mW clock, 2.4 mW leakage (estimate) | r27 sign-off |
| Sustained arm, cancel or refill inserts a cycle (workload run) | 1.0 | 1.0 | r27 sign-off bench |
| Far appends offered two cycles in three, spread over bins | no hold of H3 (interface, Rates) | `arm_ready` never low in the bench's `far_spread` run: all 63 FAR bins in turn from 2 us into a window (1,008 arms in 1,511 cycles), 62 bins (2,976 arms in 4,462 cycles), 48 bins (3,000 arms in 4,499 cycles), and the earlier 37-bin, eight-bin and 63-bin passes | current RTL (04a2ac0), `make bench` |
| No port accepts a transfer while the logic behind it is in reset | requirements | `arm_ready` low at every `clk` edge and the register-port readies at every `lite_clk` edge in a core reset, in every bench run; 8 core resets of 2 to 5 edges across a stream of arms, and 160 register accesses around core resets, served as the interface states | current RTL, `make bench` |
| Monitor keep-out, 15 x 15 um centred at 40% and 35% of the outline, no cells or signal routing inside | requirements, Floorplan and clocks | centred at (86.81, 58.78) um; keep-out items of the floorplan check pass on r26's placed DEF; abstract open on M1 to M7 over it, M8 closed | r26 |
| Cells | about 50,000; planned about 70,000 (plan, section Cells and macros) | 72,872 synthesised, 71,578 placed, 80,401 final (50 of them RVT) | r26, r27 final |
| SLVT share of cells | <= 32% | 13.7% | r27, final stage |
| Utilization, placed (cells, taps and macros over the core) | 48% | 50.9% placed (band 45% to 51%; floorplan check 14 of 14), 54.1% after routing | r26 |
| Router violations and DRC | clean | 0 router violations after routing and after the ECO's route (r26); sign-off drc 3 of 3, routing 6 of 6, lvs 7 of 7 (r27) | r26, r27 sign-off |
| Bench line and branch coverage | 90% | 98.8% and 97.6% | r27 sign-off |
| Mutants caught (all modules / control logic) | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 (survivors 8, 19, 25, 101, 107) | r27 sign-off |
| Scanner update issue, from request to accept at the handle table | <= 12 cycles | at most 12 in 6 stress runs | `make table-stress`, 29477c0 |
| Bank access from the crossbar's request register to the scanner | <= 8 cycles | 4 cycles for each of the 8 banks on r27's final netlist and on the RTL | r27, own checks |
| Timing model against the block (hand-off views) | within 5 ps | within 0.05 ps at every port, at SS, TT and FF | r27, own checks |

Die 217.03 x 167.94 um (36,448 um2), core 212.71 x 163.62 um (34,803 um2), fixed since RTL freeze.
The SRAM figures rest on the macros' typical-only views, so the timing through them, the power
and the drop are estimates.

## What is closed and what is open

Since release 1.0 the RTL has changed in these ways, each with a test in the bench's default runs
that fails on the RTL before it and passes now: the register port's readies follow `rst_n` and an
access taken after a core reset is served (a51c8c1); the core takes `rst_n` through a second
register, so no register-port ready is high at a `lite_clk` edge in a core reset (966a8fc); the
stager's write FIFOs keep their records in two two-port 128x64 macros, 128 a FIFO with the drain
hold at 118, behind four-entry head buffers of flops (04a2ac0; `far_spread` over 63, 62 and 48
bins in turn from 2 us into a window, `arm_ready` never low); `arm_ready` is cleared from the
first of the two core reset registers, so it is low at every `clk` edge in a core reset (04a2ac0;
the reset monitor of every run, and a sweep of 8 core resets across a stream of arms); and the H3
assertion `a_unscanned_exact` checks near heads only (0d9e7de). The drain state register keeps its
two-bit coding through synthesis (966a8fc), which the rtl check needs.

The flow, each part with the run that showed its need: the scan enable is a tree by region built
at placement, and clock leaf buffers move next to their registers (r20); the occupancy array has
a fence for the global placer only, taken away before any buffer goes in (r26); the tree delays a
clock gate whose enable misses setup, by buffers at its clock pin (r25); the global route's setup
repair aims 15 ps past the target and stops at 150 iterations (r23, r26); the ECO repairs slew
and load at their limits and setup and hold with the routed parasitics, then takes every signal
wire away and routes the block again in a session of its own, as the route stage does (r26); and
setup closes in the finish stage, where an LVT cell on a path under 8 ps of slack takes its SLVT
twin by odb, which keeps every wire (r20; r26: 144 cells). In the same stage the driver nearest
the endpoint of a path under 12 ps of hold at FF or SS takes its next slower twin (SLVT to LVT,
LVT to RVT), unless a setup path under 8 ps runs through it (r27: 57 cells, hold at FF from
+4.5 to +11.0 ps). The views take the block's own output slack into the clock-to-output arcs.
runs/r26_layout.rst has the routing run, with the ECOs of the routed database that did not
route, and runs/r27_layout.rst the hold swaps.

Open:

- Mutants 8, 19, 25, 101 and 107 survive, and no test at the ports can tell them from the RTL.
  With each of them on, the port signals of all twelve bench runs match those without a mutant
  cycle for cycle, except that mutant 19 moves some write bursts.
- Mutant 8 answers OKAY instead of SLVERR to a read whose address handshake comes at a
  `lite_clk` edge with the core in reset. That edge cannot occur. `arready` is set at a
  `lite_clk` edge only while `rst_n` is high at the pin, and the core's reset at the next
  `lite_clk` edge, two `clk` edges later, is that same sample of `rst_n` after its two registers,
  because `lite_clk` is `clk` divided by two with coinciding rising edges (interface, section
  Ports). This holds for a reset of any length, and coverage shows the branch never taken.
- Mutant 19 turns off the head buffer's bypass in the write FIFO of staging macro 0, so a record
  that finds the FIFO empty goes through the queue macro and reaches the head buffer 3 cycles
  later. Records, their order and the FIFO counts stay the same. In the far runs, bursts leave up
  to 2 cycles later in the same order. In the workload run the prefetches shift, and 436 refill
  inserts take the lane in its 12,000 cycles instead of 425, still at 1.0 operations a cycle. The
  interface states no cycle bound on a burst or a prefetch start, so a test would need a latency
  that the specification does not give.
- Mutant 25 holds the stager's bin-count clock gates open. A count flop changes only at an
  append to its bin, a prefetch open of its bin or a core reset, and each of these opens its
  group's gate anyway, so the mutant changes power only.
- Mutants 101 and 107 drop the reset of the stager's prefetch read-data valid and of bank 6's
  output valid. Each of these flops copies a valid flag that is itself reset, so it is 0 from
  the second edge in reset on, and its only reader is in reset at both edges. The interface,
  section Resets, holds `rst_n` low for at least 2 cycles, which keeps the core in reset for at
  least two edges. Even a one-edge reset, which the interface does not allow, placed on a
  returning read of either flop changed nothing at the ports.
- The bench's depth probe tells the stager's FIFO depth from the records taken with write
  responses held, and stager_crowd's case follows the depth by hand. The probe fails at 127 and
  129 entries; a case that no longer fills the FIFOs would not fail by itself.
- The bench's twelve runs took 40.6 to 47.6 s in all in six measured runs against the 40 s aim,
  at load averages from 4 to about 20 on 15 cores (42.3 s and 42.4 s in two `make bench` runs, the rest
  inside sign-off runs). The far run (far_rearm, far_crowded, stager_crowd and far_spread) takes
  15 to 22 s of it and full_slot 8 to 12 s.
- The abstract's opening over the keep-out is enclosed: M1 to M7 stay obstructed round it and M8
  over it, so a monitor placed there by the top has no route out through the block.
- Hold is +10.0 ps at SS at sign-off, on the path from `scan_in[1]` to its first scan flop, which
  the hold swaps cannot reach because the port drives the flop directly. The sign-off command's
  notes on closing report hold inside a block 4 to 6 ps worse in flat timing at a top than alone,
  so the top should still time the block flat before it relies on the margin.
- The ECO's route is a full detailed route of the block (about 65 minutes on 14 threads in r26).
  Why a session that reads the routed database routes worse than one that reads a database
  without wires was not found; three ECOs that routed incrementally held 169, 142 and 71
  violations (runs/r26_layout.rst).
- After the ECO the register clock pins read up to 55.8 ps of slew at SS, 2 pins over the flow's
  own 55 ps aim (sign-off reads 48.2 ps at TT against its 60 ps limit).
- The tree stage gave a different database once (r21) from the same inputs at the same thread
  count: two cells mirrored the other way by the mirroring pass. r19, r20, r22 gave equal ones,
  28 reruns of the pass on the rebuilt input gave r20's, and r28 rebuilt r26's tree exactly. The
  cause was not found.

The hand-off views are built by `make views` from the final database and checked at sign-off:
the timing model against the block's own timing (bar 5 ps), and the abstract against the final
DEF. The committed views come from r27's final database; sign-off's rebuilt check passed on them
in r27.

## Hand-off views

| view | file | built by |
|---|---|---|
| GDS | build/flow/final.gds | `make gds` |
| netlist without physical cells, and with them and the supplies | build/flow/views/timer_slice.v, timer_slice_pg.v | `make views` |
| abstract | views/timer_slice.lef (committed) | `make views`, then `make views-commit` |
| timing models, late and early, at SS, TT and FF | views/timer_slice_{ss,tt,ff}.lib and timer_slice_{ss,tt,ff}_early.lib (committed) | `make views`, then `make views-commit` |
| parasitics | build/flow/views/timer_slice_{ss,tt,ff}.spef | `make views` |
| constraints for the top, one file a corner | build/flow/views/timer_slice_top_{ss,tt,ff}.sdc | `make views` |
| slack of the paths between `clk` and `lite_clk` and the clock-pin skew that they allow, one file a corner | build/flow/views/clock_crossing_{ss,tt,ff}.txt | `make views` |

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
inputs changes, wherever the checkout lies.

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
