Runs
====

One row per run of the layout flow. Timing is setup at SS (0.63 V, 100 C) in ``func``
with 5% OCV and 35 ps of uncertainty, ideal clocks before the tree. Hold is given once
there is a tree, overflow once there is a global route and DRC once there is a detailed
route. Each run that decided something has a record beside this file.

signoff.csv is generated. The sign-off command writes it in ``make signoff`` when it is absent or
when ``RECORD=1`` is given, and later whole runs are compared with it. It holds the figures of
run r27.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2, cells and macros)
     - record
   * - r01 trial synthesis, 16 banks
     - 4b9cfde
     - synthesis
     -
     -
     -
     -
     -
     - 77,497
     - 19,100
     - r01_trial_synthesis.rst
   * - r02 bank count, 8 and 16 banks, with and without ABC
     - 4b9cfde
     - synthesis
     -
     -
     -
     -
     -
     - 66,801 to 77,057
     - 15,400 to 19,000
     - r01_trial_synthesis.rst
   * - r03 first placement, 16 banks
     - 4b9cfde
     - detailed placement
     - -195.2
     - -360.5
     -
     -
     -
     - 77,440
     - 59.6% of the core
     - r03_first_placement.rst
   * - r04 placement, 8 banks
     - snapshot after 4b9cfde
     - detailed placement
     - -113.2
     - -33.6
     -
     - 0 (trial global route)
     -
     - 66,806
     - 48.2% of the core
     - r04_placement8.rst
   * - r05 placement, 8 banks, pipelined ingress
     - snapshot before 5f65a3c
     - detailed placement
     - -17.6
     - -0.8
     -
     -
     -
     - 66,457
     - 48.2% of the core
     - r04_placement8.rst
   * - r06 placement, 8 banks, committed RTL
     - 5f65a3c
     - detailed placement
     - -44.4
     - -16.6
     -
     -
     -
     - 66,533
     - 48.1% of the core
     - r04_placement8.rst
   * - r07 clock tree and global route, 16 banks
     - 4b9cfde
     - detailed route, stopped after its first pass
     - -68.3 (tree), -92.6 (global route)
     - -24.5, -55.1
     - -129.1 at FF, 16,014 hold buffers
     - 0
     - 9,920 in the first pass
     - 96,928
     - 64.7% of the core
     - r07_clock_tree.rst
   * - r08 clock tree studies, 8 banks, before repair
     - 5f65a3c
     - clock tree
     - -123.5 (lite_clk unbalanced)
     - -49.4
     - -337.6 at FF, 7,632 endpoints
     -
     -
     -
     -
     - r07_clock_tree.rst
   * - r09 placement, 8 banks
     - 477dea9
     - detailed placement
     - -59.4
     - -35.2
     -
     -
     -
     - 66,289
     - 48.2% of the core
     -
   * - r10 clock tree with chains by leaf and HB hold cells
     - 477dea9
     - detailed route, stopped in its first pass to leave the memory to r11
     - -2.0 (tree), -52.9 (global route)
     - -0.003, -4.5
     - -9.9 at FF, 5,952 hold buffers
     - 0
     - 4,801 at half of the first pass
     - 75,160
     - 51.4% of the core
     - r07_clock_tree.rst
   * - r11 release run on the frozen RTL
     - RTL 02bdff9, flow 2f718be
     - detailed route, in its third pass at landing
     - +3.4 (tree), -476.2 (global route)
     - 0.0, -352.1
     - -61.9 at FF after the tree, 6,567 hold buffers
     - 0
     - 30,606 after the first pass, 5,067 after the second
     - 79,141
     - 52.7% of the core
     - r11_release.rst
   * - r12 clock tree with a buffer a macro
     - 477dea9
     - clock tree and repair
     - -2.0
     - -0.007
     - -7.6 at FF, 5,528 hold buffers
     -
     -
     - 74,745
     - 51.3% of the core
     - r07_clock_tree.rst
   * - r13 clock tree as r12 with the HB cells barred
     - 477dea9
     - clock tree and repair
     - -23.6
     - -0.49
     - +13.3 at FF, 11,763 hold buffers
     -
     -
     - 80,980
     - 52.1% of the core
     - r07_clock_tree.rst
   * - x1 global route of r11's tree with M2 and M3 planned at 0.6 and 0.4
     - 7e06078
     - global route; router stopped in its first pass
     - -849.6 (before repair)
     - -644.3
     -
     - 0
     -
     - 79,003 nets
     -
     - r14_release.rst
   * - r14 release run with the pair gaps blocked
     - RTL 02bdff9, flow 43fc0e0
     - ECO detailed route; stopped by the machine's shutdown
     - +3.2 (place), +0.9 (tree), -30.3 (global route), -14.2 (routed)
     - 0.0, 0.0, -0.32, -0.15
     - +10.3 at FF after the tree, -18.4 at global route, -15.1 routed
     - 0
     - 0 after eight passes (26,880 after the first)
     - 78,609 cells
     - 52.5% of the core
     - r14_release.rst
   * - r15 release run, ``make signoff`` from an empty build folder
     - RTL 02bdff9, flow 9d29e76
     - whole sign-off run (SIGNOFF FAIL on stale pending rows; open: electrical, clocks, ir, goals)
     - +3.2 (place), +0.9 (tree), -30.3 (global route), -14.2 (routed), -1.5 (ECO), +1.5 (sign-off)
     - 0.0, 0.0, -0.32, -0.15, -0.0015, 0.0
     - +5.1 at FF in sign-off, 35 hold buffers in the ECO
     - 0
     - 0 router violations; DRC deck clean on 75 of 374 windows
     - 78,645 cells
     - 52.5% of the core
     - r15_release.rst
   * - x2 placement of the seven-entry table write queue
     - RTL e13e858, flow 9d29e76
     - detailed placement
     - -11.2
     - -0.06
     -
     -
     -
     - 74,092
     - 50.9% of the core
     - x2_table_queue.rst
   * - x3 placement of the forced compare-and-clear
     - RTL fa966e5, flow 9d29e76
     - detailed placement; its tree stage was stopped to leave memory to r15
     - -52.3
     - -12.7
     -
     -
     -
     - 73,208
     - 50.8% of the core
     - x2_table_queue.rst
   * - r16 tree of the new table with 30 um leaves
     - RTL fa966e5, flow 87fc049
     - clock tree and repair; stopped
     - -52.3 (place), -110.9 (tree)
     - -12.7, -68.6
     - +9.7 at FF, 5,705 hold buffers
     -
     -
     - 81,841
     - 54.0% of the core
     - r16_table_tree.rst
   * - r17 tree of the new table with the stock clustering
     - RTL fa966e5, flow 852e962
     - global route; stopped at the start of detailed routing
     - -52.3 (place), -123.1 (tree), -137.9 (global route)
     - -12.7, -93.3, -109.0
     - +8.9 at FF after the tree, -58.2 at global route
     - 0
     -
     - 82,236
     - 54.1% of the core
     - r16_table_tree.rst
   * - x4 placement of the T7 fix alone on the five-entry queue
     - RTL 56001e0, flow f0191d5
     - detailed placement
     - +2.2
     - 0.0
     -
     -
     -
     - 69,696
     - 49.3% of the core
     - x2_table_queue.rst
   * - x5 handle table queue room without reservations
     - RTL dda6c05, flow bacba03
     - global route; not routed in detail
     - +4.2 (place), +3.5 (tree), -13.7 (global route)
     - 0.0, 0.0, -0.07
     - +3.6 at FF at global route
     - 0
     -
     - 77,130
     - 52.2% of the core
     - x5_table_ops.rst
   * - x6 registered resets, scan-enable tree, clock leaves (x6b: tree with dummy loads moved)
     - RTL d4a8b52, flow 5cee50b; x6b flow 1d05781
     - global route; stopped at the start of detailed routing
     - +7.2 (place), -2.4 (tree), -21.4 (global route)
     - 0.0, -0.005, -0.47
     - -26.8 at FF at global route
     - 0
     -
     - 78,664
     - 52.3% of the core
     - x6_closure_fixes.rst
   * - r18 closure run, ``make signoff`` from an empty build folder, ECO and finish again after flow fixes
     - RTL 9120d04; ECO 9e1c558, finish b1598d6, partial sign-off 4f0e93b
     - final database; sign-off stopped on an earlier final database
     - -0.1 (place), -14.6 (tree), -17.0 (global route), -24.5 (route), -6.5 (ECO), -6.5 (final)
     - -0.03 at the final stage
     - +9.8 at FF
     - 0
     - 0 router violations; sign-off DRC not run
     - 77,763
     - 52.0% of the core
     - r18_closure.rst
   * - r18, finish again with threshold swaps by odb, and sign-off
     - finish 6f8fd2b, sign-off at 991c568; finish 6a31631 for lvs, routing and drc
     - sign-off: 25 passed; failed rtl, routing, drc, lvs (rtl fixed in 29477c0; the other three pass after 6a31631)
     - +6.6 (final, flow and sign-off)
     - 0.0
     - +5.0 at FF (sign-off)
     - 0
     - 0 router violations; sign-off DRC passed after 6a31631
     - 77,763
     - 52.0% of the core
     - r18_closure.rst
   * - r19 ``make views`` from an empty build folder with the own_match RTL fix and the new finish stage
     - 29477c0
     - final database, with 1,090 router violations from the ECO; views not committed, sign-off not run
     - +13.4 (place), +2.8 (tree), -16.9 (global route), -27.6 (route), +4.6 (ECO), +10.5 (final)
     - 0.0 at the final stage
     - +6.6 at FF
     - 0
     - 0 after detailed routing, 1,090 after the ECO
     - 78,482
     - 52.2% of the core
     - r19_release.rst
   * - r20 from an empty build folder: to routing at 2d453a9, ECO, finish and views at 7685084 (clock nets routed past without their spacing rule), ``make signoff`` at eb2fb97
     - 2d453a9, 7685084, eb2fb97
     - sign-off: SIGNOFF PASS, 29 passed; own checks 10 of 10
     - +13.4 (place), +2.8 (tree), -16.9 (global route), -27.6 (route), +4.0 (ECO), +11.8 (final), +8.6 (sign-off)
     - 0.0 at the final stage
     - +6.9 at FF (sign-off)
     - 0
     - 0 router violations after routing and after the ECO; sign-off drc 3 of 3
     - 78,482
     - 52.2% of the core
     - r20_release.rst
   * - r21 release attempt, ``make signoff THREADS=8`` from an empty build folder
     - 0f0b82e
     - ECO stopped with 263 router violations after a DRT-1231 stop; sign-off and release not run
     - tree database differs from r20's; ECO added 68 cells, resized 12
     -
     -
     - 0
     - 263 after the ECO
     -
     -
     - r21_release.rst
   * - r22 release 1.0, ``make signoff THREADS=8 RECORD=1`` from an empty build folder, then ``--release``
     - 1b29a4b
     - sign-off: SIGNOFF PASS, 29 passed; own checks 10 of 10; release run SIGNOFF PASS, 30 passed
     - as r20: +13.4 (place), +4.0 (ECO), +11.8 (final), +8.6 (sign-off)
     - 0.0 at the final stage
     - +6.9 at FF (sign-off)
     - 0
     - 0 router violations after routing and after the ECO; sign-off drc 3 of 3
     - 78,482
     - 52.2% of the core
     - r22_release.rst
   * - r23 new layout (register port, drain hold, keep-out on the die): ``make views`` from an empty build folder at 0bfd3e0, route stage again at 142d659, views again at bdd6a26, ``make signoff THREADS=8 RECORD=1`` at 829782e
     - 0bfd3e0, 142d659, bdd6a26, 829782e
     - sign-off: SIGNOFF FAIL, 28 passed, rtl failed (listed); own checks 9 passed, bench_strict open (listed)
     - -0.5 (place), +2.3 (tree), -17.1 (global route), -35.4 (route), -9.0 (ECO), +6.7 (final), +6.7 (sign-off)
     - 0.0 at the final stage
     - +7.8 at FF (sign-off)
     - 0
     - 0 router violations after routing and after the ECO; sign-off drc 3 of 3
     - 77,594
     - 51.9% of the core
     - r23_layout.rst
   * - x24a stager FIFOs 24 / 22, ``make views THREADS=8``, stopped in routing
     - 966a8fc
     - global route
     - +12.9 (place)
     - 0.0 (place)
     -
     -
     -
     - 74,235 placed
     - 51.4% placed
     - r24_layout.rst
   * - x24b stager FIFOs 32 / 30, stopped in routing
     - bfceddd
     - global route
     - +3.0 (place), +1.6 (tree)
     - 0.0
     - -12.7 at FF (tree, before repair)
     -
     -
     - 77,566 placed
     - 53.0% placed
     - r24_layout.rst
   * - x24c stager FIFOs 56 / 42, stopped in the tree's repair
     - e9c3be0
     - clock tree
     - -68.6 (place), -88.8 (tree repair)
     - -0.99 (place)
     -
     -
     -
     - 89,233 placed
     - 58.5% placed
     - r24_layout.rst
   * - r24 new layout (core reset registered twice, stager FIFOs 36 / 26, drain state kept as coded): ``make views THREADS=12`` from an empty build folder at df5f76e, ``make signoff THREADS=12 RECORD=1`` at e4769f4
     - df5f76e, e4769f4
     - sign-off: SIGNOFF PASS, 29 passed; own checks 7 passed, floorplan_targets and timing_model failed (listed)
     - +4.8 (place), +1.2 (tree), -0.7 (global route), -15.3 (route), -12.4 (ECO), +8.2 (final), +2.8 (sign-off)
     - 0.0 at the final stage
     - +9.6 at FF (sign-off)
     - 0
     - 0 router violations after routing and after the ECO; sign-off drc 3 of 3
     - 90,617
     - 57.9% of the core
     - r24_layout.rst
   * - x25a stager FIFOs in two-port macros (128 / 118), arm_ready cleared ahead of the core reset, ``make views THREADS=12`` from an empty build folder, stopped in detailed routing
     - 04a2ac0
     - detailed routing
     - +2.8 (place), -47.3 (tree), -145.5 (global route)
     - -0.01 (place), -1.18 (tree), -30.07 (global route)
     - +9.3 at FF (tree), -13.0 at FF (global route)
     - 0
     -
     - 72,096 placed
     - 51.0% placed
     - r25_layout.rst
   * - r25 stager FIFOs in two-port macros, arm_ready ahead of the core reset, occupancy fence, clock-gate delay: ``make views THREADS=12`` from an empty build folder, stopped in the ECO
     - 7b39aa9 to c2f1e6a
     - ECO (router stuck at 531 and 537 violations)
     - -2.2 (place), +1.9 (tree), -42.6 (global route), -62.9 (route)
     - -0.01 (place), 0.0 (tree), -0.67 (global route), -6.43 (route)
     - +8.5 at FF (tree), -8.1 at FF (global route), -3.5 at FF (route)
     - 0
     - 0 after routing; ECO not routed
     - 80,365 after routing
     - 50.9% placed, 54.1% after routing
     - r25_layout.rst
   * - r26 occupancy fence for the global placer only, global-route repair 15 ps past the target, ECO routed in a session of its own: ``make signoff THREADS=12 RECORD=1`` from an empty build folder
     - dbf36b2 to a24a2f4
     - sign-off
     - +4.2 (place), +2.5 (tree), +9.4 (global route), -16.7 (route), -23.1 (ECO), +8.1 (final), +8.1 (sign-off)
     - 0.0 (place), 0.0 (tree), 0.0 (global route), -0.18 (route), -0.30 (ECO), 0.0 (final)
     - +13.7 at FF (tree), -16.1 at FF (global route), -15.2 at FF (route), +4.5 at FF (final)
     - 0
     - 0 after routing and after the ECO's route
     - 71,578 placed, 80,401 final
     - 50.9% placed, 54.1% final
     - r26_layout.rst
   * - r27 finish stage with hold swaps to a slower threshold, on r26's ECO database: ``make views``, ``make views-commit`` and ``make signoff THREADS=12 RECORD=1`` in r26's build folder
     - 22f76b1 to 70c83dd
     - sign-off
     - +8.1 (final), +8.1 (sign-off)
     - 0.0 (final)
     - +11.0 at FF (final), +11.0 at FF, +10.0 at SS (sign-off)
     - 0
     - r26's routing, unchanged
     - 80,401 final (50 RVT)
     - 54.1% final
     - r27_layout.rst
   * - r28 rebuild of the signed-off layout: ``make views THREADS=12`` in a fresh clone with an empty build folder
     - 22af63c, 1973252 from the finish stage on
     - views
     - +4.2 (place), +2.5 (tree), +9.4 (global route), -16.7 (route), -23.1 (ECO), +8.1 (final)
     - 0.0 (place), 0.0 (tree), 0.0 (global route), -0.18 (route), -0.30 (ECO), 0.0 (final)
     - +13.7 at FF (tree), +11.0 at FF (final)
     - 0
     - 0 after routing and after the ECO's route
     - 71,578 placed, 80,401 final
     - 50.9% placed, 54.1% final
     - r28_rebuild.rst (every DEF, netlist, view and the GDS equal to r26's and r27's)
