# Alrescha-TMR timer slice

The timer slice is the connection timer store of a 400 Gb/s SmartNIC, one of four identical
slices. The transport engine arms and cancels retransmission and keepalive timers by a 12-bit
handle, and the slice hands each timer back on its expiry port when its deadline passes. Near
deadlines live in an on-chip wheel of 512 one-microsecond slots, later ones are staged by window
and kept in host memory over AXI4, and a handle table finds every live timer. The block is
`timer_slice`, flat, in ASAP7 at 900 MHz, with its SRAM macros placed flat. The specification is
in doc/ (plan, interface, review table and integration notes).

![Final layout of run r18](runs/r18_final.png)

The picture is the final layout of the closure run r18 (RTL of commit 9120d04; the figures below
name their run and commit): the handle table's four macros on the west, two rows of four wheel
banks around the keep-out (the square), staging and refill macros on the east, and the cells
between them.

**Not signed off.** The last whole sign-off run judged r18's final database with the finish
stage's threshold swaps (commit 991c568) and ended `SIGNOFF FAIL: 25 passed; failed: rtl,
routing, drc, lvs`. Timing, slew, clocks, power and drop passed in it. The four failures have
their causes found and fixed. The finish stage extracted parasitics before it saved the
database, and the extraction dropped the router's patches, which broke drc, routing and lvs
(fixed in 6a31631; on r18's database rebuilt with that stage, lvs, routing and drc pass). The
handle table's `own_match` flops were named after a memory that synthesis had widened, so rtl
paired the wrong registers (fixed in the RTL in 29477c0; rtl and equiv pass on the netlist of
run r19). Run r19 rebuilt the block from an empty build folder on 29477c0. Its ECO met timing
(+4.6 ps, +10.5 ps after the finish stage's swaps) but its detailed routing ended with 1,090
violations, so r19 was not taken to sign-off
(runs/r19_release.rst). No layout with every fix has passed the sign-off command, and release
1.0 has not been made.

| target | specification | measured | run, commit |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | WNS >= 0 | +6.6 ps in `func` (sign-off and flow agree) | r18 with swaps, sign-off at 991c568 |
| Hold at SS, TT and FF, 10 ps uncertainty | >= 0 | +5.0 ps at FF, +13.6 ps at TT, +20.1 ps at SS | r18 with swaps, sign-off at 991c568 |
| Data slew | <= 320 ps | every pin within its limit at each corner (sign-off electrical 13 of 13); scan enable 144.1 ps at SS at worst in the flow | r18 with swaps, sign-off at 991c568 |
| Clock slew at register clock pins, TT | <= 60 ps | 45.6 ps | r18 with swaps, sign-off at 991c568 |
| Static IR drop per rail (2.0 mW a two-port macro, 1.5 mW a single-port one) | <= 3% | 1.40% (9.8 mV) at worst | r18 with swaps, sign-off at 991c568 |
| Power at the workload's activity, TT | | 44.2 mW, of which 29.0 mW macros (estimate) | r18 with swaps, sign-off at 991c568 |
| Sustained arm, cancel or refill inserts a cycle (workload run) | 1.0 | 1.0000 | sign-off bench at 29477c0 |
| Cells | about 50,000; planned about 70,000 (plan, section Cells and macros) | 68,911 placed, 77,763 after routing (r19: 69,643 placed) | r18 |
| SLVT share of cells | <= 32% | 14.1% | r18 with swaps |
| Utilization, placed (cells, taps and macros over the core) | 48% | 48.7% placed, 52.0% final (r19: 49.0% placed) | r18 |
| Router violations and DRC | clean | r18: 0 router violations, sign-off drc 3 of 3 and routing 6 of 6 on its database from the finish stage of 6a31631; r19: 1,090 router violations after the ECO (pending) | r18, `signoff --only lvs,routing,drc`; r19 |
| Bench line and branch coverage | 90% | 98.6% and 97.0% | sign-off coverage at 29477c0 |
| Mutants caught (all modules / control logic) | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20 | `signoff --only mutants` at 29477c0 |
| Scanner update issue, from request to accept at the handle table | <= 12 cycles | at most 12 in 6 stress runs | `make table-stress`, 9120d04 |
| Bank access from the crossbar's request register to the scanner | <= 8 cycles | 4 cycles for each of the 8 banks on r18's final netlist and on the RTL | `make signoff` own checks at 991c568 |
| Timing model against the block (hand-off views) | within 5 ps | within 3.1 ps at worst (m_axi_ output hold at TT), SS, TT and FF | `make signoff` own checks at 991c568 |

Die 217.03 x 167.94 um (36,448 um2), core 212.71 x 163.62 um (34,803 um2), fixed since RTL freeze.
The SRAM figures rest on the macros' typical-only views, so the timing through them, the power
and the drop are estimates.

## What is closed and what is open

The RTL was frozen for r15 at 02bdff9. Three changes followed, each with its report: the resets
are registered at their pins (d4a8b52), because r15's last setup miss in the flow was the
reset's distribution; the handle table takes its queue room from the queued words and lets
ingress read behind a compare-and-clear (dda6c05, run x5), which met the workload goal; and the
handle table keeps `own_match` in each bank port (29477c0), so that synthesis names its flops as
the RTL does. The functional RTL is that of r18, and the freeze now stands at 29477c0.

Each of run r15's open checks passed at sign-off on r18's database with the swaps: the scan
enable is a tree by region built at placement, clock leaf buffers that the tree builder left on
a macro's far edge move next to their registers, and the macros' power is counted as the
specification counts it. Setup at SS closes in the finish stage, where each LVT cell on a path
under 8 ps of slack takes its SLVT twin by odb, which keeps every wire (r18: 308 cells, -6.5 to
+6.6 ps). The record is runs/r18_closure.rst, and r19's is runs/r19_release.rst.

Open:

- A layout with every fix through sign-off. The ECO's detailed routing stops on a scan-enable
  pin without access point of a staging FIFO register (r18 and r19), and once the cells beside
  it move it routes the whole block again. In r18 that converged to 0 violations in 1 h 5 min.
  In r19 the ECO's router had 1,090 violations before that stop and kept them (metal spacing
  between the gated clock trees' root nets and the M1/M2 rails, which the route stage had
  routed clean), for a reason not found yet. The stage now stops on any violation left
  (30e20ac). Its handler's cell padding also misses cells with brackets in their names.
- signoff/pending lists routing with r19's 1,090 router violations. Every check that failed in
  the last whole run (r18 with the swaps) passed on its own after its fix.
- Mutants 23 (the stager's group clock gate held open in reset, which changes power only), 98 and
  104 (a reset of the stager's prefetch read-data valid and of a bank's output valid, which a
  reset of two cycles makes redundant) survive, and no test that the interface allows reaches
  them.

The hand-off views are built by `make views` from the final database and checked at sign-off:
the timing model against the block's own timing (bar 5 ps), and the abstract against the final
DEF. The committed views come from r18's database with the swaps. Release 1.0 has not been made.
It needs a whole `make signoff` from a clean checkout on the release commit with nothing open,
then `signoff run signoff/timer_slice.toml --release`.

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
