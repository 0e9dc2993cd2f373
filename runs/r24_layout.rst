Run r24 (core reset registered twice, deeper stager FIFOs, drain state kept as coded)
=====================================================================================

Run r24 is the layout of the timer slice with the core reset taken through a second register
(966a8fc), the stager's write FIFOs at 36 entries with the drain hold at 26 (df5f76e) and the drain
state machine kept as coded (966a8fc). It ran in a fresh clone with an empty build folder:
``make views THREADS=12`` at df5f76e, then ``make signoff THREADS=12 RECORD=1`` at e4769f4,
which found every flow stage current.
The final layout's picture is runs/r24_final.png.

The rtl check on r23
--------------------

r23's rtl check failed on 83 registers of the stager's drain. Its list has ``drain_state[0]`` and
``[1]`` as differing and ``drain_state[2]`` and ``[3]`` as only in the netlist: synthesis had
recoded the two-bit state to one-hot under the same name, and the check paired the RTL's two bits
with the netlist's first two. Everything the state steers (``dr_valid``, ``dr_bin``,
``drain_address``, ``drain_offset``) then differed. The netlist's code itself was right. A SAT run
(Yosys, with the kit's Liberty functions) on r23's synthesised ``far_stager`` gave bit 0 set after
reset (``DRAIN_IDLE``), and of the four one-hot states only bit 1 (``DRAIN_ADDRESS``) can raise
``dr_valid``, which is Yosys's mapping of the RTL's codes (00, 10, 01, 11 to bits 0 to 3) as its
fsm pass prints it on the RTL. The prefetch's and the register port's state machines were recoded
the same way, to five bits, and passed, so why the check matched those and not this one is not
known. The state register now carries ``fsm_encoding = "none"``, synthesis keeps its two bits,
and the rtl check on the new synthesised netlist passed (its own run with ``--only rtl``, about 10
minutes, 274 of 45,056 points resting on random cycles) before the layout was finished.

Sizing the write FIFOs
----------------------

Four layouts were started this session. The 24-entry run (966a8fc) placed at 51.4% of the core
and was stopped in routing when the bench's 37-bin pass still waited 5 cycles. The 32-entry run
(bfceddd) placed at 53.0% with +3.0 ps and was stopped when the bench's 63-bin pass waited 7
cycles. The 56-entry run (e9c3be0) placed at 58.5% with -68.6 ps, and the repair after the tree
stuck at -88.8 ps on the H3 path from ``oc_alloc_slot`` through the occupancy lookup, whose wires
had grown, so it was stopped. r24 has 36 entries with the hold at 26.

.. list-table::
   :header-rows: 1

   * - write FIFO / hold
     - placed utilization
     - setup at placement
     - 37 bins (600 arms)
     - 63 bins (16 arms a bin)
     - 62 bins (3,000 arms)
   * - 12 / 10 (r23)
     - 48.8%
     - -0.5 ps
     - 35 waits
     - 65 waits
     - not run
   * - 24 / 22
     - 51.4%
     - +12.9 ps
     - 5 waits
     - 16 waits
     - 91 waits (1,800 arms)
   * - 32 / 30
     - 53.0%
     - +3.0 ps
     - 0
     - 7 waits
     - 34 waits (1,800 arms)
   * - 36 / 26 (r24)
     - 53.9%
     - +4.8 ps
     - 0
     - 0
     - 55 waits
   * - 56 / 42
     - 58.5%
     - -68.6 ps
     - not run
     - not run
     - 0

The waits over 37 and 63 bins are from the project's bench (the 56-entry row's from scratch copies
of it), and those over 62 bins from scratch copies.

Flow
----

The flow ran without a stop. Global route had no overflow. Detailed routing took passes of
32,794, 4,768, 3,426, 95, 10, 9, 9 and 0 violations. The ECO added 142 cells, swapped 13 to
SLVT, rerouted 141 nets and routed clean in passes of 942, 39, 19 and 0. The finish stage moved
228 cells to SLVT, with none taken back for hold.

==================== ========= ========= ============ ========= ========= ========= =========
figure               place     tree      global route route     ECO       final     sign-off
==================== ========= ========= ============ ========= ========= ========= =========
setup WNS, SS, func  +4.8 ps   +1.2 ps   -0.7 ps      -15.3 ps  -12.4 ps  +8.2 ps   +2.8 ps
hold worst, FF, func           -0.7 ps   -33.4 ps     -39.8 ps  +9.6 ps   +9.6 ps   +9.6 ps
utilization          53.9%     57.9%     57.9%        57.9%     57.9%     57.9%
==================== ========= ========= ============ ========= ========= ========= =========

Placement ends at 53.9% of the core against the floorplan target of 48% +/- 3, which the
floorplan check fails (listed in signoff/pending). The other 13 items of that check passed.

The views give the paths between the clocks at the top (clock pins ideal, data inputs driven):
``clk`` to ``lite_clk`` hold 21.4 ps at SS and 4.9 ps at FF, ``lite_clk`` to ``clk`` hold 88.9 ps
and 36.7 ps, setup at least 209.2 ps. The top may let ``lite_clk`` reach its pin at most 4.9 ps
after ``clk`` and 36.7 ps before it (r23: 9.4 and 32.7 ps).

Sign-off
--------

``make signoff`` ended its sign-off step with::

   SIGNOFF PASS timer_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

in 1,248 s. Setup +2.8 ps at SS in ``func`` (TT +125.7, FF +180.8), ``shift`` +5,341.8 ps; hold
+9.6 ps at FF, +11.9 ps at TT and +12.7 ps at SS; port skew 33.6 ps; clock slew 42.7 ps at TT;
power 44.8 mW (macros 29.0, clock 6.8, leakage 2.2); drop 1.47% (10.3 mV); 0 router violations,
drc 3 of 3, lvs 7 of 7; 81,272 cells synthesised, 90,617 at the end, 57.9% of the core; coverage
98.7% of lines and 97.7% of branches; mutants 28 of 30 and 18 of 20 (survivors 8, 23, 98 and
104). The rtl check passed 7 of 7, with 280 of 49,687 points resting on random cycles
(``drain_offset`` among them). runs/signoff.csv now holds this run's figures.

The project's own checks ran beside the sign-off step on the same layout (scripts/signoff_all.sh
without its sign-off step, before the timing_model row was listed): scan_shift, four_state,
bank_latency, bank_latency_netlist, cell_mix, channel_fill and macro_views passed, floorplan_targets failed on
utilization (listed), and timing_model failed::

   ss     exp_        output setup    65     +5.1  exp_data[1]  BEYOND BAR
   ss     m_axi_      output setup   270     +5.2  m_axi_awaddr[45]  BEYOND BAR
   ss     scan_       output setup     8     +5.0  scan_out[1]  BEYOND BAR
   timing model check failed: 3 figures beyond 5.0 ps

The SS model's clock-to-output arcs are written at an ideal clock edge and read 5.0 to 5.2 ps more
slack than the block, whose clock now arrives at up to 402 ps at SS (r23: 355 ps). It is listed
in signoff/pending and not mended. The own checks of ``make signoff`` itself were still running
when the session ended.

Not run: a release run, and the placeholder-energy power count.
