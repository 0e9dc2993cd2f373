Integration notes
=================

The NIC top carries four copies of the timer slice, one for each quarter of
the connections. Each copy is the flat block ``timer_slice``, with its ports
as given in the interface, section Ports. These notes cover what the top must
provide around a copy and what it receives from us.

Clocks
------

``clk`` is the NIC core clock at 900 MHz. ``lite_clk`` comes from the NIC's
divider of ``clk`` by two, with its rising edges on rising edges of ``clk``,
and reaches the block on its own pin. The two clocks are timed together and
the block has no synchronizer, so the top must deliver both with the
alignment that the block's timing views assume. Paths between them inside the
block are timed at one core period, with both clock pins ideal.

The timing models have port arcs only, so they do not show these paths. On the
final database of run r27, with extracted parasitics and the top's drivers,
the paths from ``clk`` to ``lite_clk`` have 34.7 ps of hold slack at SS and
13.8 ps at FF, and those from ``lite_clk`` to ``clk`` 83.2 ps at SS and 29.1 ps
at FF. Their setup slack is at least 294.8 ps. The top may therefore let
``lite_clk`` reach its pin at most 13 ps after ``clk``, and at most 29 ps before
it. These figures already include the block's clock uncertainty. ``make
views`` writes the slacks of each corner and their worst paths beside the
timing models (``clock_crossing_<corner>.txt``).

The insertion delay from each clock pin to the block's registers and macros
is given below at the slow and fast corners, and the top balances its own trees to those
figures. They come from the final database of run r27, with extracted
parasitics, as the flow's final stage reports them (rising edges).

============  ===================  ===================
Clock         SS (ps)              FF (ps)
============  ===================  ===================
``clk``       243 to 440           149 to 262
``lite_clk``  292 to 337           176 to 204
============  ===================  ===================

Resets
------

``rst_n`` and ``lite_rst_n`` are synchronous and active low. Each must come
from a register on its own clock at the top, within the port budget, and be
held low for at least 2 cycles of that clock. The block registers each reset
at its pin and distributes it from there. The register port enters and leaves
reset one edge after ``lite_rst_n``, and the core two edges after ``rst_n``.
What each reset does alone, and when the ports go quiet and open again, is
given in the interface, section Resets.

The far end of the AXI4 port, in the host DMA fabric, must be reset by the
same ``rst_n`` as the slice, as AXI4 resets both ends of a link together. The
AXI4-Lite manager must be reset with ``lite_rst_n``, because an access that
the reset drops gets no response. After a core reset the transport engine
must take every timer of that slice as lost and arm again once ``arm_ready``
returns, which happens only after the table clear and the enable write.

Ports
-----

The port budgets are the interface's, section Ports, counted from the mean
clock arrival at the block's registers with a minimum delay of 0 ps. The arm
and expiry ports face the transport engine on the west edge, the AXI4 port
faces the host interface on the east edge, and the register port, clocks,
resets and scan are on the north edge.

The arm port can stay closed for about 2,048 cycles once a window while a
full bin is refilled (interface, section Rates), and the engine must tolerate
that. The top ties the AXI4 signals that the port lacks (interface, section
Ports) as its fabric needs.

Pin placement
-------------

.. begin pin table, written by scripts/pin_table.py from flow/pin_order.txt and the final DEF

The top should face the block's west edge with the transport engine (arm and
expiry), its east edge with the host interface (AXI4), and its north edge with
the register bus, the test controller and the clock and reset sources
(AXI4-Lite, clocks, resets and scan). The south edge has no pins. The table
below is generated from the pin order and the DEF of the routed block (run
r27's final DEF), so it is not edited by hand. Positions are pin centres in um
from the block's south-west corner, measured along the edge, on an outline of
217.026 by 167.940 um.

.. list-table::
   :header-rows: 1
   :widths: 10 38 8 14 14 16

   * - Edge
     - Pins
     - Layer
     - First (um)
     - Last (um)
     - Pitch (um)
   * - West
     - ``arm_valid``
     - M4
     - y = 162.348
     -
     -
   * - West
     - ``arm_ready``
     - M4
     - y = 161.148
     -
     -
   * - West
     - ``arm_data[0]`` to ``[6]``
     - M4
     - y = 159.948
     - y = 152.748
     - 1.200
   * - West
     - ``arm_data[7]`` to ``[20]``
     - M4
     - y = 151.596
     - y = 135.996
     - 1.200
   * - West
     - ``arm_data[21]`` to ``[34]``
     - M4
     - y = 134.844
     - y = 119.244
     - 1.200
   * - West
     - ``arm_data[35]`` to ``[47]``
     - M4
     - y = 118.092
     - y = 103.692
     - 1.200
   * - West
     - ``arm_data[48]`` to ``[61]``
     - M4
     - y = 102.540
     - y = 86.940
     - 1.200
   * - West
     - ``arm_data[62]`` to ``[63]``
     - M4
     - y = 85.788
     - y = 84.588
     - 1.200
   * - West
     - ``exp_valid``
     - M4
     - y = 83.388
     -
     -
   * - West
     - ``exp_ready``
     - M4
     - y = 82.188
     -
     -
   * - West
     - ``exp_data[0]`` to ``[9]``
     - M4
     - y = 80.988
     - y = 70.188
     - 1.200
   * - West
     - ``exp_data[10]`` to ``[23]``
     - M4
     - y = 69.036
     - y = 53.436
     - 1.200
   * - West
     - ``exp_data[24]`` to ``[36]``
     - M4
     - y = 52.284
     - y = 37.884
     - 1.200
   * - West
     - ``exp_data[37]`` to ``[50]``
     - M4
     - y = 36.732
     - y = 21.132
     - 1.200
   * - West
     - ``exp_data[51]`` to ``[63]``
     - M4
     - y = 19.980
     - y = 5.580
     - 1.200
   * - North
     - ``s_axil_awvalid``
     - M5
     - x = 5.820
     -
     -
   * - North
     - ``s_axil_awready``
     - M5
     - x = 7.452
     -
     -
   * - North
     - ``s_axil_awaddr[0]`` to ``[8]``
     - M5
     - x = 9.084
     - x = 22.140
     - 1.632
   * - North
     - ``s_axil_awaddr[9]`` to ``[11]``
     - M5
     - x = 23.724
     - x = 26.988
     - 1.632
   * - North
     - ``s_axil_wvalid``
     - M5
     - x = 28.620
     -
     -
   * - North
     - ``s_axil_wready``
     - M5
     - x = 30.252
     -
     -
   * - North
     - ``s_axil_wstrb[0]`` to ``[3]``
     - M5
     - x = 31.884
     - x = 36.780
     - 1.632
   * - North
     - ``s_axil_wdata[0]`` to ``[16]``
     - M5
     - x = 38.412
     - x = 64.524
     - 1.632
   * - North
     - ``s_axil_wdata[17]`` to ``[31]``
     - M5
     - x = 66.108
     - x = 88.956
     - 1.632
   * - North
     - ``s_axil_bvalid``
     - M5
     - x = 90.588
     -
     -
   * - North
     - ``s_axil_bready``
     - M5
     - x = 92.220
     -
     -
   * - North
     - ``s_axil_bresp[0]`` to ``[1]``
     - M5
     - x = 93.852
     - x = 95.484
     - 1.632
   * - North
     - ``clk``
     - M5
     - x = 97.116
     -
     -
   * - North
     - ``rst_n``
     - M5
     - x = 98.748
     -
     -
   * - North
     - ``lite_clk``
     - M5
     - x = 100.380
     -
     -
   * - North
     - ``lite_rst_n``
     - M5
     - x = 102.012
     -
     -
   * - North
     - ``s_axil_arvalid``
     - M5
     - x = 103.644
     -
     -
   * - North
     - ``s_axil_arready``
     - M5
     - x = 105.276
     -
     -
   * - North
     - ``s_axil_araddr[0]`` to ``[11]``
     - M5
     - x = 106.860
     - x = 124.812
     - 1.632
   * - North
     - ``s_axil_rvalid``
     - M5
     - x = 126.444
     -
     -
   * - North
     - ``s_axil_rready``
     - M5
     - x = 128.076
     -
     -
   * - North
     - ``s_axil_rresp[0]`` to ``[1]``
     - M5
     - x = 129.708
     - x = 131.340
     - 1.632
   * - North
     - ``s_axil_rdata[0]`` to ``[9]``
     - M5
     - x = 132.972
     - x = 147.660
     - 1.632
   * - North
     - ``s_axil_rdata[10]`` to ``[31]``
     - M5
     - x = 149.244
     - x = 183.516
     - 1.632
   * - North
     - ``scan_en``
     - M5
     - x = 185.148
     -
     -
   * - North
     - ``scan_in[0]`` to ``[1]``
     - M5
     - x = 186.780
     - x = 188.412
     - 1.632
   * - North
     - ``scan_in[2]`` to ``[7]``
     - M5
     - x = 189.996
     - x = 198.156
     - 1.632
   * - North
     - ``scan_out[0]`` to ``[7]``
     - M5
     - x = 199.788
     - x = 211.212
     - 1.632
   * - East
     - ``m_axi_awvalid``
     - M4
     - y = 162.780
     -
     -
   * - East
     - ``m_axi_awready``
     - M4
     - y = 162.444
     -
     -
   * - East
     - ``m_axi_awid[0]`` to ``[3]``
     - M4
     - y = 162.060
     - y = 161.052
     - 0.336
   * - East
     - ``m_axi_awaddr[0]`` to ``[1]``
     - M4
     - y = 160.716
     - y = 160.332
     - 0.384
   * - East
     - ``m_axi_awaddr[2]`` to ``[6]``
     - M4
     - y = 159.996
     - y = 158.652
     - 0.336
   * - East
     - ``m_axi_awaddr[7]`` to ``[11]``
     - M4
     - y = 158.268
     - y = 156.924
     - 0.336
   * - East
     - ``m_axi_awaddr[12]`` to ``[17]``
     - M4
     - y = 156.540
     - y = 154.860
     - 0.336
   * - East
     - ``m_axi_awaddr[18]`` to ``[22]``
     - M4
     - y = 154.476
     - y = 153.132
     - 0.336
   * - East
     - ``m_axi_awaddr[23]`` to ``[27]``
     - M4
     - y = 152.748
     - y = 151.404
     - 0.336
   * - East
     - ``m_axi_awaddr[28]`` to ``[33]``
     - M4
     - y = 151.020
     - y = 149.340
     - 0.336
   * - East
     - ``m_axi_awaddr[34]`` to ``[38]``
     - M4
     - y = 148.956
     - y = 147.612
     - 0.336
   * - East
     - ``m_axi_awaddr[39]`` to ``[44]``
     - M4
     - y = 147.228
     - y = 145.548
     - 0.336
   * - East
     - ``m_axi_awaddr[45]`` to ``[49]``
     - M4
     - y = 145.164
     - y = 143.820
     - 0.336
   * - East
     - ``m_axi_awaddr[50]`` to ``[55]``
     - M4
     - y = 143.436
     - y = 141.756
     - 0.336
   * - East
     - ``m_axi_awaddr[56]`` to ``[60]``
     - M4
     - y = 141.372
     - y = 140.028
     - 0.336
   * - East
     - ``m_axi_awaddr[61]`` to ``[63]``
     - M4
     - y = 139.644
     - y = 138.972
     - 0.336
   * - East
     - ``m_axi_awlen[0]`` to ``[1]``
     - M4
     - y = 138.636
     - y = 138.300
     - 0.336
   * - East
     - ``m_axi_awlen[2]`` to ``[7]``
     - M4
     - y = 137.916
     - y = 136.236
     - 0.336
   * - East
     - ``m_axi_awsize[0]`` to ``[2]``
     - M4
     - y = 135.852
     - y = 135.180
     - 0.336
   * - East
     - ``m_axi_awburst[0]`` to ``[1]``
     - M4
     - y = 134.844
     - y = 134.508
     - 0.336
   * - East
     - ``m_axi_wvalid``
     - M4
     - y = 134.124
     -
     -
   * - East
     - ``m_axi_wready``
     - M4
     - y = 133.788
     -
     -
   * - East
     - ``m_axi_wlast``
     - M4
     - y = 133.452
     -
     -
   * - East
     - ``m_axi_wstrb[0]`` to ``[2]``
     - M4
     - y = 133.116
     - y = 132.444
     - 0.336
   * - East
     - ``m_axi_wstrb[3]`` to ``[7]``
     - M4
     - y = 132.060
     - y = 130.716
     - 0.336
   * - East
     - ``m_axi_wstrb[8]`` to ``[13]``
     - M4
     - y = 130.332
     - y = 128.652
     - 0.336
   * - East
     - ``m_axi_wstrb[14]`` to ``[15]``
     - M4
     - y = 128.268
     - y = 127.932
     - 0.336
   * - East
     - ``m_axi_wdata[0]`` to ``[2]``
     - M4
     - y = 127.596
     - y = 126.924
     - 0.336
   * - East
     - ``m_axi_wdata[3]`` to ``[7]``
     - M4
     - y = 126.540
     - y = 125.196
     - 0.336
   * - East
     - ``m_axi_wdata[8]`` to ``[13]``
     - M4
     - y = 124.812
     - y = 123.132
     - 0.336
   * - East
     - ``m_axi_wdata[14]`` to ``[18]``
     - M4
     - y = 122.748
     - y = 121.404
     - 0.336
   * - East
     - ``m_axi_wdata[19]`` to ``[24]``
     - M4
     - y = 121.020
     - y = 119.340
     - 0.336
   * - East
     - ``m_axi_wdata[25]`` to ``[29]``
     - M4
     - y = 118.956
     - y = 117.612
     - 0.336
   * - East
     - ``m_axi_wdata[30]`` to ``[35]``
     - M4
     - y = 117.228
     - y = 115.548
     - 0.336
   * - East
     - ``m_axi_wdata[36]`` to ``[40]``
     - M4
     - y = 115.164
     - y = 113.820
     - 0.336
   * - East
     - ``m_axi_wdata[41]`` to ``[45]``
     - M4
     - y = 113.436
     - y = 112.092
     - 0.336
   * - East
     - ``m_axi_wdata[46]`` to ``[51]``
     - M4
     - y = 111.708
     - y = 110.028
     - 0.336
   * - East
     - ``m_axi_wdata[52]`` to ``[56]``
     - M4
     - y = 109.644
     - y = 108.300
     - 0.336
   * - East
     - ``m_axi_wdata[57]`` to ``[62]``
     - M4
     - y = 107.916
     - y = 106.236
     - 0.336
   * - East
     - ``m_axi_wdata[63]`` to ``[67]``
     - M4
     - y = 105.852
     - y = 104.508
     - 0.336
   * - East
     - ``m_axi_wdata[68]`` to ``[72]``
     - M4
     - y = 104.124
     - y = 102.780
     - 0.336
   * - East
     - ``m_axi_wdata[73]`` to ``[78]``
     - M4
     - y = 102.396
     - y = 100.716
     - 0.336
   * - East
     - ``m_axi_wdata[79]`` to ``[83]``
     - M4
     - y = 100.332
     - y = 98.988
     - 0.336
   * - East
     - ``m_axi_wdata[84]`` to ``[89]``
     - M4
     - y = 98.604
     - y = 96.924
     - 0.336
   * - East
     - ``m_axi_wdata[90]`` to ``[94]``
     - M4
     - y = 96.540
     - y = 95.196
     - 0.336
   * - East
     - ``m_axi_wdata[95]`` to ``[100]``
     - M4
     - y = 94.812
     - y = 93.132
     - 0.336
   * - East
     - ``m_axi_wdata[101]`` to ``[105]``
     - M4
     - y = 92.748
     - y = 91.404
     - 0.336
   * - East
     - ``m_axi_wdata[106]`` to ``[110]``
     - M4
     - y = 91.020
     - y = 89.676
     - 0.336
   * - East
     - ``m_axi_wdata[111]`` to ``[116]``
     - M4
     - y = 89.292
     - y = 87.612
     - 0.336
   * - East
     - ``m_axi_wdata[117]`` to ``[121]``
     - M4
     - y = 87.228
     - y = 85.884
     - 0.336
   * - East
     - ``m_axi_wdata[122]`` to ``[127]``
     - M4
     - y = 85.500
     - y = 83.820
     - 0.336
   * - East
     - ``m_axi_bvalid``
     - M4
     - y = 83.436
     -
     -
   * - East
     - ``m_axi_bready``
     - M4
     - y = 83.100
     -
     -
   * - East
     - ``m_axi_bid[0]`` to ``[2]``
     - M4
     - y = 82.764
     - y = 82.092
     - 0.336
   * - East
     - ``m_axi_bid[3]``
     - M4
     - y = 81.708
     -
     -
   * - East
     - ``m_axi_bresp[0]`` to ``[1]``
     - M4
     - y = 81.372
     - y = 81.036
     - 0.336
   * - East
     - ``m_axi_arvalid``
     - M4
     - y = 80.700
     -
     -
   * - East
     - ``m_axi_arready``
     - M4
     - y = 80.364
     -
     -
   * - East
     - ``m_axi_arid[0]`` to ``[1]``
     - M4
     - y = 80.028
     - y = 79.644
     - 0.384
   * - East
     - ``m_axi_arid[2]`` to ``[3]``
     - M4
     - y = 79.308
     - y = 78.972
     - 0.336
   * - East
     - ``m_axi_araddr[0]`` to ``[1]``
     - M4
     - y = 78.636
     - y = 78.300
     - 0.336
   * - East
     - ``m_axi_araddr[2]`` to ``[6]``
     - M4
     - y = 77.916
     - y = 76.572
     - 0.336
   * - East
     - ``m_axi_araddr[7]`` to ``[12]``
     - M4
     - y = 76.188
     - y = 74.508
     - 0.336
   * - East
     - ``m_axi_araddr[13]`` to ``[17]``
     - M4
     - y = 74.124
     - y = 72.780
     - 0.336
   * - East
     - ``m_axi_araddr[18]`` to ``[23]``
     - M4
     - y = 72.396
     - y = 70.716
     - 0.336
   * - East
     - ``m_axi_araddr[24]`` to ``[28]``
     - M4
     - y = 70.332
     - y = 68.988
     - 0.336
   * - East
     - ``m_axi_araddr[29]`` to ``[34]``
     - M4
     - y = 68.604
     - y = 66.924
     - 0.336
   * - East
     - ``m_axi_araddr[35]`` to ``[39]``
     - M4
     - y = 66.540
     - y = 65.196
     - 0.336
   * - East
     - ``m_axi_araddr[40]`` to ``[44]``
     - M4
     - y = 64.812
     - y = 63.468
     - 0.336
   * - East
     - ``m_axi_araddr[45]`` to ``[50]``
     - M4
     - y = 63.084
     - y = 61.404
     - 0.336
   * - East
     - ``m_axi_araddr[51]`` to ``[55]``
     - M4
     - y = 61.020
     - y = 59.676
     - 0.336
   * - East
     - ``m_axi_araddr[56]`` to ``[61]``
     - M4
     - y = 59.292
     - y = 57.612
     - 0.336
   * - East
     - ``m_axi_araddr[62]`` to ``[63]``
     - M4
     - y = 57.228
     - y = 56.892
     - 0.336
   * - East
     - ``m_axi_arlen[0]`` to ``[2]``
     - M4
     - y = 56.556
     - y = 55.884
     - 0.336
   * - East
     - ``m_axi_arlen[3]`` to ``[7]``
     - M4
     - y = 55.500
     - y = 54.156
     - 0.336
   * - East
     - ``m_axi_arsize[0]`` to ``[1]``
     - M4
     - y = 53.820
     - y = 53.436
     - 0.384
   * - East
     - ``m_axi_arsize[2]``
     - M4
     - y = 53.100
     -
     -
   * - East
     - ``m_axi_arburst[0]`` to ``[1]``
     - M4
     - y = 52.764
     - y = 52.428
     - 0.336
   * - East
     - ``m_axi_rvalid``
     - M4
     - y = 52.092
     -
     -
   * - East
     - ``m_axi_rready``
     - M4
     - y = 51.708
     -
     -
   * - East
     - ``m_axi_rlast``
     - M4
     - y = 51.372
     -
     -
   * - East
     - ``m_axi_rid[0]`` to ``[2]``
     - M4
     - y = 51.036
     - y = 50.364
     - 0.336
   * - East
     - ``m_axi_rid[3]``
     - M4
     - y = 49.980
     -
     -
   * - East
     - ``m_axi_rresp[0]`` to ``[1]``
     - M4
     - y = 49.644
     - y = 49.308
     - 0.336
   * - East
     - ``m_axi_rdata[0]`` to ``[2]``
     - M4
     - y = 48.972
     - y = 48.300
     - 0.336
   * - East
     - ``m_axi_rdata[3]`` to ``[7]``
     - M4
     - y = 47.916
     - y = 46.572
     - 0.336
   * - East
     - ``m_axi_rdata[8]`` to ``[13]``
     - M4
     - y = 46.188
     - y = 44.508
     - 0.336
   * - East
     - ``m_axi_rdata[14]`` to ``[18]``
     - M4
     - y = 44.124
     - y = 42.780
     - 0.336
   * - East
     - ``m_axi_rdata[19]`` to ``[24]``
     - M4
     - y = 42.396
     - y = 40.716
     - 0.336
   * - East
     - ``m_axi_rdata[25]`` to ``[29]``
     - M4
     - y = 40.332
     - y = 38.988
     - 0.336
   * - East
     - ``m_axi_rdata[30]`` to ``[34]``
     - M4
     - y = 38.604
     - y = 37.260
     - 0.336
   * - East
     - ``m_axi_rdata[35]`` to ``[40]``
     - M4
     - y = 36.876
     - y = 35.196
     - 0.336
   * - East
     - ``m_axi_rdata[41]`` to ``[45]``
     - M4
     - y = 34.812
     - y = 33.468
     - 0.336
   * - East
     - ``m_axi_rdata[46]`` to ``[51]``
     - M4
     - y = 33.084
     - y = 31.404
     - 0.336
   * - East
     - ``m_axi_rdata[52]`` to ``[56]``
     - M4
     - y = 31.020
     - y = 29.676
     - 0.336
   * - East
     - ``m_axi_rdata[57]`` to ``[61]``
     - M4
     - y = 29.292
     - y = 27.948
     - 0.336
   * - East
     - ``m_axi_rdata[62]`` to ``[67]``
     - M4
     - y = 27.564
     - y = 25.884
     - 0.336
   * - East
     - ``m_axi_rdata[68]`` to ``[72]``
     - M4
     - y = 25.500
     - y = 24.156
     - 0.336
   * - East
     - ``m_axi_rdata[73]`` to ``[78]``
     - M4
     - y = 23.772
     - y = 22.092
     - 0.336
   * - East
     - ``m_axi_rdata[79]`` to ``[83]``
     - M4
     - y = 21.708
     - y = 20.364
     - 0.336
   * - East
     - ``m_axi_rdata[84]`` to ``[89]``
     - M4
     - y = 19.980
     - y = 18.300
     - 0.336
   * - East
     - ``m_axi_rdata[90]`` to ``[94]``
     - M4
     - y = 17.916
     - y = 16.572
     - 0.336
   * - East
     - ``m_axi_rdata[95]`` to ``[99]``
     - M4
     - y = 16.188
     - y = 14.844
     - 0.336
   * - East
     - ``m_axi_rdata[100]`` to ``[105]``
     - M4
     - y = 14.460
     - y = 12.780
     - 0.336
   * - East
     - ``m_axi_rdata[106]`` to ``[110]``
     - M4
     - y = 12.396
     - y = 11.052
     - 0.336
   * - East
     - ``m_axi_rdata[111]`` to ``[116]``
     - M4
     - y = 10.668
     - y = 8.988
     - 0.336
   * - East
     - ``m_axi_rdata[117]`` to ``[121]``
     - M4
     - y = 8.604
     - y = 7.260
     - 0.336
   * - East
     - ``m_axi_rdata[122]`` to ``[127]``
     - M4
     - y = 6.876
     - y = 5.196
     - 0.336

.. end pin table

Operating limits
----------------

The transport engine sees the slice's limits at the arm and expiry ports,
and the interface states them in section Rates. These are the ones that the
top's traffic should be planned around.

==========================================  ==========================================================
Limit                                       What the engine sees
==========================================  ==========================================================
one operation a cycle                       handles spread over the four table macros; one handle or
                                            one word takes one every 4 cycles
two records due in one microsecond          the third leaves at once with status slot full, up to
                                            511 us early, and must be armed again
far re-arms beyond the ring (FARX)          each appends a record, so a handle re-armed often with a
                                            timeout beyond about 16.6 ms fills the farthest bin
bin full                                    2,048 records at BIN_SHIFT 14 (8,192 at 16); a far arm
                                            into a full bin leaves at once as bin full, timer gone
refill of a full bin                        commands wait about 2,048 cycles once a window, and the
                                            host round trip must stay within the table below
==========================================  ==========================================================

Host memory
-----------

Each slice needs its own region of 64 * 2^BIN_SHIFT bytes (1 MiB at the reset
value of BIN_SHIFT) at a 64-byte aligned base, which software writes to
HOST_BASE with BIN_SHIFT before it sets enable. A read issued after a write's
response must return the data written.

A full bin holds 2^BIN_SHIFT / 8 records, and with 16 batches of eight records
in flight its refill needs records / 128 host round trips. The refill of a
window starts when the counter enters the window before it, after one more
round trip for the bin's last write response, and its records also take one
cycle each in the pipeline. It must end within that 256 us window, so the
refill of a full bin takes about (round trips + 1) times the round trip plus
the pipeline time.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 14 20 22

   * - BIN_SHIFT
     - Records
     - Round trips
     - Pipeline
     - Longest round trip
     - Required round trip
   * - 14
     - 2,048
     - 16
     - 2.3 us
     - 14.9 us
     - 7 us
   * - 16
     - 8,192
     - 64
     - 9.1 us
     - 3.8 us
     - 1.8 us

A round trip is counted at the block's pins, from an AR accepted to the last R
beat of that burst, and from the last W beat to its B, with all four slices
loading the fabric. The required figure ends a full bin's refill within half
the window. Between the two figures a full bin's timers due early in the
window can come out late, and past the longest they will. None is lost, and
late records leave with the late status.

Wheel bank latency
------------------

A wheel bank read takes four cycles from the crossbar's request register to the
data registered at the scanner, for every bank. The bound is eight. The figures
below come from the final netlist of run r27 (``make signoff``), simulated in
Icarus with the kit's cell models and the bank macros' models
(``scripts/bank_latency.py --netlist``, a step of ``make signoff``). The RTL
gives the same four cycles (``make bank-latency``).

====  ================
Bank  Latency (cycles)
====  ================
0     4
1     4
2     4
3     4
4     4
5     4
6     4
7     4
====  ================

Layout
------

The outline is fixed at RTL freeze. Its planned size and the position of the
process and voltage monitor's keep-out are given in the plan, section
Floorplan. The keep-out is centred at 40% of the block's width and 35% of its
height from its south-west corner and spans x 79.31 to 94.31 um and y 51.28
to 66.28 um. The block keeps cells, signal routing and power below M8 out of
the keep-out for the top's monitor, and its own M8 and M9 power mesh crosses
it. The abstract leaves the keep-out open on M1 to M7 (section Abstract).

The flow generates the block's pin order as placed, which gives every pin
its edge, layer and position, and writes it beside the LEF. The top takes its
own pin positions for each copy from that file. The block's signals stay on M7
and below, and its power mesh is on M8 and M9 with the supply pins on M9. The
top joins the block's supply from M9 and routes no signal over the block
outside the keep-out.

Power and IR drop
-----------------

The block's power at the workload's activity comes from the sign-off runs,
and the macros' share is derived in the plan, section Power and IR drop. The
static drop limit is shared between the levels because their drops add. The
block takes the plan's limit per rail for itself, measured from its own M9
supply pins. The top must deliver the supply to those pins with its own drop
counted separately, and the two together must stay within the chip's
budget.

The macros are counted as the specification counts them, 2.0 mW for each
two-port and 1.5 mW for each single-port macro. The sign-off command adds
these figures to whatever each macro's Liberty gives. The platform's fake
SRAM views carry a placeholder clock energy of 1.345 pJ on each edge of each
clock pin, about 2.4 mW a clock pin at 900 MHz, which would count the
macros' current about three times. The sign-off
configuration therefore names power views of the two macros, which
``make macro-views`` writes into the build folder from the platform's
Liberty without its internal energy tables. Their timing arcs, pins and
capacitances are the platform's, and the generator fails if any of them
differs. The platform's leakage of 128.9 uW a macro stays in the views, so
the 17 macros count 33.2 mW.

The chip's bump map is not fixed, so the block's drop is computed as if it
sat under fine-pitch bumps on a 50 um array, with the first VDD bump 25 um
into the core and the VSS bumps offset by half a pitch in both directions.
Each 25 um pad feeds the M9 straps of its net along the chord that it covers.
A coarser array, such as a 130 um flip-chip pitch, would leave one bump of
each net over the block, and the block's drop would have to be computed
again.

Both rows below come from the run r15 database, sign-off command 1.6d, power
and ir only, with the same workload and bumps. The first is the block's
figure. The second counts the platform's placeholder energy on top of the
specification's figures and is kept for comparison with earlier records.
On the release database (run r22) the second count gave 102.5 mW, with a
drop of 1.61% (11.3 mV) on VDD and 3.60% (25.2 mV) on VSS. On run r27's
final database, with 17 macros, it gave 119.3 mW (101.1 mW macros), with a
drop of 1.61% (11.2 mV) on VDD and 3.74% (26.2 mV) on VSS, worst at bank
macro 2 of the south row. The VSS figure is over the 3% limit, which the
block meets with the specification's count of the macros (1.53%).

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 10 10 18 18

   * - Macros counted as
     - Total
     - Macros
     - Clock
     - Leakage
     - VDD drop
     - VSS drop
   * - specification
     - 44.1 mW
     - 29.0 mW
     - 6.3 mW
     - 2.2 mW
     - 1.09% (7.6 mV)
     - 1.37% (9.6 mV)
   * - specification plus placeholder energy
     - 102.3 mW
     - 87.1 mW
     - 6.3 mW
     - 2.2 mW
     - 1.61% (11.3 mV)
     - 3.60% (25.2 mV)

With the specification's figures both rails are worst at a buffer of the
macros' clock tree, in run r27 ``macro_clock_5`` at (72.1, 146.1) um on VDD
and ``macro_clock_2`` at (101.3, 33.5) um on VSS. With the placeholder energy
(run r15)
both are worst at bank macro 1 of the south bank row, near (78.5, 18.7) um,
because the bank rows then draw most of the current.

The whole sign-off run on run r27's final database (``make signoff``), with
the specification's figures, gave 51.4 mW (33.2 mW macros, 8.1 mW clock,
2.4 mW leakage) and a worst drop of 1.26% (8.8 mV) on VDD and 1.53% (10.7 mV)
on VSS.

Scan
----

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, with
chains 0 to 6 on ``clk`` and chain 7 on ``lite_clk``. The top connects them to
its test controller. In shift mode ``scan_en`` is 1 and both clocks come from
the tester at 10 ns. ``scan_out`` carries chain data in functional mode too,
so the top must not read it as a constant.

Hand-off views
--------------

The views describe the routed block to the top: an abstract for placement and
routing, a timing model at each corner, constraints for the top's own timing,
and netlists. They are written from the final database by ``make views``,
which runs one session for each corner with only that corner's libraries
loaded. With several corners in one session the fast view would get the slow
corner's clock-to-output delays, which hides hold misses at the top.
``make views-commit`` copies the abstract and the Liberty files into
``views/`` to be committed, and sign-off compares the committed files with
those it rebuilds. The committed views come from run r27's final database,
and sign-off's rebuilt check passed on them in that run.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``views/timer_slice.lef``
     - abstract (``CLASS BLOCK``, 217.026 by 167.940 um) with the signal pins
       as placed, the supply pins and the obstructions
   * - ``views/timer_slice_<corner>.lib``
     - late timing model at SS, TT or FF, read with ``-max``
   * - ``views/timer_slice_<corner>_early.lib``
     - early timing model at the same corner, read with ``-min``
   * - ``timer_slice_top_<corner>.sdc``
     - functional constraints for the top at that corner, in ps and fF
   * - ``timer_slice_<corner>.spef``
     - extracted parasitics of the block
   * - ``timer_slice.v``
     - netlist without fillers and taps, for simulation and timing
   * - ``timer_slice_pg.v``
     - netlist with every cell and the supply connections, for LVS at the top

The constraints, parasitics and netlists are written to ``build/flow/views``
and are not committed. The GDS is ``build/flow/final.gds``.

Abstract
~~~~~~~~

The abstract obstructs the whole outline on M1 to M8, so the top routes
nothing across the block and reaches it only at the edge pins. It has two
kinds of opening, the signal pins' cut-outs and the keep-out.
The signal pins are 0.3 um long and lie on M4 at the west and east edges and
on M5 at the north edge. On its own layer each pin is cut out of the
obstruction together with a margin of 0.072 um. This is the spacing that the
platform's technology LEF requires next to a shape wider than 0.024 um on M4
and M5, and the router applies it to the obstruction. Every pin touches the
outline, so the cut-out opens to the outside and the top's wire runs onto the
pin along its track from beyond the edge. For example, ``arm_valid`` covers
x 0 to 0.300 um and y 162.336 to 162.360 um on M4, and the M4 obstruction
leaves x 0 to 0.372 um and y 162.264 to 162.432 um open. The layers above and
below a pin stay obstructed, so the top reaches each pin on the pin's own
layer and not through a via.

The cut-outs were tried in a small top with the block placed as a macro and
three nets routed by OpenROAD's global and detailed routers to ``arm_valid``
(M4, west), ``m_axi_awaddr[0]`` (M4, east) and ``s_axil_rdata[0]`` (M5,
north). With the 0.072 um margin all three were routed without violations.
With a margin of the minimum spacing (0.024 um), and also with 0.048 um, the
detailed router found no access point on ``arm_valid`` and stopped. The same
three nets also routed without violations with the pins under a full-outline
obstruction, so OpenROAD accepts either form. The cut-outs are there for
routers that treat a pin under an obstruction of its own layer as closed.

The keep-out is open on M1 to M7, exactly over the plan's square, so the top
can place its monitor there. The view writer takes the opening from the
block's own M1 to M7 obstructions in the final database, whose edges lie on
the 1 nm grid (x 79.310 to 94.310 um, y 51.279 to 66.279 um). Note that the
opening is enclosed. M1 to M7 stay obstructed around it and M8 over it, so
the top's router cannot reach it from beyond the block's edge through the
abstract.

M8 is obstructed over the whole outline, the keep-out included, because the
block's mesh crosses it, and carries no pin. On M9 the abstract has only the
supply pins, ``VDD`` and ``VSS``, as 20 straps each, 1.6 um wide and running
north to south. The top joins its mesh to them on M9. M9 metal of the block
outside these pins would be obstructed, and the current grid has none. Signals
inside the block use M2 to M7.

``scripts/check_abstract.py`` holds the abstract to the final DEF and takes
each layer's largest spacing from the technology LEF. It checks the outline,
that every signal pin lies on the outline where the DEF places it, that no
obstruction on a signal pin's layer comes within that spacing of the pin,
that the obstructions leave the keep-out open on M1 to M7 and cover it on M8,
that they cover the rest of the outline on M1 to M8 except for the pin
cut-outs, that the supply pins are on M9 and not under an M9 obstruction, and
that no signal is routed on M9. The check places the keep-out from the die in
the DEF, at 40% of its width and 35% of its height, and allows its edges
1.5 nm from those figures. The tests hold an abstract with planted faults
that it must reject, among them a pin under an obstruction, a cut-out without
the spacing, the keep-out closed on M4, open on M8, and opened on M5 where run
r20 had it, centred on the core (``make abstract-check-fails``).

Timing models
~~~~~~~~~~~~~

Each corner has a late and an early Liberty file for the same cell,
``timer_slice``. The clock-to-output arcs are nominal, without derates, so
the top derates them like any other cell. The late file holds the latest
path to each output and the early file the earliest one, and the top must
read them with ``read_liberty -max`` and ``-min`` to time setup and hold.
Both files carry the block's leakage at that corner.

The setup and hold values at each input are scalars. Each is the block's own
slack at sign-off conditions, with the derates, the extracted parasitics and
a ``BUFx4_ASAP7_75t_L`` driving every input, moved to the model's pin. They
are counted against the arrival that sta finds at the pin when the same
driver feeds the model's lumped pin capacitance under the top constraints
below. The driver's delay into the lumped capacitance differs from its delay
into the extracted net by a few ps (13.0 against 17.3 ps for
``arm_data[56]`` at SS, rising, early). Sign-off drives the clock pins
through the same cell, so the values also include that driver's effect on
the block's clock tree (4.7 ps of hold at ``arm_data[56]`` at SS). Note that
the values hold for that driver. A weaker driver at the top slows the edge inside the block,
which the scalar values do not follow, so the top should drive the data
inputs at least as strongly.

Top constraints
~~~~~~~~~~~~~~~

The top constraints give the clocks, the uncertainties (35 ps setup, 10 ps
hold), the driver on the data inputs, a 10 fF load on each output, the
derates (0.95 early, 1.05 late) and the port delays, all as plain numbers.
The port budgets count from the arrival at the reference register, the
register nearest the mean clock arrival, at that corner. For example, the
arm and expiry ports at SS have an input delay of 450 + 315.7 ps (late) and
276.3 ps (early), from run r27's views. The clock pins have no driver, because the top's trees
drive them and are balanced to the model's insertion delay.

Model check
~~~~~~~~~~~

``make timing-model-check`` places the model in a top with one instance and
the top constraints, and compares the slack at every port, by edge, for
setup and hold, with the slack of the routed block under its functional
constraints. This runs at SS, TT and FF. A difference beyond 5 ps in either
direction fails the check. ``make timing-model-check-fails`` runs it on a
copy of the SS model whose setup at ``arm_valid`` is 20 ps later, which must
fail. The clock-to-output arcs are made like the input values. The tool
writes them at an ideal clock edge, and each table is then moved by the same
amount at every load, so that the top reads at 10 fF the block's own slack at
sign-off conditions, with the driver on the clock pins, the extracted
parasitics and the reference register that sign-off picks. The committed
models are those of run r27, and on r27's final database the check gave the
worst differences below (model minus block, in ps, negative where the model is
pessimistic), each within 0.05 ps of the block at every port
(``timing-model-check`` run beside that run's sign-off).

======  =============  =============  ==============  ==============
Corner  Input setup    Input hold     Output setup    Output hold
======  =============  =============  ==============  ==============
SS      0.0            0.0            0.0             0.0
TT      0.0            0.0            0.0             0.0
FF      0.0            0.0            0.0             0.0
======  =============  =============  ==============  ==============

The macros' own timing comes from the platform's typical-only views derated
by 10%, so every arc of the block's Liberty that passes through a macro is an
estimate.
