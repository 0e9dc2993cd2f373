Closure run r18
===============

Run r18 is ``make signoff THREADS=8 RECORD=1`` in a fresh clone of commit 9120d04 with an empty
build folder. The RTL registers both resets at their pins, has the handle table's queue room of
dda6c05 and the H3 copy assertion, and the flow builds the scan-enable tree at placement and moves
clock leaf buffers to their registers after the tree. Synthesis to detailed routing ran
unchanged from 9120d04. The routed-database ECO stopped, and the clone then took three flow
fixes from main, each a scripted stage on the saved databases: the ECO from ``route.odb`` at
9e1c558, and the finish stage from ``eco.odb`` at b1598d6. Nothing before the ECO ran again (the
stages' input hashes were unchanged). The sign-off command ran in part at 4f0e93b on a final
database that was later replaced (below), and the project's own checks on the final layout did
not run.

.. image:: r18_final.png

Layout
------

=========================== ========== ========== ========== ========== ========== ==========
figure                      place      tree       global     detailed   ECO        final
                                                  route      route
=========================== ========== ========== ========== ========== ========== ==========
setup WNS, SS, func         -0.1 ps    -14.6 ps   -17.0 ps   -24.5 ps   -6.5 ps    -6.5 ps
setup endpoints failing     1          3          201        159        17         17
hold worst, FF, func                   +9.3 ps    -0.8 ps    -2.4 ps    +9.8 ps    +9.8 ps
hold worst, SS, func                   +28.6 ps   +26.1 ps   +25.3 ps   +30.0 ps   +30.0 ps
register clock pin slew, SS            49.5 ps    47.6 ps    48.5 ps    50.6 ps    50.6 ps
scan-enable pin slew, SS    131.4 ps   134.6 ps   149.0 ps   see below             144.1 ps
cells                       68,911     77,712     77,701     77,701     77,763     77,763
=========================== ========== ========== ========== ========== ========== ==========

Stage times: synthesis to placement 15 min, the tree 7 min, global route 12 min, detailed routing
1 h 12 min at 14 threads (passes 27,331, 4,202, 2,991, 57, 7, 6, 6 and 0 violations). The tree
moved 110 leaf buffers next to their registers and added 5,778 hold buffers. Global route had no
overflow.

The scan-enable slew read 84.5 ps after detailed routing, which was wrong: each tree buffer and
the net it drives shared one name, and the SPEF reader took the net's internal nodes for pins of
the buffer (``scan_en_tree_0_331:203 not found``), so those nets had no parasitics. The finish
stage now renames the 584 nets, and the final figure with their parasitics is 144.1 ps.

ECO
---

The ECO repaired the routed database's 159 setup endpoints and 41 hold endpoints with 62 new
cells and 19 resized ones, to +0.05 ps and +10.0 ps with the route's parasitics. Detailed
routing of the changed nets then stopped three times with DRT-1231, a pin without access point
on the scan-enable pin of ``u_stager/g_fifo[1].g_entry[9].record[38]``, whatever wires were
destroyed around the changed cells (0.5 um, then 3 um), and the stage failed. The ECO now reads
the router's message, moves the cells within a micron of that pin with two sites of padding while
every other cell stays, and routes their nets again (commit 9e1c558). In r18 no changed cell was
that close, so the 34 cells around it moved, and the router then completed without violations,
but it rerouted the whole block (27,296 violations in its first pass, 1 h 5 min).

After the full reroute the extracted setup read -6.5 ps at SS on 17 endpoints, the ingress
``head_old`` registers and the occupancy row groups 4 and 5. The finish stage now swaps
thresholds on the failing paths before fill (commits e0eff89 to 978906e): an SLVT cell has the footprint and
pins of its LVT twin in the kit's LEF, so no wire changes. The repair swapped 42 cells, which
took setup to +3.5 ps with hold unchanged at +9.8 ps, but see below. Two faults were found on the way and
fixed in the stage: the resizer crashed in ``swapMaster`` unless the global router's incremental
mode was open, and it offered a change of cell family (a hold buffer ``HB4xp67`` to ``BUFx4``) as a
threshold swap, which the stage's own guard stopped. Cells of the masters barred from repair now
stay out of it.

Sign-off
--------

The command ran once, on the final database with the threshold swaps, at 4f0e93b with the views
of that database committed. Before it was stopped it had passed these checks:

::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  lvs          5 of 7 items passed
         fail opens: 121 of 77894 nets open: clknet_leaf_309_clk_regs (u_ingress/st_append_bin[0]$_DFF_P_/CLK
         on M1 at 107.244 73.120 um does not reach clkload119/A), ...
   PASS  placement    4 of 4 items passed

A count of the nets without a wire gave 0 in ``eco.odb`` and 121 in that final database, so the
swaps had removed them. Leaving the global router's incremental mode open instead of closing it
removed the same 121 (the finish stage's new wire check stopped on them), so the swaps were taken
out (commit b1598d6). The final database is now the ECO's with fill, with setup at -6.5 ps in the
flow, and the sign-off command has not run on it. The bench, coverage and equivalence results
above do not depend on the layout.

Threshold swaps by odb
----------------------

The finish stage now swaps thresholds itself, cell by cell with ``swapMaster`` (commit 6f8fd2b):
each LVT cell on a path under 8 ps of setup slack at SS takes its SLVT twin, which has the same
outline and pins, and a swapped cell on a hold path under 5 ps at FF or SS goes back. Clock-tree
cells, latches and hold buffers keep their threshold, and a clock gate is swapped only where its
enable ends the path, for its shorter setup time. On r18's ECO database this took 13 rounds:

=========================== ========== ==========
figure                      ECO        final
=========================== ========== ==========
setup WNS, SS, func         -6.5 ps    +6.6 ps
setup endpoints failing     17         0
hold worst, FF / SS         +9.8 ps    +9.8 / +28.4 ps
cells swapped to SLVT                  308
SLVT share                  13.7%      14.1%
nets without a wire         0          0
=========================== ========== ==========

The three worst endpoints after the swaps are the clock-gate enable of occupancy row group 3
(+6.6 ps), ingress ``head_old[1]`` and the enable of row group 5. Their paths have no LVT cell
left apart from the clock tree.

Sign-off on the swapped database
--------------------------------

``make signoff THREADS=6 RECORD=1`` ran in the r18 clone at 991c568 with the views of that
database committed. It ended ``SIGNOFF FAIL: 25 passed; failed: rtl, routing, drc, lvs``, and
the project's own checks passed 9 of 9 (scan shift, four-state, bank latency on the RTL and on
the final netlist, floorplan targets, cell mix, channel fill and the timing model check).

::

   PASS  slack        36 of 36 items passed      setup +6.6 ps at SS, hold +5.0 ps at FF
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed      register clock slew 45.6 ps at TT
   PASS  ir           2 of 2 items passed        1.40% (9.8 mV)
   PASS  power        4 of 4 items passed        44.2 mW, of which 29.0 mW macros
   FAIL  lvs          6 of 7 items passed        gds/wires: 11 wires missing from the GDS
   FAIL  drc          2 of 8 items passed        V1.M2.EN.2 19,601, M3.S.6 1,606, M2.S.6 300, ...
   FAIL  routing      5 of 18 items passed       corner spacing on M2 to M6
   FAIL  rtl          4 of 6 items passed        10 registers and 72 macro inputs of table bank 1

The sign-off timing equals the flow's this time (+6.6 ps against +6.6 ps).

**drc, routing, lvs.** The final DEF had 61,000 stacked V1 and V2 vias without the M2 patch that
the router had drawn beside each of them in the ECO's database, and no RECT patch at all. The
swaps needed parasitics, so the finish stage extracted before it saved the database, and the
extraction rewrites every wire in order and drops the patches. The ordered wires also end some
paths with a 3 nm stub, which KLayout read as shorter than the database (the 11 wires of
gds/wires). The extraction for the swaps now runs in a session of its own on the ECO's database
(commit 6a31631). Rerun on r18's ECO database, the finish stage made the same 308 swaps, its DEF
has the ECO's 135,305 patches and no stacked via without one, and ``signoff run --only
lvs,routing,drc`` on it passed lvs 7 of 7, routing 6 of 6 and drc 3 of 3 (on 75 of the
die's 374 windows, as in every run).

**rtl.** Synthesis read ``own_match [BANKS]``, an array of 5-bit vectors in the handle table,
as a memory, widened it to two 10-bit words and named the flops after the words. Bank 1's bits
came out as ``own_match[0][5..9]`` and bank 2's as ``own_match[1][0..4]``, so the check paired
registers that hold different bits. A side-by-side simulation of the RTL module and the
synthesised one (a one-off Verilator bench that is not kept in the repository, 1.6 million
cycles from reset with random and queue-filling stimulus) found no
difference at the outputs, the queue state, the own_match bits under that mapping or any macro
pin, so the function was right and the names were not. Each bank port now keeps its own packed
vector (commit 29477c0), which synthesis leaves as ``bank_port[b].own_match[e]``. The RTL bench,
design and coverage checks pass on it. This is a change after the freeze, so the block is laid
out again from synthesis in run r19.

What is left
------------

Run r19 rebuilds the block from an empty build folder on commit 29477c0 with these fixes (record
r19_release.rst). The sign-off command has not judged a layout with all of them.
