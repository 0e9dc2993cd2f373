Release run on the frozen RTL
=============================

Run r11 is ``make signoff`` at eight threads in a fresh clone with an empty build folder, on the
RTL frozen at commit 02bdff9 and the flow scripts of commit d816856 (the ECO stage and the
sign-off configuration were pulled later, before those stages). It was started early in the
session so that the whole chain would be tried once on the eight-bank design.

Synthesis gave 15,736 um2 of cells and macros. With the scan flops the cells take 10,064 um2,
which fills the fixed outline (core 212.71 x 163.62 um) to 48.3% with the macros. Placement and
the clock stage read:

::

   place: setup WNS at SS (func): -106.2 ps, TNS -36.4 ns
          cells: 69393, utilization 49.2%, SLVT 13.8%
   cts:   setup WNS at SS (func): 3.4 ps, TNS 0.0 ps
          hold worst at FF (func): -61.9 ps, TNS -4014.8 ps, 162 endpoints
          clock clk at SS: latency 271.1 to 455.7 ps
          crossing registers at SS: clk 356.0 ps, lite_clk 365.5 ps, after 11 delay buffers
          hold buffers added: 6567, cells: 78989, utilization 52.6%

The worst path after placement starts at the ``rst_n`` port, whose 450 ps budget counts from an
ideal clock until the tree exists. Setup repair at the tree met every endpoint. The hold left is
all on write-data pins of the four table macros, because two of them hung on one clock leaf 33
to 35 um away and arrived 45 ps after the register median, while the flops of the fifth
write-queue entry, behind a clock gate, arrived 70 ps before them at FF. Run r12 answers this
with a buffer for each macro; r11 keeps the nearest-leaf hookup.

Global routing had no overflow (25.9% of the M2 to M7 capacity) and found no antenna
violations, but its parasitics turned setup around:

::

   grt:   setup WNS at SS (func): -476.2 ps, TNS -352061.4 ps, 1293 endpoints
          hold worst at FF (func): -71.4 ps, 284 endpoints
          cells: 79141, utilization 52.7%, SLVT 13.1%

Every one of the 500 worst endpoints is an occupancy flop on the allocation loop. On the worst
path a scan flop's QN drives 63.7 fF with an 829 ps slew, although its loads lie within 33 um,
and a buffer's wire to an AO221 takes 259 ps. On the r10 database, a placement of the previous
RTL with the same stage scripts, global route read -52.9 ps. The cause has not been found. The
ECO stage now mends slew and load with extracted parasitics before setup and hold, which this
run picks up when it reaches that stage.

Detailed routing took 54 minutes for its first pass at eight threads, with the machine at about
29 GB, and ended it with 30,606 violations, two thirds of them on M2:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    394      0    326      0     43      0     20      0
   EOL                  0   1467      0    287      0    257      0     38      0      9      0      0
   Metal Spacing       88    639      0   1730      0    698      0    235      0     39      0     10
   Recheck             28   4338      0   2875      0   1083      0    376      0    129      0     34
   Short                0   1999     68    711     30    560     55    212     15    137     12     14
   eolKeepOut           0   9171      0   1051      0   1233      0    165      0     30      0      0

The M2 end-of-line keep-out misses point at pin access among dense small cells. The 6,567 HB4xp67
hold cells are of the kind that the platform keeps out of synthesis for that reason, and they
are the first suspect; the M2 adjustment of the global route is the second. Run r13 gives the
clock stage without the HB cells (11,763 plain hold buffers, hold met), but neither variant has
been routed.
The second pass took another 50 minutes and left 5,067 violations, still mostly M2 end-of-line
keep-out (1,740) and M3 spacing (713):

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    124      0     59      0      5      0      5      0
   EOL                  0    366      0     70      0     77      0     10      0      2      0      0
   Metal Spacing       40     92      0    713      0    133      0     32      0      4      0      2
   Recheck             12    258      0    216      0     30      0      0      0      0      0      0
   Short                0    216      7    126      0     82      0      8      0      2      0      0
   eolKeepOut           0   1740      0    248      0    333      0     45      0      9      0      0

The router was in its third pass at landing, so nothing after global routing has been judged.

.. list-table::
   :header-rows: 1

   * - figure
     - r10 placement, previous RTL
     - r11, frozen RTL
   * - setup WNS after the tree (ps)
     - -2.0
     - 3.4
   * - hold WNS at FF after the tree (ps)
     - -9.9
     - -61.9
   * - hold cells
     - 5,952
     - 6,567
   * - setup WNS at global route (ps)
     - -52.9
     - -476.2
   * - router violations, first pass
     - 4,801 at half of it (stopped)
     - 30,606
   * - router violations, second pass
     -
     - 5,067
