First placement, 16 banks
=========================

The first full placement used the plan's outline (core 212.7 x 163.6 um, sized for
7,700 um2 of cells), so the 10,400 um2 that synthesis produced filled it to 59.6%
against the 48% target. Timing-driven global placement ended at an overflow of 0.19
and reported that it could not reach its target density.

::

   setup WNS at SS (func): -195.2 ps
   setup TNS at SS (func): -360477.2 ps
   cells: 77440, taps and end caps: 7362
   SLVT share: 15.6% of 77440 cells

Of 2,724 failing endpoints, 2,064 are occupancy flops, 418 in the ingress, 148 in the
stager and 94 in the scanner. The worst path runs from the H3 record register
(``u_ingress/eq_push_record[3]``, a slot bit) through the occupancy array's 512-entry
read and the lowest-free-way choice, back into the ingress's commit decision and on to
the scanner's queue room and drop counters (``u_scanner/eq_room``): about 30 levels,
200 ps of them buffering for fanout. The allocation result must not feed the commit
decision and the output queue in the same cycle. The same loop ends on the occupancy
flops themselves, because the set enable waits for the slot-full test and two 40-bit
compares.

The arm port's kill compare into the scanner's drop counter (-73 ps) and ``rst_n``
going straight to every unit (-33 ps) come next. Outputs, AXI4 and the crossings
between ``clk`` and ``lite_clk`` meet.

.. list-table::
   :header-rows: 1

   * - figure
     - first RTL snapshot
     - this run
   * - WNS (ps)
     - -313.8
     - -195.2
   * - TNS (ns)
     - -557.7
     - -360.5
   * - cells
     - 78,425
     - 77,440

Fixes that follow: the commit decision stops waiting for the allocation result (a set
on a full slot changes nothing, so the set need not be gated by it), late tests are
computed a cycle ahead, records go to the output queue through a register, and the
bank count drops to 8 (run r01). Not run: hold, clock tree, routing.

.. image:: r03_place16.png
