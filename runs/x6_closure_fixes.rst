Closure fixes at placement, the tree and global route
=====================================================

Run x6 took the fixes for r15's open checks through placement, the clock tree and global route
before the closure run r18, at eight threads in a fresh clone of main. The RTL registers
``rst_n`` and ``lite_rst_n`` at their pins (commit d4a8b52), the scan enable is built as a tree
at placement (5cee50b), and clock leaf buffers move next to their registers after the tree
(1d05781). The tree of x6 ran before the dummy-load change of 1d05781, so its leaf figures come
from a second tree session, x6b, on the same placed database.

Scan enable
-----------

In r15 the enable was left to repair, and after the ECO's reroute 15 to 25 of its pins read up
to 355 ps against 320. The trial showed the same weakness already at placement, with repair
alone: 263.3 ps at SS, 119 pins over 160 ps. Global placement had by then put buffers on the
enable, so the tree step now collects every SE pin of the scan flops and clock gates, checks
that each comes from ``scan_en`` through buffers only, removes those buffers, and builds 512
BUFx4f leaves of at most 32 pins, 64 BUFx6f and 8 BUFx12f above them, each at the middle of
what it drives.

Clock leaves
------------

The clock slew miss of r15 was one leaf of the gated clock of a table queue entry. The entry's
72 registers are spread over 94 by 53 um, because its data bits sit at the macro's write-data
pins on the macro's west edge while the rest of the entry is east of the macro. The tree builder
put that leaf's buffer at its branch point, and with the branch point on the macro it was moved
to the macro's edge, 20 to 35 um from its ten registers. Larger drivers and smaller clusters
(run r16) could not help, since the wire was the cause. After the tree, a leaf buffer more than
10 um from the middle of its registers now moves next to the register nearest that middle, and
its dummy load (``clkload*``) goes with it. In x6, without the dummy loads, the worst leaf was
one whose buffer stood 50 um from nine data registers of another queue entry, with a dummy load
beside the buffer.

Figures
-------

=========================================== ============= ============= =============
figure                                      place         tree          global route
=========================================== ============= ============= =============
setup WNS at SS (func)                      +7.2 ps       -2.4 ps       -21.4 ps
setup TNS at SS (func)                      0             -4.7 ps       -473.4 ps
hold worst at FF (func)                                   -17.7 ps      -26.8 ps
scan-enable pin slew at SS, worst           135.2 ps      144.1 ps      159.4 ps
register clock pin slew at SS, worst (x6)                 77.3 ps       55.5 ps
register clock pin slew at SS, worst (x6b)                39.9 ps
cells                                       69,815        78,646        78,664
utilization                                 49.0%         52.2%         52.3%
=========================================== ============= ============= =============

Against r15 at the same stages (placed +3.2 ps, global route -30.3 ps, 0 overflow) the placement
and global route are no worse, and global route had no overflow. x6b's tree moved 152 leaf
buffers and left no register clock pin over 55 ps at SS (x6: 9 pins, 53 buffers moved). x6 was
stopped at the start of detailed routing.
