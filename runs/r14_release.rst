Release run r14
===============

Run r14 is ``make signoff`` at eight threads in a fresh clone with an empty build folder, on the
RTL frozen at commit 02bdff9. It was started at commit a3d5ba4 and stopped at placement, where the
new pair-gap blockages failed the legality check (below). It was started again, empty, at
628f4a3. Commits up to 43fc0e0 were pulled into the clone before the stages that read them
(route.tcl at 43fc0e0 before routing began, eco.tcl, signoff_all.sh and the channel check before
their stages). No stage that had already run had an input changed by a later pull.

Cause of the global-route figure of r11
---------------------------------------

Run r11 read -476.2 ps at global route after +3.4 ps at the tree. Its worst path starts at a flop
whose output net has loads at x = 52 to 85 um, y = 142 um, in the north bank row. The global route
of that net ran south to y = 32 um and back, 63.7 fF of wire:

::

   u_occupancy/row_group[4].group_taken[27]$_DFF_P_/QN  at (52.2, 142.0)
   u_occupancy/_13704_/A1 at (69.4, 141.5)    u_occupancy/_14787_/A1 at (85.3, 141.8)
   guide M4 41.6 32.5 42.8 33.1   guide M4 56.4 42.2 62.7 42.8   guide M3 83.2 133.4 83.8 136.8

The load at x = 85.3 um stood in the gap between the two bank pairs of the north row (x = 82.7 to
91.6 um), which faces only the banks' backs. The placer had filled both such gaps with occupancy
cells, whose nets must then cross a bank on M6 alone, since the banks block M1 to M4, or go round
the row. The floorplan now puts a hard placement blockage over each gap and removes the row
pieces inside it. The first attempt kept the row pieces, and placement stopped on their caps:

::

   [WARNING DPL-0004] Placed in rows check failed (500).
   [ERROR DPL-0033] detailed placement checks failed.

Placement now also repairs setup before legalising, and global route repairs setup with its own
parasitics before detailed routing.

Placement, tree and global route
--------------------------------

::

   place: setup WNS at SS (func): 3.2 ps, TNS 0.0 ps (ideal clocks)
          cells: 69187, taps and end caps: 6583, utilization 49.1%, SLVT 13.9%
   cts:   setup WNS at SS (func): 0.9 ps, TNS 0.0 ps
          hold worst at FF (func): 10.3 ps, TNS 0.0 ps
          clock clk at SS: latency 270.9 to 385.4 ps, skew 114.5 ps
          crossing registers at SS: clk 348.0 ps, lite_clk 343.1 ps, after 10 delay buffers
          hold buffers added: 6375, cells: 78608, utilization 52.5%
   grt:   setup WNS at SS (func): -30.3 ps, TNS -317.8 ps, 64 endpoints
          hold worst at FF (func): -18.4 ps, TNS -58.3 ps, 4 endpoints
          global route overflow: 0, 23.4% of the M2 to M7 capacity, 1 min 12 s
          cells: 78609, utilization 52.5%, SLVT 13.3%

Before setup repair, placement had 1,038 violating endpoints (r11: -106.2 ps). The tree stage
found 4,858 hold endpoints and added 6,021 hold buffers. The macros' own clock buffers (run r12)
put them 344 to 372 ps after the clock root at SS, against a register median of 346.4 ps. At
global route the worst setup paths start at the ``rst_n`` port and the worst hold paths end at
table macro inputs.

===================== ===================== =====================
figure                r11                   r14
===================== ===================== =====================
placed setup WNS      -106.2 ps             +3.2 ps
setup after the tree  +3.4 ps               +0.9 ps
hold after the tree   -61.9 ps at FF        +10.3 ps at FF
global-route setup    -476.2 ps, 1,293      -30.3 ps, 64
global-route hold     -71.4 ps, 284         -18.4 ps, 4
global-route time     6 min 52 s            1 min 12 s
===================== ===================== =====================

Experiment x1
-------------

To see whether M2 crowding drives the router's violations, r11's tree database was routed
globally with M2 and M3 planned at 0.6 and 0.4 of their capacity (0.45 and 0.3 in the flow).
There was no overflow, the M2 demand fell from 221,678 to 169,470, the wire length rose from
815,915 to 893,150 um, global routing took 19 min 51 s, and setup read -849.6 ps before any
repair. Its first router pass was stopped at a third to free the cores for r14's own detailed
route, so the effect on router violations was not measured.

Detailed route
--------------

Detailed routing ran on 14 threads and ended clean after eight passes, in 1 h 49 min (23 h of
CPU), with the machine at up to 34.5 GB:

::

   pass        1      2      3     4    5    6    7    8
   violations  26880  4023   3333  77   5    4    4    0

The first pass still had 8,700 M2 end-of-line keep-out misses (r11: 9,171), so the pair gaps and
the setup repair did little for them; the router cleared them in the later passes. Its first pass
took 25 minutes against 54 in r11 at eight threads. With extracted parasitics:

::

   route: setup WNS at SS (func): -14.2 ps, TNS -152.7 ps, 31 endpoints
          hold worst at FF (func): -15.1 ps, TNS -55.8 ps, 4 endpoints
          clock clk at SS: latency 255.6 to 365.6 ps, skew 110.0 ps
          detailed route violations: 0, nets with antenna violations: 0

Timing ECO, and the end of the run
----------------------------------

The ECO stage repaired with the routed parasitics and then routed the changed nets again:

::

   eco: 36 cells added (1 for slew, 35 for hold), 59 resized
        estimate before routing: setup WNS +0.92 ps at SS, hold +10.4 ps at FF
        1,835 nets lose their wires (the changed cells' and those of every cell within 0.5 um)
   detailed route pass 1: 5,836 violations; pass 2: 2,398 at 80% of its workers

Each pass took about 30 minutes. The machine was shut down during the second pass, and the run
ended there: no ECO database, no GDS and no sign-off report. A side run had taken the routed
database without the ECO through fill and GDS (final setup -14.2 ps at SS with 31 endpoints,
hold -15.1 ps at FF with 4 endpoints, 78,609 cells, 52.5% of the core, SLVT 13.3%, 502,424 fill
cells), and its sign-off run was lost with it.

Diagnosis and fix: the routed nets of the changed cells' neighbours, about 19 nets a changed cell,
were destroyed in advance against a router stop (DRT-1231) that this run never showed, and each
of them came back as violations that every later pass had to repair. From commit b3988cd the ECO
reroutes only the nets of the changed cells, and destroys the neighbours' wires (within 0.5 um,
then 3 um) only after the router has stopped. Run r15 repeats the whole ``make signoff`` from an
empty build folder.
