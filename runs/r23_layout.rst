Run r23 (register port, drain hold, keep-out on the outline)
============================================================

Run r23 is the new layout of the timer slice after the register port's core-reset fix (a51c8c1),
the stager's drain hold (be58493), the narrowed H3 assertion (0d9e7de), the monitor keep-out
centred on the die (c9d5b77) and the abstract opened over it (0bfd3e0). It ran in a fresh clone
with an empty build folder: ``make views THREADS=8`` from 0bfd3e0, the route stage again at
142d659 after it stopped, the views again at bdd6a26 after they stopped, then
``make signoff THREADS=8 RECORD=1`` at 829782e, which found every flow stage current. The final
layout's picture is runs/r23_final.png.

``make signoff`` ended with::

   SIGNOFF FAIL timer_slice (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, levels, faults, record

and the project's own checks: bench_strict open (listed), scan_shift, four_state,
bank_latency, bank_latency_netlist, floorplan_targets, cell_mix, channel_fill and timing_model
passed.

Route stage
-----------

The first route stage stopped in the repair after global routing::

   370* | 2 | 105 | 16 | 1 | 45 | +0.0% | -30.063 | -6017.8 | -768.2 | 137 | u_table/bank_port\[2\].macro_2.u_bank2/u_macro/wd_in[15]
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (238, 205) usage=65535 limit=3400

The repair went from -44.6 ps to -30.1 ps by iteration 110 and then swung between two endpoints
for 260 iterations, u_ingress ``head_old`` (the H3 path from ``oc_alloc_slot`` through the
occupancy lookup, launched 63 ps late on its clock branch) at about -55 ps and a handle-table
macro's write data behind two hold buffers at -30.1 ps, until the incremental global route failed.
142d659 caps the repair at 150 iterations. The rerun's repair then ended at -23.4 ps with 14
endpoints, and the stage carried on. As in r20, the ECO and the finish stage's threshold swaps
closed setup:

==================== ========= ========= ============ ========= ========= ========= =========
figure               place     tree      global route route     ECO       final     sign-off
==================== ========= ========= ============ ========= ========= ========= =========
setup WNS, SS, func  -0.5 ps   +2.3 ps   -17.1 ps     -35.4 ps  -9.0 ps   +6.7 ps   +6.7 ps
hold worst, FF, func           +8.6 ps   -12.1 ps     -12.1 ps  +10.0 ps  +10.0 ps  +7.8 ps
==================== ========= ========= ============ ========= ========= ========= =========

The detailed route took passes of 27,325, 3,879, 2,864, 82, 4, 4 and 0 violations. The ECO added
41 cells (27 hold buffers), resized one and routed clean in passes of 364, 10, 3 and 0. The finish
stage moved 101 cells to SLVT, with none taken back for hold.

Views
-----

The first views stopped at SS with ``views: rst_n is budgeted on clk but has a hold arc to
lite_clk``: the register port's ready registers now take ``rst_n`` from the pin, so the model has
arcs from it to both clocks. bdd6a26 takes its slacks per capture clock. The model check then gave
rst_n +0.7 ps (setup) and +0.1 ps (hold) at SS. The paths between the clocks, from the views'
crossing report at SS:

.. code-block:: text

   Paths              Check       Top  Sign-off  Worst path at the top
   clk to lite_clk    setup     333.4     314.2  rst_n to u_csr_lite/s_axil_awready$_SDFFE_PN0P_/D
   clk to lite_clk    hold       23.1      39.2  u_csr_regs/lack_rdata[11]$_SDFFE_PN0P_/QN to u_csr_lite/response_data[11]$_SDFFE_PN0P_/D
   lite_clk to clk    setup     259.0     275.1  u_csr_lite/lreq_addr[2]$_SDFFE_PN0P_/QN to u_csr_regs/lack_rdata[29]$_SDFFE_PN0P_/D
   lite_clk to clk    hold       88.1      67.7  u_csr_lite/lreq_toggle$_SDFFE_PN0P_/QN to u_csr_regs/lack_toggle$_SDFFE_PP0P_/D

At FF the holds are 9.4 ps (``clk`` to ``lite_clk``) and 32.7 ps (``lite_clk`` to ``clk``), so the
top may let ``lite_clk`` reach its pin at most 9 ps after ``clk`` and 32 ps before it.

Sign-off
--------

Setup +6.7 ps at SS in ``func`` (TT +153.9, FF +210.0), shift +5,372.7 ps at SS; hold +7.8 ps at
FF, +14.3 ps at TT and +13.4 ps at SS; port skew 25.0 ps; clock slew 37.6 ps at TT; power 44.3 mW
(macros 29.0 mW, clock 6.3 mW, leakage 2.2 mW); drop 1.66% (11.6 mV); 0 router violations, drc 3
of 3, lvs 7 of 7; 69,996 cells synthesised, 77,594 placed at the end, 51.9% of the core; coverage
99.1% of lines and 97.9% of branches; mutants 29 of 30 and 18 of 20 (survivors 23, 98 and 104).

The rtl check failed::

   FAIL  rtl          5 of 6 items passed, 2063 s
           fail registers: 83 of 12993 registers' next states differ from the RTL: u_stager.dr_bin[0], u_stager.dr_bin[1], u_stager.dr_bin[2], u_stager.dr_bin[3], u_stager.dr_bin[4] and 78 more

All 83 are registers of the stager's drain: ``drain_state``, ``dr_bin``, ``dr_valid`` and
``drain_address``. Synthesis recoded ``drain_state`` from two bits to four, and the check's list
pairs the RTL's ``drain_state[0]`` and ``[1]`` with the first two netlist bits and has ``[2]`` and
``[3]`` only in the netlist. The same recoding was in the synthesised netlist of the head before
this change, whose release run passed rtl, and the drain hold (be58493) is the only RTL change in
this state machine. In the same run the outputs (419 of 419) and the macro inputs were proved
equal, equiv with the synthesised netlist passed, and gatesim ran the twelve bench runs on the
final netlist 24 of 24. Whether the check's pairing or the netlist is wrong was not settled in this
session, and the item stands in signoff/pending. No counterexample was written (``abc.cases``
holds none).

The strict bench runs (``make bench-strict``) fail as listed in signoff/pending: 32 of 148
register accesses around core resets meet a ready at the first ``lite_clk`` edge of a reset first
sampled between two ``lite_clk`` edges, and 600 far arms over 37 bins in turn take 951 cycles with
35 waits against 905 and 4.

Not run: the placeholder-energy power count, and a release run.
