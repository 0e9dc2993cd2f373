# Alrescha-TMR timer slice

The timer slice is the connection timer store of a 400 Gb/s SmartNIC, one of four identical
slices. The transport engine arms and cancels retransmission and keepalive timers by a 12-bit
handle, and the slice hands each timer back on its expiry port when its deadline passes. Near
deadlines live in an on-chip wheel of 512 one-microsecond slots, later ones are staged by window
and kept in host memory over AXI4, and a handle table finds every live timer. The block is
`timer_slice`, flat, in ASAP7 at 900 MHz, with its SRAM macros placed flat. The specification is
in doc/ (plan, interface, review table and integration notes).

![Final layout of run r24](runs/r24_final.png)

The picture is the final layout of run r24: the handle table's four macros on the west, two rows
of four wheel banks around the monitor's keep-out (the square, centred at 40% and 35% of the
die), staging and refill macros on the east, and the cells between them.

**Signed off: run r24, on the earlier RTL. The current RTL has no signed-off layout.** Run r24 is
the layout of commit df5f76e. `make views THREADS=12` from an empty build folder, then `make
signoff THREADS=12 RECORD=1` at e4769f4, gave `SIGNOFF PASS timer_slice: 29 passed; not
applicable: frozen, antenna, levels, faults, record`, and the project's own checks beside it
passed 7 and failed 2 (utilization 53.9%, and the SS timing model's output setup, 5.2 ps against
a bar of 5.0). runs/r24_layout.rst has the run. Since then the stager's write FIFOs moved into two
two-port macros and `arm_ready` is cleared ahead of the core reset (04a2ac0), each with tests of
the bench that fail on r24's RTL and pass now. Their layout, run r25 (7b39aa9 to c2f1e6a), placed
at 50.9% of the core, within the target, but read -62.9 ps of setup at SS after detailed routing,
and its ECO did not route clean, so it was stopped (runs/r25_layout.rst, signoff/pending). The
figures of layout and views below are r24's unless the table says otherwise. Release 1.0 (run
r22, tag release-1.0 at 1b29a4b) was signed off on the earlier RTL and floorplan; no release run
has been made of r24 or r25.

| target | specification | measured | run, commit |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | WNS >= 0 | r24: +2.8 ps in `func` (TT +125.7, FF +180.8; the flow's final stage read +8.2 ps), `shift` +5,341.8 ps. **Miss** on the current RTL: r25 read -62.9 ps after detailed routing and was stopped in the ECO | r24, sign-off at e4769f4; r25 |
| Hold at SS, TT and FF, 10 ps uncertainty | >= 0 | +9.6 ps at FF, +11.9 ps at TT, +12.7 ps at SS | r24 |
| Data slew | <= 320 ps | every pin within its limit at each corner (sign-off electrical 13 of 13) | r24 |
| Clock slew at register clock pins, TT | <= 60 ps | 42.7 ps | r24 |
| Static IR drop per rail (2.0 mW a two-port macro, 1.5 mW a single-port one) | <= 3% | 1.47% (10.3 mV) at worst | r24 |
| Power at the workload's activity, TT | | 44.8 mW, of which 29.0 mW macros, 6.8 mW clock, 2.2 mW leakage (estimate) | r24 |
| Sustained arm, cancel or refill inserts a cycle (workload run) | 1.0 | 1.0 | r24, sign-off bench |
| Far appends offered two cycles in three, spread over bins | no hold of H3 (interface, Rates) | `arm_ready` never low in the bench's `far_spread` run: all 63 FAR bins in turn from 2 us into a window (1,008 arms in 1,511 cycles), 62 bins (2,976 arms in 4,462 cycles), 48 bins (3,000 arms in 4,499 cycles), and the earlier 37-bin, eight-bin and 63-bin passes | current RTL (04a2ac0), `make bench` |
| No port accepts a transfer while the logic behind it is in reset | requirements | `arm_ready` low at every `clk` edge and the register-port readies at every `lite_clk` edge in a core reset, in every bench run; 8 core resets of 2 to 5 edges across a stream of arms, and 160 register accesses around core resets, served as the interface states | current RTL, `make bench` |
| Monitor keep-out, 15 x 15 um centred at 40% and 35% of the outline, no cells or signal routing inside | requirements, Floorplan and clocks | centred at (86.81, 58.78) um; keep-out items of the floorplan check pass on r24's placed DEF; abstract open on M1 to M7 over it, M8 closed | r24 |
| Cells | about 50,000; planned about 70,000 (plan, section Cells and macros) | 81,272 synthesised, 79,738 placed, 90,617 final | r24 |
| SLVT share of cells | <= 32% | 11.4% | r24, final stage |
| Utilization, placed (cells, taps and macros over the core) | 48% | 50.9% placed (band 45% to 51%), 54.1% after routing; r24 on the earlier RTL: 53.9% placed | r25 |
| Router violations and DRC | clean | 0 router violations after routing and after the ECO; sign-off drc 3 of 3, routing 6 of 6, lvs 7 of 7 | r24 |
| Bench line and branch coverage | 90% | 98.8% and 97.6% | current RTL and bench, `signoff run --only lock,design,bench,mutants,coverage` at c4e1b4f |
| Mutants caught (all modules / control logic) | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 | current RTL and bench, the same run at c4e1b4f |
| Scanner update issue, from request to accept at the handle table | <= 12 cycles | at most 12 in 6 stress runs | `make table-stress`, 29477c0 |
| Bank access from the crossbar's request register to the scanner | <= 8 cycles | 4 cycles for each of the 8 banks on r24's final netlist and on the RTL | r24, own checks |
| Timing model against the block (hand-off views) | within 5 ps | **miss** with the committed models: output setup at SS up to 5.2 ps optimistic (3 port groups). The current views script on a copy of r24's database: within 0.05 ps at every port (scratch run) | r24, own checks |

Die 217.03 x 167.94 um (36,448 um2), core 212.71 x 163.62 um (34,803 um2), fixed since RTL freeze.
The SRAM figures rest on the macros' typical-only views, so the timing through them, the power
and the drop are estimates.

## What is closed and what is open

The RTL was frozen for r15 at 02bdff9. Three changes followed, each with its report: the resets
are registered at their pins (d4a8b52), because r15's last setup miss in the flow was the
reset's distribution; the handle table takes its queue room from the queued words and lets
ingress read behind a compare-and-clear (dda6c05, run x5), which met the workload goal; and the
handle table keeps `own_match` in each bank port (29477c0), so that synthesis names its flops as
the RTL does. The freeze stood at 29477c0 until the changes for r23 below.

Closed in r20, each at its cause: the scan enable is a tree by region built at placement; clock
leaf buffers that the tree builder left on a macro's far edge move next to their registers; the
macros' power is counted as the specification counts it; setup at SS closes in the finish stage,
where each LVT cell on a path under 8 ps of slack takes its SLVT twin by odb, which keeps every
wire (r20: 22 cells); the finish stage's parasitics come from a session of its own, so that the
saved database keeps the router's patches (6a31631); and the ECO's router no longer holds the
clock nets' routed access vias to the tree's double-spacing rule, which had left r19 with 1,090
violations (94fc03b; r20's ECO routed clean at its first attempt in 10 minutes). The records are
runs/r18_closure.rst, runs/r19_release.rst and runs/r20_release.rst.

Closed in r22: release 1.0. The ECO keeps the wires of cells that only change threshold, and a
route that finishes with violations is rerouted in widening steps before the stage gives up
(583d1e3, 1b29a4b). r22's ECO routed clean at its first attempt, as r20's did.

Changed for r23, each with a test of the project's bench that failed before and passes after:
the register port's readies follow `rst_n` at the pin and an access taken after a core reset is
served (a51c8c1); no drain is offered while a write FIFO holds 10 records whose head can be
written (be58493); the H3 assertion `a_unscanned_exact` checks near heads only (0d9e7de). The
keep-out is centred on the die in the floorplan, its check and the plan (c9d5b77), and the
abstract leaves it open on M1 to M7 (0bfd3e0). The views report the slack between `clk` and
`lite_clk` and the clock-pin skew that it allows (5fce790, bdd6a26), and the route stage's repair
stops at 150 iterations (142d659). runs/r23_layout.rst has the run.

Changed for r24, each with a test in the bench's default runs that fails on r23's RTL
and passes now: the core takes `rst_n` through a second register, so it enters reset two edges
after the pin and no register-port ready is high at a `lite_clk` edge in a core reset (966a8fc;
the `resets` run); and the stager's write FIFOs hold 36 records each with the drain hold at 26
(df5f76e; `far_spread` over 37 bins, eight bins and all 63 FAR bins in turn without a wait).
The rtl check's failure on r23 came from the drain state machine, which synthesis recoded to
one-hot under its own name and which the check paired bit by bit with the RTL's two bits; a SAT
run showed the netlist's code correct. The state register now keeps its coding (966a8fc), and the
rtl check passes. `+strict` and `make bench-strict` are gone. No ECO or metal-change script lies
outside the flow, so none is named here. runs/r24_layout.rst has the run and the sizing runs.

Changed since r24, each with a test in the bench's default runs that fails on r24's RTL and
passes now: the stager's write FIFOs keep their records in two two-port 128x64 macros, 128 a
FIFO with the drain hold at 118, behind four-entry head buffers of flops (04a2ac0; `far_spread`
over 63, 62 and 48 bins in turn from 2 us into a window, `arm_ready` never low), which also
brought the placed utilization to 50.9%; and `arm_ready` is cleared from the first of the two
core reset registers, so it is low at every `clk` edge in a core reset (04a2ac0; the reset
monitor of every run, and a sweep of 8 core resets across a stream of arms in the `resets`
run). The bench reads the FIFO depth at the ports (`stager_depth_probe`), and `queued_batches`
holds closed batches queued in every bin. The views script takes the block's own output slack
into the clock-to-output arcs (7f8fa39, 44dce25). For the layout, the occupancy array has a fence
on the spine and the tree delays clock gates whose enables miss setup (7b39aa9, b0a2cb2). No ECO or
metal-change script lies outside the flow. runs/r25_layout.rst has the layout run.

Open:

- The current RTL has no signed-off layout. Run r25 read -62.9 ps of setup at SS after detailed
  routing (375 endpoints) on the H3 lookup from `oc_alloc_slot` through the occupancy row groups
  and the ingress, having lost 65 ps from the tree on, and its ECO router stopped at 531
  violations inside the occupancy fence (signoff/pending). The figures of layout, power, drop,
  clocks and views in this README and in the integration notes are r24's.

- The committed timing models are r24's, whose SS output setup arcs read up to 5.2 ps more slack
  than the block (bar 5.0 ps). The current views script agrees to within 0.05 ps on r24's
  database, but its models of a signed-off layout are not written yet (signoff/pending).
- Mutant 8 survives: `csr_lite` answers SLVERR to a read taken while the core is in reset, which
  can no longer happen now that no ready is high then. The same holds for the write's check of
  the core reset at completion.
- Mutant 19 survives: without the head buffer's bypass a record reaches staging about 3 cycles
  later, and no rate or wait that the interface states tells the difference (the worst far
  spread peaks at 66 of 128 entries either way, and one bin's stream reads 0.834 against 0.832
  appends a cycle). Mutant 25 (the bin-count groups' clock gate held open) changes power only.
- The bench's depth probe tells the stager's FIFO depth from the records taken with write
  responses held, and stager_crowd's case follows the depth by hand. The probe fails at 127 and
  129 entries; a case that no longer fills the FIFOs would not fail by itself.
- The bench took 49 s in all in one run on a loaded machine against the 40 s aim (about 34 s at
  the speed of a quiet machine, not measured).
- The abstract's opening over the keep-out is enclosed: M1 to M7 stay obstructed round it and M8
  over it, so a monitor placed there by the top has no route out through the block.

- The tree stage gave a different database once (r21) from the same inputs at the same thread
  count: two cells mirrored the other way by the mirroring pass. r19, r20 and r22 gave equal
  ones, and 28 reruns of the pass on the rebuilt input gave r20's. The cause was not found.
- On r21's routed database the ECO does not route clean: 263 violations (94fc03b), 258 with the
  twins' wires kept. A scratch run of 1b29a4b after the release removed the wires of the 430 nets
  in those 258 violations, and the router came back to 258 (passes 2,652, 331, 282, 259, then 258
  held), so the violations do not come from wires that the router leaves alone. Its next step
  (5,020 nets within 1 um) was still in its first pass when the session ended, and the full
  reroute has not been tried (runs/r22_release.rst).
- Mutants 101 and 107 (a reset of the stager's prefetch read-data valid and of a bank's output
  valid, which a reset of two cycles makes redundant) survive, and no test that the interface
  allows reaches them.
- The ECO's handler for a router stop on a pin without access point (DRT-1231) has run only on
  r21's routed database, where its rerun ended without a stop but with violations.
- A flow stage's stamp hashes its inputs with their absolute paths, so a checkout at another path
  redoes every stage even where no content changed.

The hand-off views are built by `make views` from the final database and checked at sign-off:
the timing model against the block's own timing (bar 5 ps), and the abstract against the final
DEF. The committed views come from r24's final database (e4769f4), and sign-off's rebuilt check
passed on them in r24. They were written by the earlier views script, whose clock-to-output arcs
differ from the current script's by up to 5.2 ps at SS.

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
