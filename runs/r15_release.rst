Release run r15
===============

Run r15 is ``make signoff THREADS=8`` in a fresh clone of commit 9d29e76 with an empty build
folder, on the RTL frozen at 02bdff9. It is the first run to reach the end: synthesis to GDS in
3 h 6 min, the sign-off command in 26 min and the project's own checks in 7 min, 3 h 39 min in all.
Nothing was pulled into the clone while it ran.

.. image:: r15_final.png

Layout
------

Placement, the tree, global and detailed routing repeated run r14 exactly, as they should at a
fixed thread count. Detailed routing took 1 h 28 min on 14 threads (eight passes: 26,880, 4,023,
3,333, 77, 5, 4, 4 and 0 violations). The ECO reran only the changed cells' nets (commit b3988cd),
and the router converged in six passes where r14's ECO, with 1,835 nets destroyed in advance, had
not ended its second:

::

   eco: 36 cells added, 59 resized or moved, 204 nets lose their wires
   detailed route passes: 1727, 1030, 1008, 1, 1, 0 violations (53 min with the repair)
   final: setup WNS at SS (func): -1.5 ps, TNS -1.5 ps
          hold worst at FF (func): 9.8 ps, TNS 0.0 ps
          cells: 78645, taps and end caps: 6583, fill and decap: 502293
          utilization (cells, taps and macros over the core): 52.5%
          SLVT share: 13.4% of 78645 cells

The flow's last setup miss is the ``rst_n`` port through its buffer tree to
``u_dma/u_b_skid/out_data[4]``. Sign-off times the port from the mean clock arrival and reads
+1.5 ps there, so it passes.

===================== ============= ============= ============= =============
figure                grt           route         ECO           sign-off
===================== ============= ============= ============= =============
setup WNS, SS, func   -30.3 ps      -14.2 ps      -1.5 ps       +1.5 ps
setup endpoints       64            31            1             0
hold worst, FF, func  -18.4 ps      -15.1 ps      +9.8 ps       +5.1 ps
router violations     0 overflow    0             0             0
===================== ============= ============= ============= =============

Sign-off
--------

The command (version 1.6d) ran every check. Its verdict was SIGNOFF FAIL, but every check that
failed outright did so only on pending rows written before there was a routed database, under
which nothing failed any more (``nothing fails under the pending row ...: remove the row``). Four
checks failed on their own items:

::

   OPEN  electrical   fail slew/func/FF: 25 pins over; worst u_occupancy/row_group[14].group_taken[59]$_DFF_P_/SE 0.3548 ns (at most 0.32)
   OPEN  clocks       fail slew/func/TT: 66.672 ps (at most 60), u_table/bank_port[1].queue_entry[0].stored_data[46]$_DFF_P_/CLK; 7 of 12791 pins over
   OPEN  ir           fail drop/VSS: 5.6971 % (at most 3), 39.9 mV at u_crossbar/u_bank[0]/u_sram/u_macro (61.204, 18.72)
   OPEN  goals        fail bench_ops_per_cycle: 0.9989 (at least 1)

Timing passed in both modes at every corner. The worst items:

========== ========= ============ ========== ============ ================
mode       corner    setup        hold       output setup output hold
========== ========= ============ ========== ============ ================
func       SS        +1.5 ps      +0.7 ps    +228.0 ps    +100.0 ps
func       TT        +150.5 ps    +4.0 ps    +303.1 ps    +67.7 ps
func       FF        +194.0 ps    +5.1 ps    +346.6 ps    +47.9 ps
shift      SS        +5,359 ps    +0.7 ps    +5,614 ps    +100.0 ps
shift      TT        +5,495 ps    +4.0 ps    +5,722 ps    +67.7 ps
shift      FF        +5,548 ps    +5.1 ps    +5,776 ps    +47.9 ps
========== ========= ============ ========== ============ ================

Skew at the port registers stayed within its bar at every corner (``clk`` 35.4 ps at SS against
55.6 ps, ``lite_clk`` 12.8 ps against 111.1 ps). The router's checker, opens, shorts and LVS
found nothing. The DRC deck ran on 75 of the die's 374 windows with no judged marker; 57,811
markers lie in 16 rules that stock blocks break too. LVS traced metal and vias to the cells'
pins, since the kit has no LVS deck, with the SRAM macros as their LEF pins. Power at the
workload's activity is 102.3 mW, of which 87.1 mW are the macros' stated figures, so power and
IR drop are estimates. Coverage read 98.6% of lines and 96.7% of branches, and the mutants 29 of
30 and 14 of 20.

The project's own checks all passed: the shift simulation through all eight chains, the
four-state simulation, bank latency on the RTL and on the final netlist (4 cycles for every
bank), the floorplan targets, the cell mix (SLVT 13.4%) and the channel fill (38.3 to 66.1%).

Causes and fixes
----------------

The slew misses are on two scan-enable nets. The ECO's design repair found those two nets with
the routed parasitics and added one buffer, aiming at the limit itself, and after the reroute
their pins still read up to 11% over it. Why the repair stopped short was not traced. The ECO now
aims 15% under the limit (commit 87fc049).

The clock slew miss is one leaf of a gated clock in the handle table, eleven flops that the
tree builder clustered within 50 um. A larger driver on that leaf took the worst pin from 72.0
to 67.5 ps at SS in a trial session, not enough, since the wire dominates. The tree now clusters
leaves within 30 um (commit 87fc049). Every stage summary also gives the worst register clock
pin slew at SS, which the flow can see; at SS it reads about 8% above sign-off's TT figure.

The drop on VSS was twice that on VDD because the assumed bumps put the first row of ground
bumps 34 um north of the south bank row, and each pad was fed as a single point on each strap.
Feeding each pad along the chord of every strap it covers (``scripts/bump_sources.py``), which is
how a 25 um pad meets a 1.6 um strap, gave 3.60% on VSS and 1.61% on VDD on the same database.
The grid still needs more ground path south of the first bump row; that is not yet done.

The goal of one operation a cycle is met by the handle table of fa966e5 (run x2), which came
after this run's RTL.

Second sign-off run
-------------------

The command ran again on the same database in a separate folder, with the pending list of
commit 38a170a and a row for the workload goal, and with the pads fed along their straps. It
took 29 min at six threads and compared its figures with runs/signoff.csv:

::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF OPEN timer_slice (not signed off): 25 passed; open: ir, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults

So, with the rows that no longer applied removed, every check passed except the four listed.
