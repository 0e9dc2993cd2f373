Run r19
=======

Run r19 is ``make views THREADS=8`` in a fresh clone of commit 29477c0 with an empty build
folder, which was to be followed by ``make signoff THREADS=12 RECORD=1`` once its views were
committed. Its ECO ended with router violations, so sign-off was not run (below).
It carries every fix since r18: the handle table's ``own_match`` as a vector in each bank port,
the finish stage's threshold swaps by odb, and the parasitics for those swaps from a session of
their own, so that the saved database keeps the router's patches.

An earlier clone of 9d948af, without the RTL fix, was stopped in detailed routing by the
kernel's out-of-memory killer when the router (31 GB at 14 threads) ran beside a sign-off run on
the same 47 GB machine. In r19 no other large job ran beside the router.

.. image:: r19_final.png

Layout
------

=========================== ========== ========== ========== ========== ==========
figure                      place      tree       global     detailed   ECO
                                                  route      route
=========================== ========== ========== ========== ========== ==========
setup WNS, SS, func         +13.4 ps   +2.8 ps    -16.9 ps   -27.6 ps   +4.6 ps
setup endpoints failing     0          0          9          17         0
hold worst, FF, func                   +8.5 ps    -8.4 ps    -4.0 ps    +7.1 ps
register clock pin slew, SS            47.3 ps    46.3 ps    60.8 ps    61.0 ps
cells                       69,643                           78,442     78,482
=========================== ========== ========== ========== ========== ==========

Synthesis to placement took 19 min, the tree 6 min, global routing with its repair 12 min,
and detailed routing 56 min on 14 threads (passes 27,533, 3,905, 2,860, 53, 2, 2 and 0
violations). The setup misses after routing are in the handle table (``h1_word`` and the bank
macros' write data), where r18's were in ingress and occupancy.

The ECO added 40 cells and resized 4, and its detailed routing stopped after two passes on a
pin without access point, the scan-enable pin of ``u_stager/g_fifo[0].g_entry[8].record[41]``,
as in r18 on a neighbouring register of the same FIFO. The stage moved the 34 cells beside it and
routed again, and the router again took up the whole block (28,483 violations in its first pass,
then 5,118, 4,031 and 1,196). It then stayed at 1,090 violations until its last pass, 1,084 of
them metal spacing on M1 and M2 between clock-tree nets and the VDD and VSS rails, spread over the die:

::

   violation type: Metal Spacing
        srcs: net:clknet_0_u_table\/bank_port\[0\].queue_entry\[0\].entry_clk net:VDD
        bbox = (26.1540, 120.6990) - (26.1900, 120.7170) on Layer M1

The stage saved the database with those violations and the flow went on, because nothing
stopped it. It now stops there (commit 30e20ac). The ECO took 1 h 46 min. Its timing was good,
+4.6 ps of setup at SS and +7.1 ps of hold at FF, so the layout itself is not far from closure,
but this database cannot pass drc or routing, and r19 was not taken to sign-off.

The 1,090 were there before the reroute. The ECO's first routing call had 1,290 and then 1,090
violations in its first two passes, and stopped on the pin in its third. All of them lie between
the root nets of the gated clock trees (``clknet_*`` below the clock gates of the staging FIFO,
the table's queue entries, the DMA beats and the occupancy row groups, which carry the tree's
non-default rule) and the M1 and M2 rails. Detailed routing of the same nets in the route stage
ended with none. Why the ECO's router sees them was not found in this session.

Two faults of the ECO stage showed in its log. The DRT-1231 handler pads the cells that it moves
by name, and ``set_placement_padding`` found none of the 34 whose names hold brackets
(``STA-0349 instance ... not found``), so they moved without padding. And the pin that lost its
access point had no new or resized cell near it, in r18 and in r19, so the handler's premise
does not hold for it.

Checks ahead of sign-off
------------------------

``signoff run --only rtl,equiv`` on r19's global-route database (scan-enable nets renamed as in
the finish stage) passed both: rtl 7 of 7, with 269 of 40,579 compare points resting on random
cycles, and equiv 6 of 6. The RTL bench, design, coverage and mutant checks passed at 29477c0
(coverage 98.6% of lines and 97.0% of branches, mutants 29 of 30 and 18 of 20).

Finish
------

The finish stage ran on the ECO's database as it was. Its threshold swaps took 6 cells to SLVT
in one round, and the final database reads +10.5 ps of setup at SS, +6.6 ps of hold at FF,
78,482 cells at 52.2% with 12.0% SLVT. The worst register clock pin reads 61.0 ps at SS, one pin
over the flow's 55 ps stand-in for the 60 ps limit at TT. The router's 1,090 violations remain
in it, so the views that the run went on to build are not committed and sign-off was not run.

What is left
------------

The next run needs an ECO whose routing ends clean and stays local: the cause of the spacing
violations at the gated clocks' root nets in the ECO's router, the cause of the lost access
point on the staging FIFO's scan-enable pin, and the handler's padding by escaped names.
