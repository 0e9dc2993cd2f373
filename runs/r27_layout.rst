Run r27 (hold swaps in the finish stage)
========================================

Run r27 is run r26's layout with a new finish stage. Its ECO's route had left hold at FF at
+4.5 ps, and the sign-off command's notes on closing report hold inside a block 4 to 6 ps worse
when a top times it flat. Every stage up to the ECO is r26's: the same build folder, at the same
path, so each stamp matched and only the finish stage, the GDS, the views and the sign-off ran
again (``make views THREADS=12``, ``make views-commit``, then ``make signoff THREADS=12
RECORD=1``, at 70c83dd). The picture is runs/r27_final.png.

Cause
-----

The ECO repairs hold to 10 ps with the routed parasitics and then routes the whole block again.
Across the 797 endpoints that both stages list, hold at FF moved by a median of 0.1 ps, but by up
to -9.8 ps. The worst, a scanner queue entry, went from 11.5 to 4.5 ps, so the ECO's repair had
not touched it::

   route:  launch clock 181.4, data 284.5, required 272.9, slack 11.5 ps
   ECO:    launch clock 178.4, data 278.8, required 274.3, slack  4.5 ps

Of the 7.0 ps, 4.4 ps came from the rerouted clock nets and 2.8 ps from the data wires. A larger
ECO margin would have to cover that spread on several hundred endpoints (414 were under 15 ps
after routing), and a second route would move them again.

Fix
---

The finish stage already changes thresholds by odb, which keeps every wire. After the setup
swaps, a path under 12 ps of hold at FF or SS now gives the driver nearest its endpoint the next
slower twin (SLVT to LVT, LVT to RVT). A swap goes back when a setup path under 8 ps at SS runs
through the cell. The stage reads the RVT LEF into the database, and the views, the timing model
check and the GDS stream read the RVT cells too.

The first attempt (22f76b1) walked each path from the wrong end. A path's pins run from the
endpoint back to the clock source, so it swapped 45 buffers of the launching clock tree: hold at
FF fell to -4.0 ps and setup at SS to -32.2 ps, and the stage stopped at the fill, which had no
RVT filler (DPL-0050). The walk now stops at the launching register's clock pin, and the fill
has RVT fillers (70c83dd)::

   finish: threshold swaps: 144 cells to SLVT (0 taken back for hold), setup at SS 8.1 ps before extraction
   finish: hold round 1: 50 cells slower, setup at SS 8.1 ps, hold at FF 8.3 ps, at SS 24.3 ps
   finish: hold round 2: 7 cells slower, setup at SS 8.1 ps, hold at FF 11.0 ps, at SS 24.3 ps

The 57 swaps left 50 RVT cells (23 AO21x1, 8 scan flops, and buffers, inverters and gates) and
took 7 cells from SLVT back to LVT. The remaining paths under 12 ps have no cell left to swap.

.. list-table::
   :header-rows: 1

   * - figure
     - r26
     - r27
   * - setup at SS, sign-off
     - +8.1 ps
     - +8.1 ps
   * - hold at FF / TT / SS, sign-off
     - +4.5 / +11.0 / +10.0 ps
     - +11.0 / +11.0 / +10.0 ps
   * - cells (LVT, SLVT, RVT)
     - 80,401 (69,342, 11,059, 0)
     - 80,401 (69,299, 11,052, 50)
   * - power at TT
     - 51.4 mW
     - 51.4 mW (leakage 2.4 mW)
   * - timing models
     - r26's
     - within about 0.01 ps of r26's

The worst hold at SS, 10.0 ps, is the path from ``scan_in[1]`` to a scan flop, which the swaps
leave alone because the port drives it directly and the flop is the endpoint.

Sign-off
--------

``make signoff THREADS=12 RECORD=1``::

   SIGNOFF PASS timer_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

in 1,671 s. Setup +8.1 ps at SS in ``func`` (TT +167.7, FF +217.0), ``shift`` +5,408.8 ps; hold
+11.0 ps at FF, +11.0 ps at TT and +10.0 ps at SS; port skew 24.0 ps; clock slew 48.2 ps at TT;
data slew at most 302.1 ps; power 51.4 mW; drop 1.26% (8.8 mV) on VDD and 1.53% (10.7 mV) on VSS;
drc 3 of 3, routing 6 of 6, lvs 7 of 7; coverage 98.8% and 97.6%; mutants 27 of 30 and 18 of 20
(survivors 8, 19, 25, 101 and 107). runs/signoff.csv holds this run's figures. The project's own
checks in the same run: 10 passed, 0 failed (scan shift 527 s, timing model at SS, TT and FF
with its bad-input checks 402 s, bank latency on the final netlist 4 cycles for each bank).

Release run
-----------

After the sign-off run, ``signoff run signoff/timer_slice.toml --release`` ran on the same
database, with r27's views and runs/signoff.csv in the checkout, in 1,434 s. The same command had
passed on r26's final database before the finish stage ran again (30 passed, 1,362 s). Its lines for r27::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 58 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  crossings    2 of 2 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 323 s
   PASS  bench        16 of 16 items passed, 348 s
   PASS  coverage     3 of 3 items passed, 369 s
   PASS  grid         7 of 7 items passed, 409 s
   PASS  lvs          7 of 7 items passed, 450 s
   PASS  electrical   13 of 13 items passed, 552 s
   PASS  parasitics   3 of 3 items passed, 556 s
   PASS  corners      11 of 11 items passed, 558 s
   PASS  slack        36 of 36 items passed, 560 s
   PASS  macros       11 of 11 items passed, 1039 s
   PASS  drc          3 of 3 items passed, 1073 s
   PASS  power        4 of 4 items passed, 1129 s
   PASS  gatesim      24 of 24 items passed, 1177 s
   PASS  exceptions   3 of 3 items passed, 1200 s
   PASS  constrained  19 of 19 items passed, 1201 s
   PASS  clocks       16 of 16 items passed, 1201 s
   PASS  sdc          21 of 21 items passed, 1202 s
   PASS  mutants      2 of 2 items passed, 1335 s
   PASS  routing      6 of 6 items passed, 1368 s
   PASS  ir           2 of 2 items passed, 1391 s
   PASS  rtl          7 of 7 items passed, 1434 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS timer_slice: 30 passed; not applicable: frozen, antenna, levels, faults
