Run r22 (release 1.0)
=====================

Run r22 is ``make signoff THREADS=8 RECORD=1`` in a fresh clone of commit 1b29a4b with an empty
build folder, followed by ``signoff run signoff/timer_slice.toml --release``. It is release 1.0's run:
one command from a clean checkout, which rebuilt every result, the views and the project's own
checks included.

The final layout's picture equals r20's byte for byte (runs/r20_final.png).

``make signoff`` ended with::

   SIGNOFF PASS timer_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

and the project's own checks 10 of 10, in 2 h 54 min. The release run, ``signoff run signoff/timer_slice.toml --release`` in the
same clone (18 min), ended with::

   SIGNOFF PASS timer_slice: 30 passed; not applicable: frozen, antenna, levels, faults

where record, written rather than compared in ``make signoff``, passed against the
runs/signoff.csv that the run had just written.

Every stage gave r20's result. Synthesis, floorplan, power grid, global placement, placement and
the tree stage wrote databases equal to r20's byte for byte. From the global route on, the
databases differ as files but not in content: the global route's DEF and guides, the routed DEF,
the ECO's DEF and the final DEF equal r20's, and so do the final layout's picture and the hand-off
views that ``make views`` built (the LEF and the six Liberty files, compared with the committed
ones). Of the 90 figures in sign-off's report, only the RTL simulation's run time differs from
r20's.

What changed since r21
----------------------

r21's tree database differed from r20's in the orientation of two cells only
(``u_stager/_19316_`` and ``u_stager/_29169_``, both at x = 122.85 um), which the mirroring pass
at the end of the tree stage flipped the other way; its wirelength after mirroring read
495,355.2 um against r20's 495,355.3 um. Every location, master and connection was the same. We
rebuilt the tree stage up to the mirroring pass from r20's placed database in a scratch build.
Its log equals r20's line for line, and 28 runs of the mirroring pass on that database, at 1 and
8 threads, all gave r20's orientations. r22's tree database is r20's byte for byte, and so are
its routed DEF and its ECO DEF. The cause of r21's difference was not found, and it stays listed.

The ECO was changed in two steps (583d1e3, 1b29a4b):

- A cell that the repair only moved to its threshold twin (same outline, pins and metal
  obstructions) stays locked in place and keeps its wires, as in the finish stage.
- A route that finishes with violations is not given up at once. The nets named in the router's
  report lose their wires and are routed again; then also the nets of the cells within 1 um of
  each violation; then every signal wire, along the global route's guides. Each report is kept.

In r21's report, 230 of the 263 violations lay between a net that the ECO had rerouted and a net
whose wires the router had left exactly as they were (a comparison of the routed and the ECO
DEF), 18 involved a rerouted net alone and 15 two changed nets. These scratch runs were made on
r21's routed database:

========================================= ================================================
ECO                                       result on r21's routed database
========================================= ================================================
94fc03b (r21's own)                       68 added, 12 resized, 93 nets rerouted; DRT-1231
                                          stop, then 263 violations held for 64 passes
583d1e3, twins keep their wires           68 added, 2 resized, 10 twins kept, 68 nets
                                          rerouted; the same DRT-1231 stop, then 258
                                          violations held for 64 passes
94fc03b with the 1 um step added          5,018 nets lost their wires; passes read 8,761
                                          and 6,164 violations when the run was killed by
                                          the kernel for memory, because a second scratch
                                          ECO had started its router beside it
========================================= ================================================

The route stage's global-route layer adjustments, set in the ECO as well in the last of these
runs, changed nothing (the same 142 and 263 violations in the first pass) and were left out.
So keeping the twins' wires did not cure r21's case by itself, and the steps after a finished
route with violations have not yet been seen to converge on it. 1b29a4b, which frees only the
nets in the violations first, was run on r21's database only after r22 (below). On r20's routed database
the ECO of 583d1e3 routed clean at its first attempt (passes 202, 8, 5, 0), and its DEF equals
r20's, which is why r22's ECO did not reach the new steps.

Stages
------

================================ ============ ==========================================
stage                            time         result
================================ ============ ==========================================
synthesis                        2 min        70,592 cells
floorplan and power grid         1 min
global placement                 12 min
placement                        3 min        setup +13.4 ps at SS
tree                             7 min        as r20
global route with repair         10 min       overflow 0
detailed route (14 threads)      67 min       passes 27,533, 3,905, 2,860, 53, 2, 2, 0
ECO                              18 min       40 added, 3 resized, 1 twin kept, 49 nets
                                              rerouted; passes 202, 8, 5, 0
finish and GDS                   7 min        setup +11.8 ps, 22 cells to SLVT
views, three corners             9 min
sign-off command                 25 min       SIGNOFF PASS, 29 passed
own checks                       13 min       10 of 10
================================ ============ ==========================================

Times are from the logs' write times in build/flow/logs/ and build/signoff_all/. The detailed
route stage includes its reports.

Sign-off
--------

The sign-off figures are r20's (runs/r20_release.rst gives them with the worst path of each mode
and corner): setup +8.6 ps at SS in ``func``, hold +6.9 ps at FF, +17.0 ps at TT and +25.8 ps at
SS, TNS 0 everywhere, clock slew 54.2 ps at TT, worst data slew 271.9 ps, power 44.4 mW (macros
29.0 mW, clock 6.4 mW, leakage 2.1 mW), drop 1.32% (9.2 mV) on VSS, 0 router violations, drc 3
of 3, lvs 7 of 7, 78,482 cells, 52.2% of the core, SLVT 12.0%, die 36,447 um2, coverage 98.6% of
lines and 97.0% of branches, mutants 29 of 30 and 18 of 20 (survivors 23, 98 and 104). ``RECORD=1``
rewrote runs/signoff.csv with the same figures, so the file did not change. The own checks gave
bank latency 4 cycles for each of the 8 banks on the final netlist and on the RTL, and the timing
model within 4.7 ps of the block (output hold at SS), as in r20.

The power and drop with the kit's placeholder macro energy added were counted on r22's final
database too, by ``signoff run`` with a copy of the configuration whose two ``[[macro]]`` entries
name the platform's own Liberty files, power and ir only (a check of the comparison, not a
sign-off): 102.5 mW (macros 87.1 mW, clock 6.4 mW, leakage 2.1 mW), drop on VDD 1.61% (11.3 mV)
and on VSS 3.60% (25.2 mV), both worst at bank macro 1 of the south row near (78.5, 18.7) um.
That run failed ir on VSS, as r15's count did; the target is the count with the specification's
macro figures above.

========================= ============================== ==============================
macros counted as         power                          worst drop
========================= ============================== ==============================
specification             44.4 mW (macros 29.0 mW)       VDD 1.08%, VSS 1.32% (9.2 mV)
plus placeholder energy   102.5 mW (macros 87.1 mW)      VDD 1.61%, VSS 3.60% (25.2 mV)
========================= ============================== ==============================

After the release, the ECO of 1b29a4b was run on r21's routed database in a scratch build. It
stopped on the same DRT-1231 pin, ended the rerun with 258 violations, and then removed the wires
of the 430 nets named in them. The router went 2,652, 331, 282, 259 and then held 258 again (125
shorts, 93 end-of-line keep-outs, 18 metal spacing, 12 end-of-line spacing, 8 cut spacing, 2 cut
shorts), so these violations are not held by wires that the router leaves alone. The next step,
which removed the wires of 5,020 nets within 1 um, was still in its first pass when the session
ended, and the full reroute was not reached. What holds those violations is open.
