Clock trees and hold repair
===========================

The first trees were built on the 16-bank placement (r07) with the stage as first written: the
macros' clock pins hung on the nearest leaf after the build, BUFx12 throughout, the clock wire
estimated on M5, and hold repaired with plain buffers. Setup came out at -68.3 ps, but hold
repair added 16,014 buffers and still left -129.1 ps at FF, all of it at the table macros'
write-data pins. Global routing of that database had no overflow (29% use); detailed routing ran
out of session time after its first pass, at 9,920 violations and 32 GB.

Run r08 then studied the tree on the 8-bank placement of r06 (commit 5f65a3c), reading hold
before any repair:

.. list-table::
   :header-rows: 1

   * - macro clock pins
     - macro arrival at SS (ps)
     - hold WNS (ps)
     - hold TNS (ns)
     - hold endpoints
   * - on the tree builder's own macro tree
     - 340 to 399
     - -362.4
     - -576.5
     - 9,042
   * - on the nearest register leaf
     - 354 to 383
     - -337.6
     - -504.9
     - 7,632

The register median was 350 ps, so the macro tree buys nothing here and the leaves stay. Moving
each macro one or more levels up the tree, to clock it ahead of its registers, made it later
(390 to 826 ps), because the upper nets then carried long wires and many pins, and the idea was
dropped. Sorting the failing hold endpoints by kind showed where the buffers go:

::

   SI          1911 worst -61.3  u_table/ha_rsp_payload[55] -> u_crossbar/xb_rd_data[54]/SI
   macro_in    1050 worst -61.8  u_table/...queue_entry[2].stored_data[22] -> u_bank0/u_macro/wd_in[22]
   lite->clk    126 worst -166.2 u_csr_lite/lite_in_reset -> u_csr_regs/lack_toggle/D  (before balance)
   ports        ~250 worst -30.8 m_axi_rdata[89] -> u_dma/u_r_skid/skid_data[92]/D

The chains had been stitched by location before the tree existed, so neighbours in a chain
often sat on different leaves and every such link saw the leaves' skew. A repair with plain
buffers on this database reached 10,600 buffers after 8,000 moves with the worst endpoint stuck
at -62.0 ps, and was stopped.

Two changes followed. After the tree, each chain keeps its flops and its last flop but is
reordered leaf by leaf (flow/scan_order.tcl), so a link crosses leaves only about 230 times a
chain. Hold repair may use the HB delay cells, which the platform's list of small masters bars,
because a fakeram input needs 50 ps at every corner and one HB4 gives several buffers' delay.

Run r10 is the stage with both changes, on the placement of commit 477dea9 (r09):

::

   setup WNS at SS (func): -2.0 ps
   setup TNS at SS (func): -2.8 ps
   hold worst at FF (func): -9.9 ps, TNS -138.4 ps
   violating endpoints: setup 2, hold 33
   clock clk at SS: latency 264.5 to 411.8 ps, skew 147.3 ps
   clock clk at FF: latency 157.8 to 249.7 ps, skew 91.9 ps
   crossing registers at SS: clk 349.7 ps, lite_clk 340.0 ps, after 10 delay buffers
   hold buffers added: 5952
   utilization (cells, taps and macros over the core): 51.4%

.. list-table::
   :header-rows: 1

   * - figure
     - r07, 16 banks
     - r10, 8 banks
   * - setup WNS at SS (ps)
     - -68.3
     - -2.0
   * - hold WNS at FF (ps)
     - -129.1
     - -9.9
   * - hold buffers
     - 16,014
     - 5,952 (all HB4xp67)
   * - cells after the stage
     - 96,926
     - 75,160

The 33 endpoints left are write-data pins of table macros 1 and 2, whose address pins are also
the setup paths left (-2.0 ps from ``u_ingress/ha_req_handle``); they go to the routed-database
ECO. The latency spread of 147 ps at SS is that of every clock pin, clock gates' included. In r08
the registers' middle 80% lay within 39 ps (329 to 367 ps at SS).

The release run r11 on the frozen RTL showed what the nearest leaf costs when the free leaves
are sparse: two table macros shared a leaf 33 to 35 um away and two wheel banks another 30 um
away, so they arrived 45 to 117 ps after the register median (351 ps at SS), and the table
macros' write-data pins kept up to -61.9 ps of hold at FF on 162 endpoints after repair.

Run r12 gives each macro a BUFx16f of its own beside its clock pins, fed from the free-running
clk tree net whose arrival plus the buffer's delay lands nearest the register median, with wire
length and earlier macro buffers on that net counted against it, and two rounds of measuring
and moving. On the placement of r09:

.. list-table::
   :header-rows: 1

   * - figure
     - r10, nearest leaf
     - r12, a buffer a macro
   * - macro arrival at SS (ps)
     - 369.8 to 407.2
     - 352.8 to 367.7
   * - setup WNS / TNS at SS (ps)
     - -2.0 / -2.8
     - -2.0 / -7.3
   * - hold WNS / TNS at FF (ps)
     - -9.9 / -138.4, 33 endpoints
     - -7.6 / -33.1, 7 endpoints
   * - hold buffers
     - 5,952
     - 5,528
   * - clk latency at SS (ps)
     - 264.5 to 411.8
     - 264.5 to 379.0

Every macro still arrives late, by 5 to 20 ps, because the tree's levels lie about 45 ps apart
and the buffer is the only finer step. Three feeds carry more than one macro buffer. r12 was not
routed, and the release run r11 still uses the nearest-leaf hookup.

Run r13 repeats r12 with the HB cells barred again, as the platform bars them against
congestion, to have the other side of the first suspect for the router violations of r11:

.. list-table::
   :header-rows: 1

   * - figure
     - r12, HB4xp67 allowed
     - r13, buffers only
   * - hold cells
     - 5,528
     - 11,763
   * - hold WNS at FF (ps)
     - -7.6, 7 endpoints
     - +13.3, none
   * - setup WNS / TNS at SS (ps)
     - -2.0 / -7.3
     - -23.6 / -487.2, 104 endpoints
   * - cells, utilization
     - 74,745, 51.3%
     - 80,980, 52.1%

Plain buffers close hold with twice the cells and cost setup. Neither database has been routed,
so which of the two the router prefers is still open.
