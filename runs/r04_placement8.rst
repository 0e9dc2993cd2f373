Placement with eight banks
==========================

Runs r04 and r05 place the 8-bank slice on the outline sized from the measured cell
area (9,775 um2 after the scan swap, with 0.6% of the core for taps, at 48%), which
gives a core of 212.7 x 163.6 um, the plan's size again because the removed macros
make up for the larger cells. The two bank rows stand as two pairs each, one pair
either side of the keep-out's centre line, and no pin channel lies under the keep-out.

r04 used an RTL snapshot taken between commits 4b9cfde and 5f65a3c, with the pipeline of
the first placement:

::

   setup WNS at SS (func): -113.2 ps
   setup TNS at SS (func): -33.6 ns
   utilization (cells, taps and macros over the core): 48.2%
   cells: 66806, SLVT share 13.7%

Its worst path ran from the ``arm_data`` input through the port ordering rule's
compare into the scanner's registers, 15 levels after the 450 ps input budget, and the
occupancy loop came next at -52 ps. A trial global route in a scratch session with the
flow's settings (M2 to M7, adjustment 0.25) ended with no overflow and 19% use.

r05 used the ingress, table and scanner as pipelined in commit 5f65a3c, a few seconds
before their last edit: the arm port's compare is registered, the commit no longer
waits for the queue's room in the same cycle, and late tests are made a cycle ahead.

.. list-table::
   :header-rows: 1

   * - figure
     - r03, 16 banks
     - r04, 8 banks
     - r05, 8 banks, pipelined
   * - WNS (ps)
     - -195.2
     - -113.2
     - -17.6
   * - TNS (ns)
     - -360.5
     - -33.6
     - -0.8
   * - failing endpoints
     - 2,724
     - 1,247
     - 149
   * - utilization
     - 59.6%
     - 48.2%
     - 48.2%
   * - cells
     - 77,440
     - 66,806
     - 66,457
   * - SLVT share
     - 15.6%
     - 13.7%
     - 13.1%

r06 placed the RTL as committed in 5f65a3c, which adds the last edit of the ingress
and its constant-offset lane write. It ended at -44.4 ps WNS and -16.6 ns TNS (48.1%,
66,533 cells, SLVT 14.4%), and all 200 failing endpoints are occupancy flops on the
same path as in r05, so the two runs differ by where the placer put that loop rather
than by a new path.

In r05, 145 of the 149 failing endpoints are occupancy flops. The path is the
allocation read of the slot's mask (610 ps), back into the ingress, where the
slot-full result gates the clear of the old way, and out to the row's next state. The
other four are in the prefetch engine. The place stage runs no timing repair yet, and
there is no clock tree.

.. image:: r06_place8.png
