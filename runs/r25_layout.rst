Run r25 (stager write FIFOs in two-port macros, arm_ready ahead of the core reset)
================================================================================

Run r25 is the layout of the timer slice with the stager's write FIFOs moved from flops into two
two-port 128x64 macros, 128 records each, and ``arm_ready`` cleared from the first of the two core
reset registers (04a2ac0), with the occupancy array fenced on the spine and the tree stage's
delay of clock gates whose enables miss setup (7b39aa9, b0a2cb2). The views take the block's own
output timing into the clock-to-output arcs (7f8fa39, 44dce25). It ran in a fresh clone with an
empty build folder: ``make views THREADS=12``, started at 7b39aa9 with the later commits up to
c2f1e6a taken in before each stage ran (b0a2cb2 before the tree, the views script before routing).
It was stopped in the ECO stage, so it has no final layout and no sign-off run. Its placement,
with the occupancy array's fence as the square in the middle, is runs/r25_place.png.

Far appends over bins in turn
-----------------------------

Appends offered in two of every three cycles over n bins in turn close the bins' batches within
about 1.5n cycles of each other. A bin's staging holds one batch, so each bin's ninth record
waits at its FIFO's head until that batch has drained, and the drains of n bins take both staging
macros for at least 4n cycles. Everything that arrives meanwhile queues behind the waiting heads.
With 36 entries a FIFO (run r24), the testbench's spreads from 2 us into a window held H3 as
below, and about 56 entries would have been needed. In flops that had placed at 58.5% (run
x24c). The FIFOs now keep their records in a 128x64 two-port macro each, with the four oldest in a
head buffer of flops, which holds everything that arrives while all 63 FAR bins drain one batch
each. The bench figures are from its default ``far_spread`` run (offered two cycles in three,
TICK_DIV 64, BIN_SHIFT 12, host answering at once).

.. list-table::
   :header-rows: 1

   * - spread, from 2 us into a window
     - r24 RTL (36 / 26)
     - r25 RTL (128 / 118)
   * - 63 bins in turn, 1,008 arms
     - 1,552 cycles, ``arm_ready`` low 47 cycles
     - 1,511 cycles, never low
   * - 62 bins in turn, 2,976 arms
     - 4,557 cycles, low 108 cycles
     - 4,462 cycles, never low
   * - 48 bins in turn, 3,000 arms
     - low 2 cycles
     - 4,499 cycles, never low

Synthesis gave the stager 2,440 um2 of cells against r24's 3,796 um2, and the floorplan's
utilization with taps and macros fell from 54.1% to 51.0%.

Run x25a: the occupancy array under the north strip
---------------------------------------------------

The first layout of 04a2ac0 placed at +2.8 ps and 51.0%, but the tree stage read -47.3 ps and the
global route -145.5 ps, on the H3 lookup from ``oc_alloc_slot`` into the occupancy array's row
groups::

   u_occupancy/row_group[13].group_taken[34]$_DFF_P_/D  1358.4 1503.9 -145.5 (VIOLATED)
   u_occupancy/row_group[7].u_clock_gate/u_icg/ENA       1231.6 1322.4  -90.8 (VIOLATED)

The global placer had moved the array under the north strip: its cells lay at x 21 to 102 um and
y 134 to 164 um (5% to 95%), where r24 had them at x 96 to 137 and y 68 to 110, on the spine. One
of its buffers at (27.0, 147.7) um drove 15 loads 60 um away, and that stage alone took 176 ps
after the global route. The array now has a fence, a 43.1 um square at 55% of its 1,022 um2 of
cells, above the keep-out and centred on the wheel's east edge (7b39aa9), as the plan places it.
At global placement the worst slack went from -144.9 to -45.2 ps, and the array's cells came to
x 80 to 140 um.

In the same run the row-group clock gates' clocks arrived about 140 ps ahead of the launching
registers. The tree stage now delays a clock gate whose enable misses setup by up to three
buffers at its clock pin, while its gated registers' own paths keep the room (7b39aa9, b0a2cb2).
On x25a's tree database this took the worst setup from -47.3 to -3.5 ps before the stage's own
repair. x25a was stopped in detailed routing.

Run r25: setup after routing, and an ECO that did not route
-----------------------------------------------------------

With the fence the array's cells came to x 80 to 140 um, as in r24, and placement and the tree
met their targets. The tree stage put 58 delay buffers at clock gates, and the occupancy row
groups' registers now capture up to 100 ps after the ingress registers that launch into them.
From the global route on, the H3 lookup lost setup again at each stage:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - violating endpoints
     - hold at FF
     - cells
   * - placement
     - -2.2 ps (TNS -0.01 ns)
     - 3
     -
     - 71,585, utilization 50.9%
   * - tree
     - +1.9 ps
     - 0
     - +8.5 ps
     - 80,346
   * - global route (no overflow)
     - -42.6 ps (TNS -0.67 ns)
     - 59
     - -8.1 ps
     - 80,365
   * - detailed route (0 violations)
     - -62.9 ps (TNS -6.43 ns)
     - 375
     - -3.5 ps
     - 80,365

The worst paths after routing run from ``oc_alloc_slot`` through the row-group lookup and back
through the ingress into a row group's taken flags, a row-group clock gate's enable or
``head_old``::

   u_occupancy/row_group[4].group_taken[31]$_DFF_P_/D  1383.5 1446.4  -62.9 (VIOLATED)
   u_ingress/head_old[1]$_DFF_P_/D                      1370.0 1422.9  -52.9 (VIOLATED)
   u_occupancy/row_group[12].u_clock_gate/u_icg/ENA     1300.3 1344.9  -44.6 (VIOLATED)

The worst one has about 1,050 ps of logic and wire in 33 stages, hopping 20 to 40 um at a time
inside the fence and to the ingress cells just south of it. A table macro's write data also
missed by 42.7 ps, behind a hold buffer placed 28 um from the macro pin that drives the wire at
300 ps of slew. Each stage's own repair ended at about 0 ps in its own view (the global route's
at +0.17 ps) and the reroute of the moved nets took the rest away. r24 lost 16 ps from the tree
to detailed routing on the same loop, r25 65 ps.

The ECO's repair then read +0.15 ps before routing, but its router stopped at 531 violations
after 64 passes, and again at 537 after the wires of the 907 nets in them were taken away (passes
7,301, 1,668, 1,241, 634, 537). Most of the first attempt's violations (288 shorts, 188
end-of-line keep-outs) lay at x 90 to 140 um and y 80 to 100 um, inside the occupancy fence,
whose cells the fence keeps at 55% with nothing else among them, and which the repair filled
further. The stage was stopped, so the ECO's and the finish stage's timing were not seen, and
there are no views, sign-off or own checks of this layout.

A scratch run after the stop gave the fence 42% instead of 55% (a 49.3 um square) and changed
nothing else. It placed at -18.9 ps (TNS -0.95 ns) and read -42.7 ps after the tree, against
-2.2 and +1.9 ps at 55%, so the looser fence lengthens the loop's wires more than it helps, and
it was not routed. Next: the loop's wires and stages read at global route with the fence at 55%,
a fence that holds only the global placement, and the ECO's room inside the fence, each judged
at global route before any detailed route. Not run: the ECO to the end, the finish stage, views, ``make signoff``
and the project's own checks on r25.
