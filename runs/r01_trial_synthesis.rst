Trial synthesis and the bank count
==================================

The first synthesis of the whole slice (ORFS, ``SYNTH_HIERARCHICAL``, LVT and SLVT,
empty adder map, ``-noabc``) at ``WHEEL_BANKS`` = 16 gave 77,497 cells and 14,648 flops,
against the plan's 50,000 and 11,000. The cells by unit, from ``synth_stat.txt``:

.. list-table::
   :header-rows: 1

   * - unit
     - 16 banks, no ABC
     - 16 banks, ABC
     - 8 banks, ABC
     - 8 banks, no ABC
   * - occupancy array
     - 15,276
     - 15,389
     - 8,210
     - 8,075
   * - far stager
     - 12,545
     - 15,919
     - 15,762
     - 16,682
   * - handle table
     - 12,153
     - 11,800
     - 11,800
     - 11,957
   * - expiry scanner
     - 6,599
     - 6,679
     - 6,560
     - 6,602
   * - arm ingress
     - 5,451
     - 5,070
     - 5,070
     - 5,201
   * - AXI4 DMA
     - 6,715
     - 3,485
     - 3,485
     - 3,603
   * - prefetch engine
     - 3,424
     - 3,365
     - 3,411
     - 3,438
   * - registers and register port
     - 3,232
     - 3,223
     - 3,223
     - 3,212
   * - whole slice
     - 77,497
     - 77,057
     - 66,801
     - 68,038

The second to fourth columns come from a later RTL snapshot, in which the stager's
write FIFOs grew (so that drains never hold the ingress pipeline) and the DMA's write
buffers shrank. ABC changes the count by under 2%, so the mapping is not what makes the
slice large. The units that the plan underestimated are the stager (per-bin counts and
its write FIFOs), the handle table (four write queues with forwarding) and the flops
behind every port.

We set ``WHEEL_BANKS`` to 8, the setting within 8 to 16 that comes nearest to 50,000
cells (about 67,000 against 77,000). The wheel then has two ways a slot, 1,024 near
records and 15 macros instead of 23. The cell area is about 8,650 um2, close to the
plan's 7,700, so the outline stays near the planned size.

Not run: timing of the 8-bank netlist (its placement is the next run).
