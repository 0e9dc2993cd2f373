Tree of the new handle table, runs r16 and r17
==============================================

Runs r16 and r17 are ``make gds`` at eight threads on the handle table of fa966e5, to see
whether the tree and its repairs recover what placement lost (run x3). Both share one build
folder and one placement, identical to x3's (-52.3 ps, 73,208 cells). Run r16 had its tree
leaves clustered within 30 um (commit 87fc049), meant for the clock slew miss of run r15. It was
stopped after its tree stage, and run r17 built the tree again from the same placement with the
builder's own clustering (commit 852e962).

====================================== ============= ============= =============
after the tree                         r15 (02bdff9) r16, 30 um    r17, own
====================================== ============= ============= =============
setup WNS at SS (func)                 +0.9 ps       -110.9 ps     -123.1 ps
setup TNS at SS                        0.0           -68.6 ns      -93.3 ns
violating setup endpoints              0             1,093         1,437
hold worst at FF                       +10.3 ps      +9.7 ps       +8.9 ps
clk skew at SS                         114.5 ps      144.8 ps      140.3 ps
worst register clock-pin slew at SS    72.0 ps       73.2 ps       73.2 ps
register clock pins over 55 ps at SS   29            13            13
cells                                  78,608        81,841        82,236
utilization                            52.5%         54.0%         54.1%
====================================== ============= ============= =============

The r15 slew figures come from a separate session on its final database. The 30 um leaves did
nothing measurable to the clock slew, so the stock clustering is back. The tree's own repair
left the new table's design 120 ps short, where r15's RTL met timing at the same stage. Of the
500 worst endpoints of r17, 407 are in the occupancy array, 64 in ingress and 29 in the scanner,
and none in the handle table. The worst path of r16 ends at the enable of an occupancy row
group's clock gate and that of r17 at the scanner's ``cursor_time`` register.

Run r17 went on through global route and the setup repair there, and got worse:

::

   grt:   setup WNS at SS (func): -137.9 ps, TNS -108973.2 ps, 1373 endpoints
          hold worst at FF (func): -58.2 ps, TNS -2364.0 ps, 110 endpoints
          register clock pin slew at SS: worst 250.2 ps, 50 pins over 55 ps
          pins over their slew limit at SS or FF: 246
          clock clk at SS: latency 281.8 to 453.0 ps, skew 171.2 ps
          global route overflow: 0
          cells: 82294, utilization 54.2%, SLVT 16.1%

The worst setup endpoints are now the write data of table macro 2 (``wd_in[21]``), next to the
occupancy row groups' clock-gate enables, and the worst hold endpoints the address pins of table
macro 0. With timing this far from met, the run was stopped at the start of detailed routing.
Where the 250 ps of clock slew at global route comes from was not traced.
