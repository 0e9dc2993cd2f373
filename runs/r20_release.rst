Run r20
=======

Run r20 is ``make route THREADS=8`` in a fresh clone of commit 2d453a9 with an empty build
folder, then, after ``git pull`` to 7685084 (the ECO fix of 94fc03b and the views), ``make
views THREADS=8`` in the same clone, and after a pull to eb2fb97 (the pending row for routing
taken out) ``make signoff THREADS=12 RECORD=1``. Every stage's inputs up to routing are those of
r19 (29477c0), and r20's routed database is byte for byte r19's (equal MD5 sums), so the router
repeats exactly at its pinned 14 threads.

.. image:: r20_final.png

The ECO fix
-----------

r19's ECO router began with 1,290 violations, 1,083 of them metal spacing on M1 and M2 between
the clock trees' upper nets (``clknet_0_*``, which carry the tree builder's non-default rule of
double spacing) and the VDD and VSS rails, none of them near a changed cell. One of them was read
in r19's routed database: the net's access via at the input pin of the level buffer
``clkbuf_2_0_0_u_table/bank_port[0].queue_entry[0].entry_clk`` lies 18 nm from the VDD rail
(y = 120.699 to 120.717 um), which is the layer's spacing and half the rule's 36 nm. The route
stage's router had routed those nets under the rule with no violation; the ECO's router, which
reads their wires back from the database, held those access vias to the rule, and could not
mend them.

The ECO now takes the rule off the nets that keep their wires while it routes, gives it back to
a net whose wires go, so that such a net is routed under the rule, and gives it back to all of
them before it saves the database (94fc03b). Its handler for a pin without access point
(DRT-1231) now removes the wires of the nets at that pin's cell, and at a second stop those of
the cells within a micron, and moves no cell; the old handler's padding had missed every
bracketed name. That handler did not run in r20, since the router did not stop.

The fix was first run on r19's routed database in a scratch build. There the ECO added 40 cells,
resized 4, and routed clean at the first attempt; a comparison of the clock nets' wires before
and after the ECO found every net that carries the rule unchanged, and one leaf net (without the
rule) routed again. r20's ECO gave the same figures.

Layout
------

=========================== ========== ========== ========== ========== ========== ==========
figure                      place      tree       global     detailed   ECO        final
                                                  route      route
=========================== ========== ========== ========== ========== ========== ==========
setup WNS, SS, func         +13.4 ps   +2.8 ps    -16.9 ps   -27.6 ps   +4.0 ps    +11.8 ps
setup endpoints failing     0          0          9          17         0          0
hold worst, FF, func                   +8.5 ps    -8.4 ps    -4.0 ps    +9.8 ps    +6.9 ps
register clock pin slew, SS            47.3 ps    46.3 ps    60.8 ps    60.8 ps    60.8 ps
router violations                                            0          0
cells                       69,643     78,444     78,442     78,442     78,482     78,482
=========================== ========== ========== ========== ========== ========== ==========

Synthesis to placement took 18 min, the tree 6 min, global routing with its repair 7 min, and
detailed routing 63 min on 14 threads (passes 27,533, 3,905, 2,860, 53, 2, 2 and 0 violations,
as in r19), part of it beside the scratch build's finish, views and a partial sign-off run. The
ECO took 17 min, of which detailed routing 10 min (passes 202, 8, 5, 0). The finish stage swapped
22 cells to SLVT in its threshold pass (none taken back for hold), 12.0% SLVT, 52.2% of the core.
The flow's own slew report on the scan-enable tree read 177.5 ps at worst in the final stage
(three ICG enable pins over its 160 ps stand-in), against the 320 ps limit; sign-off's
electrical check judges it.

Flow stages' figures are from ``build/flow/reports/*_summary.txt`` of r20.

Sign-off
--------

Scratch build, before r20: ``signoff run --only`` on the scratch layout (r19's routed database
through the ECO of 94fc03b; its final database is byte for byte r20's) passed lock, size,
design, equiv, lvs (7 of 7), electrical (13 of 13), parasitics, slack (36 of 36; setup +8.6 ps,
hold +6.9 ps), corners, macros, exceptions, constrained, clocks (16 of 16), sdc, power (44.4 mW),
gatesim (24 of 24), ir, drc (3 of 3), rtl (7 of 7), rebuilt, structure, placement, crossings and
grid. routing passed 6 of its 7 items and failed the seventh, because nothing failed under the
pending row for routing any more; the row was taken out in eb2fb97. goals measured nothing there,
since the bench and placement checks that give its figures were not in that run.

r20: ``make signoff THREADS=12 RECORD=1`` at eb2fb97 (sign-off command 1.6d, 773 s) gave::

   SIGNOFF PASS timer_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

with, among its figures, setup +8.6 ps at SS, hold +6.9 ps at FF, +17.0 ps at TT and +25.8 ps at
SS (``func``; ``shift`` the same for hold), clock slew 54.2 ps, power 44.4 mW (macros 29.0 mW,
clock 6.4 mW, leakage 2.1 mW), worst drop 1.32% (9.2 mV), 595,175 um of wire, 0 router
violations, drc 3 of 3 (on 75 of the die's 374 windows, the command's draw), lvs 7 of 7, rtl 7 of
7 (269 of 40,579 compare points on 20,000 random cycles, not a full proof), coverage 98.6% of
lines and 97.0% of branches, mutants 29 of 30 and 18 of 20 (survivors 23, 98 and 104, as
before). ``--record`` wrote these figures to runs/signoff.csv, committed in 0f0b82e.

The project's own checks passed 10 of 10: macro power views, scan shift on the final netlist
(8 chains), four-state simulation, bank latency on the RTL and on the final netlist (4 cycles for
each of the 8 banks, bound 8), floorplan targets (13 of 13 on the placed DEF), cell mix (SLVT
share), channel fill (6 of 6 channels within 70%), and the timing model check with its failing
inputs. The model check's worst differences, model minus block, were at SS -2.5 ps (output
setup, ``scan_out[2]``) and -4.7 ps (output hold, ``exp_data[30]``), at TT +1.2 and -1.4 ps, at FF
+1.7 and -0.9 ps, inputs within 0.05 ps, bar 5 ps.

Figures from ``build/signoff/timer_slice/report.json`` and ``build/signoff_all/*.log`` of r20.

Worst paths
~~~~~~~~~~~

From the slack check of r20's sign-off (``func`` and ``shift``; TNS is 0 in every mode and
corner, since no path fails):

====== ====== ============ =================================================================
mode   corner check        worst slack and path
====== ====== ============ =================================================================
func   SS     setup        +8.6 ps, ``m_axi_wready`` to ``u_dma/u_w_skid/out_data[50]``
func   SS     hold         +25.8 ps, ``u_scanner/record[1][38]`` to ``queue_entry[1].stored[36]`` (SI)
func   SS     output setup +209.1 ps, ``u_dma/u_ar_skid/out_data[52]`` to ``m_axi_araddr[52]``
func   SS     output hold  +101.3 ps, ``u_csr_lite/u_r_skid/out_data[10]`` to ``s_axil_rdata[10]``
func   TT     setup        +129.6 ps, ``m_axi_rvalid`` to ``u_dma/u_r_skid/out_data[6]``
func   TT     hold         +17.0 ps, ``u_dma/u_w_skid/skid_data[44]`` to ``skid_data[22]`` (SI)
func   FF     setup        +191.3 ps, ``m_axi_rvalid`` to ``u_dma/u_r_skid/out_data[6]``
func   FF     hold         +6.9 ps, ``u_ingress/head_old[12]`` to ``u_ingress/ha_wb_word[12]``
func   FF     output hold  +48.9 ps, ``u_csr_lite/u_r_skid/out_data[19]`` to ``s_axil_rdata[19]``
shift  SS     setup        +5,378.5 ps, ``arm_data[51]`` to ``u_scanner/exp_valid``
shift  all    hold         as in ``func`` (+25.8 SS, +17.0 TT, +6.9 FF)
====== ====== ============ =================================================================

Electrical: worst data slew 271.9 ps at SS (``u_stager/_28501_/A``, limit 320 ps), worst load
15.4 fF at FF (limit 23.04 fF), no pin over in either mode. Clocks: worst register clock pin slew
54.2 ps at TT (limit 60 ps); port skew at SS 18.6 ps on ``clk`` (limit 55.6 ps) and 4.1 ps on
``lite_clk`` (limit 111.1 ps). Drop: VDD 1.08% (7.54 mV at ``macro_clock_6``), VSS 1.32%
(9.21 mV at ``macro_clock_2``), with the specification's macro figures; the count with the kit's
placeholder macro energy added was not run on r20 (r15's figures for it are in the integration
notes).

Against r15
~~~~~~~~~~~

============================== =============================== ===============================
figure                         r15 (sign-off, RTL 02bdff9)     r20 (sign-off, eb2fb97)
============================== =============================== ===============================
verdict                        SIGNOFF OPEN, 25 passed; open   SIGNOFF PASS, 29 passed
                               ir, clocks, electrical, goals
setup WNS, SS, func            +1.5 ps                         +8.6 ps
hold worst                     +0.7 ps                         +6.9 ps (FF)
data slew                      25 pins over, 354.8 ps at FF    0 over, 271.9 ps at SS
register clock pin slew, TT    66.7 ps, 7 pins over            54.2 ps
power                          102.3 mW (placeholder energy)   44.4 mW (specification's macros)
worst drop                     3.60% (VSS)                     1.32% (VSS)
workload, operations a cycle   0.9989                          1.0
============================== =============================== ===============================
