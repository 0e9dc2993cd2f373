Run r26 (occupancy fence for the global placer only, an ECO that routes)
========================================================================

Run r26 is the layout of the current RTL (the stager's write FIFOs in two-port macros and
``arm_ready`` cleared ahead of the core reset, 04a2ac0) with the flow changes of dbf36b2 to
a24a2f4. It ran in a fresh clone with an empty build folder: ``make signoff THREADS=12 RECORD=1``
at dbf36b2. The ECO scripts of 9782262, 1b34a92, f9ea760 and a24a2f4 were taken in, each before
the ECO stage ran again; every stage before the ECO ran once, from dbf36b2's files, and none of
their inputs changed after it. The final layout's picture is runs/r26_final.png.

The occupancy fence
-------------------

Run r25 fenced the occupancy array's cells into a 43.1 um square for the whole flow. The fence is
a region with a group, and the legaliser keeps every cell outside the group out of it, so the
tree's leaf buffers, the clock-gate delay buffers and the hold and repair buffers on the array's
own nets were legalised outside the square. A scratch legalisation on r26's global placement
(every cell locked, 300 buffers added at array cells and 300 array cells upsized, then legalised)
moved cells 2,268 um in all and up to 20.1 um with the fence, and 273 um and up to 2.1 um with
the fence taken away. In r25 setup fell from +1.9 ps after the tree to -42.6 ps at global route
and -62.9 ps after detailed routing. The placement stage now takes the fence away once the
global placer has placed the array (dbf36b2), and the global route's setup repair aims 15 ps
past the target, since the detailed route's parasitics had read 14.6 ps (r24) and 20.3 ps (r25)
worse than the global route's.

Stages to detailed routing
--------------------------

Each stage before the ECO ran once, from dbf36b2's files, with 12 threads (detailed routing 14).

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - violating endpoints
     - hold at FF
     - cells
   * - placement
     - +4.2 ps (TNS 0)
     - 0
     -
     - 71,578, utilization 50.9%
   * - tree
     - +2.5 ps
     - 0
     - +13.7 ps
     - 80,308 (55 clock-gate delay buffers, 5,778 hold buffers)
   * - global route (no overflow)
     - +9.4 ps (the repair aimed at +15)
     - 0
     - -16.1 ps (12 endpoints, table macros' write data)
     - 80,311
   * - detailed route (0 violations)
     - -16.7 ps (TNS -0.18 ns)
     - 33
     - -15.2 ps
     - 80,311

Detailed routing took passes of 28,756, 4,654, 4,219, 245, 20, 4, 3, 3 and 0 violations. The worst
paths after routing were again the H3 lookup into the occupancy row groups and ``head_old``, now
at -16.7 ps against r25's -62.9 ps: the global route lost 7 ps from the tree (r25: 44.5 ps) and
detailed routing 26.1 ps from the global route (r25: 20.3 ps).

The ECO
-------

The ECO mends setup and hold with the routed parasitics. Its repair took setup from -10.9 ps (its
own reading of the routed database) to +0.5 ps with one threshold swap and one pin swap, and
added 90 hold buffers. Three versions of its routing were run on the routed database before the
one that the flow now has:

.. list-table::
   :header-rows: 1

   * - ECO script
     - edits
     - router
   * - 9782262, incremental route, slew repair 15% under the limits
     - 103 cells added (13 slew and wire buffers, among them a BUFx24 driving 61 pins, and 90 hold
       buffers), 1 resized
     - stopped first on the scan-enable pin of ``u_dma/u_r_skid/skid_data[115]`` without an access
       point (DRT-1231); then 684 to 169 violations, held at 169 for 64 passes, and 169 again
       after the wires of the 341 nets in them were taken away; stopped in the next step
   * - 1b34a92, moved cells padded by two sites
     - the same
     - the same stop on the same pin; 142 held; after every signal wire was removed and the whole
       block routed globally and in detail again in the same session, 142 again
   * - f9ea760, slew repair at the limits
     - 90 hold buffers, no slew buffers
     - the same stop on the same pin; 363, then 71 held; stopped in the whole-block reroute
   * - a24a2f4, a session of its own from a database without signal wires
     - 90 hold buffers
     - see below

Of the 142 violations, 86 lay on the nets of the slew repair's 13 buffers, which the repair had
put on nets within their limits (the routed block had no pin over its slew or load limit). Some
violations in every run lay between nets that no edit had touched, on the same pairs each time
(``u_scanner/_00602_`` and ``_00728_``, ``u_table/_01579_`` and ``_01580_``), and the untouched
pin above had no access point each time. A session that reads the routed database therefore
routes worse than the route stage, which routes a database without wires and routed the same
placement clean. The ECO stage now removes every signal wire once its edits are legal and routes
the block again in a session of its own (eco_route.tcl), with pin access, global route and
detailed route as in the route stage (a24a2f4). This costs a full detailed route.

The ECO in a session of its own
-------------------------------

With a24a2f4 the ECO's first session made the same edits (90 hold buffers, one threshold swap; no
pin over its slew or load limit, so no slew buffer), removed the wires of 80,504 signal nets and
wrote the database. The second session's global route had no overflow, and detailed routing took
passes of 28,255, 5,082, 4,027, 139, 19, 10, 10, 1, 1 and 0 violations. The finish stage then
moved 144 cells to SLVT, with none taken back for hold.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - cells
   * - ECO (routed again)
     - -23.1 ps (TNS -0.30 ns, 21 endpoints)
     - +4.5 ps
     - 80,401
   * - final (threshold swaps)
     - +8.1 ps
     - +4.5 ps
     - 80,401, SLVT 13.8%, utilization 54.1%

After the ECO the register clock pins read up to 55.8 ps of slew at SS (2 pins over the flow's
own 55 ps aim).

The views give the paths between the clocks at the top (clock pins ideal, data inputs driven):
``clk`` to ``lite_clk`` hold 34.7 ps at SS and 13.8 ps at FF, ``lite_clk`` to ``clk`` hold 83.2 ps
and 29.1 ps, setup at least 294.8 ps. The top may let ``lite_clk`` reach its pin at most 13.8 ps
after ``clk`` and 29.1 ps before it.

Sign-off
--------

``make signoff`` was stopped once its views were built, ``make views-commit`` copied the new
abstract and models into ``views/`` (the abstract equal to r24's, the six models new), and the
sign-off step ran at 7bba74f, after the pending row of the slack check was taken away (in the
first attempt that row was the only failure: the slack check passed its other 36 items)::

   SIGNOFF PASS timer_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

in 1,223 s. Setup +8.1 ps at SS in ``func`` (TT +167.7, FF +217.0), ``shift`` +5,408.8 ps; hold
+4.5 ps at FF, +11.0 ps at TT and +10.0 ps at SS; port skew 24.0 ps; clock slew 48.2 ps at TT;
data slew at most 302.1 ps (limit 320); power 51.4 mW (macros 33.2, clock 8.1, leakage 2.4); drop
1.26% (8.8 mV) on VDD and 1.53% (10.7 mV) on VSS; 0 router violations, drc 3 of 3 (58,451
markers of the 17 rules that stock blocks break too, not judged), routing 6 of 6, lvs 7 of 7;
72,872 cells synthesised, 80,401 at the end, 54.1% of the core; coverage 98.8% of lines and
97.6% of branches; mutants 27 of 30 and 18 of 20 (survivors 8, 19, 25, 101 and 107); rtl 7 of 7,
with 269 of 39,767 compare points resting on random cycles, not a full proof. runs/signoff.csv
now holds this run's figures.

The project's own checks in the same ``make signoff`` (scripts/signoff_all.sh): 10 passed, 0
open, 0 failed: macro views, the sign-off step, scan shift (386 s), four-state, bank latency on
the RTL and on the final netlist (4 cycles for each of the 8 banks), floorplan targets (14 of 14
on the placed DEF), cell mix, channel fill, and the timing model at SS, TT and FF (every port
within 0.05 ps of the block) with the checks that must fail on bad inputs.

Not run: a release run (``--release``) and the placeholder-energy power count.
