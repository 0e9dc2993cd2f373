Run r28 (the signed-off layout rebuilt from an empty build folder)
==================================================================

Run r26 reached its ECO with the ECO scripts changed three times during the run, and run r27 ran
only the finish stage and what follows it again. Run r28 checks that the committed files alone
give the signed-off layout. It ran ``make views THREADS=12`` in a fresh clone with an empty build
folder, at 22af63c, and the clone took 1973252 before the finish stage began (a change to the
finish stage's code only, whose output was shown equal before, and documents). No file that an
earlier stage reads changed during the run.

Every database that the flow writes as a DEF, and the netlists, came out byte for byte equal to
r26's and r27's:

.. list-table::
   :header-rows: 1

   * - stage
     - file
     - against
     - result
   * - synthesis
     - synth.v
     - r26
     - equal
   * - placement, tree, global route, detailed route
     - place.def, cts.def, grt.def, route.def
     - r26
     - equal
   * - ECO (90 hold buffers, routed again)
     - eco.def, reports/eco_edits.txt
     - r26
     - equal
   * - finish (144 setup swaps, 57 hold swaps)
     - final.def, final.v
     - r27
     - equal
   * - GDS
     - final.gds
     - r27
     - equal (KLayout's layout compare; the files differ only in their dates)
   * - views
     - the abstract and the six timing models
     - r27's, committed in views/
     - equal
   * - views
     - netlist view, clock crossing reports at SS, TT and FF
     - r27
     - equal

The stages took these times on 12 threads (detailed routing 14), with other work on the machine:
synthesis to placement 25 minutes, the tree 8, the global route 9, detailed routing 66, the ECO
and its route 68, the finish stage 7, and the GDS and views 14: 3 hours 21 minutes in all. The
SPEF files differ only in their date line.

Because the final database is equal to r27's, r27's sign-off and release runs stand for it;
the sign-off command was not run again on r28.
