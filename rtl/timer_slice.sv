// Timer slice top: units and their wiring
module timer_slice
  import timer_pkg::*;
#(
  parameter int WHEEL_BANKS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_clk,
  input  logic         lite_rst_n,

  input  logic         arm_valid,
  output logic         arm_ready,
  input  logic [63:0]  arm_data,

  output logic         exp_valid,
  input  logic         exp_ready,
  output logic [63:0]  exp_data,

  output logic [3:0]   m_axi_awid,
  output logic [63:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [63:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // arm_ingress fixes these widths itself, so they are repeated here and a change must follow it
  localparam int INFLIGHT = 8;
  localparam int TABLE_INFLIGHT = 3;
  localparam int PAYLOAD_W = 1 + REC_W + BIN_W + WINDOW_W;

  // Chains are stitched in the flow
  assign scan_out = '0;

  // Configuration
  logic                           cfg_enable;
  logic [15:0]                    cfg_tick_div;
  logic [4:0]                     cfg_bin_shift;
  logic [63:6]                    cfg_host_base;

  // Time base and windows
  logic [TIME_W-1:0]              now;
  logic                           tick_pulse;
  logic [TIME_W-1:0]              cursor_time;
  logic [WINDOW_W-1:0]            pf_w;
  logic                           pf_behind;
  logic                           table_clear_done;

  // Refill stream
  logic                           rf_valid;
  logic                           rf_ready;
  logic [REC_W-1:0]               rf_record;
  logic [BIN_W-1:0]               rf_bin;
  logic [WINDOW_W-1:0]            rf_window;
  logic                           refill_inflight;
  logic                           h3_far_stale;

  // Handle table port A
  logic                           ha_req_valid;
  logic                           ha_req_ready;
  logic [HANDLE_W-1:0]            ha_req_handle;
  logic [PAYLOAD_W-1:0]           ha_req_payload;
  logic                           ha_rsp_valid;
  logic                           ha_rsp_ready;
  logic [HANDLE_W-1:0]            ha_rsp_handle;
  logic [PAYLOAD_W-1:0]           ha_rsp_payload;
  logic [63:0]                    ha_rsp_word;
  logic                           ha_wb_valid;
  logic                           ha_wb_write;
  logic [HANDLE_W-1:0]            ha_wb_handle;
  logic [63:0]                    ha_wb_word;
  logic [TABLE_INFLIGHT-1:0]      ht_infl_valid;
  logic [TABLE_INFLIGHT*HANDLE_W-1:0] ht_infl_handle;
  logic                           h3_hold;
  logic                           ht_pass_busy;
  logic                           ht_clear_valid;
  logic [HANDLE_W-1:0]            ht_clear_handle;

  // Handle table port S
  logic                           hs_req_valid;
  logic                           hs_req_ready;
  logic [HANDLE_W-1:0]            hs_req_handle;
  logic [SLOT_W-1:0]              hs_req_slot;
  logic [1:0]                     hs_req_way;
  logic [2:0]                     hs_req_tag;
  logic                           hs_rsp_valid;
  logic                           hs_rsp_match;
  logic [2:0]                     hs_rsp_tag;

  // Occupancy
  logic [SLOT_W-1:0]              oc_alloc_slot;
  logic [1:0]                     oc_alloc_way;
  logic                           oc_alloc_full;
  logic                           oc_alloc_set;
  logic                           oc_clr_a_valid;
  logic [SLOT_W-1:0]              oc_clr_a_slot;
  logic [1:0]                     oc_clr_a_way;
  logic                           oc_clr_s_valid;
  logic [SLOT_W-1:0]              oc_clr_s_slot;
  logic [1:0]                     oc_clr_s_way;
  logic [SLOT_W-1:0]              oc_scan_slot;
  logic [3:0]                     oc_scan_mask;

  // Crossbar
  logic                           xb_wr_valid;
  logic [SLOT_W-1:0]              xb_wr_slot;
  logic [1:0]                     xb_wr_way;
  logic [REC_W-1:0]               xb_wr_record;
  logic                           sc_rd_valid;
  logic [SLOT_W-1:0]              sc_rd_slot;
  logic [1:0]                     sc_rd_way;
  logic                           xb_rd_valid;
  logic [REC_W-1:0]               xb_rd_data;

  // Stager appends
  logic [BIN_W-1:0]               st_query_bin;
  logic                           st_busy;
  logic                           st_full;
  logic                           st_append_valid;
  logic [BIN_W-1:0]               st_append_bin;
  logic [REC_W-1:0]               st_append_record;

  // Output queue and port ordering
  logic                           eq_push_valid;
  logic [REC_W-1:0]               eq_push_record;
  logic                           eq_room;
  logic                           acc_valid;
  logic [HANDLE_W-1:0]            acc_handle;
  logic [INFLIGHT-1:0]            infl_valid;
  logic [INFLIGHT*HANDLE_W-1:0]   infl_handle;

  // Stager prefetch port
  logic [BIN_W-1:0]               pf_open_bin;
  logic                           pf_open_req;
  logic [2:0]                     pf_open_fill;
  logic [10:0]                    pf_open_batches;
  logic                           pf_open_ack;
  logic                           pf_st_rd_valid;
  logic [2:0]                     pf_st_rd_pos;
  logic                           pf_st_rd_data_valid;
  logic [REC_W-1:0]               pf_st_rd_data;
  logic                           st_fifo_empty;
  logic                           st_bin_draining;
  logic                           pf_busy;

  // Drain to DMA
  logic                           dr_valid;
  logic                           dr_ready;
  logic [63:0]                    dr_addr;
  logic [BIN_W-1:0]               dr_bin;
  logic                           dr_beat_valid;
  logic [127:0]                   dr_beat_data;
  logic                           dr_done_valid;
  logic [BIN_W-1:0]               dr_done_bin;

  // DMA reads
  logic                           rd_req_valid;
  logic                           rd_req_ready;
  logic [63:0]                    rd_req_addr;
  logic [3:0]                     rd_req_id;
  logic                           rd_beat_valid;
  logic [3:0]                     rd_beat_id;
  logic [127:0]                   rd_beat_data;
  logic                           rd_beat_last;
  logic                           rd_beat_err;
  logic                           rd_beat_ready;

  // Counts
  logic                           cnt_arm;
  logic                           cnt_cancel;
  logic                           cnt_bad_cmd;
  logic                           cnt_late;
  logic                           cnt_slot_full;
  logic                           cnt_bin_full;
  logic                           cnt_refill;
  logic [1:0]                     cnt_expired;
  logic [1:0]                     cnt_dropped;
  logic                           cnt_dma_error;
  logic                           dma_error_pulse;

  // Register handshake
  logic                           lreq_toggle;
  logic                           lreq_write;
  logic [11:2]                    lreq_addr;
  logic [31:0]                    lreq_wdata;
  logic [3:0]                     lreq_wstrb;
  logic                           lite_in_reset;
  logic                           lack_toggle;
  logic [31:0]                    lack_rdata;
  logic                           lack_slverr;

  // Reset registers
  // Each reset is registered at its pin, so its distribution to every flop of the domain has a
  // whole cycle rather than what is left of the port budget. The register port's logic is in reset
  // one edge after lite_rst_n. rst_n is registered twice, so the core is in reset two edges after
  // its pin. csr_lite sets its readies at a lite_clk edge from rst_n at the pin, and the next
  // lite_clk edge comes two clk edges later, so a ready is low at every lite_clk edge at which the
  // core is in reset. arm_ready is cleared from the first register, one edge ahead of the core, so
  // it is low at every clk edge in reset too.
  logic                           core_reset_first_n;
  logic                           core_reset_n;
  logic                           lite_reset_n;

  always_ff @(posedge clk) begin
    core_reset_first_n <= rst_n;
    core_reset_n <= core_reset_first_n;
  end

  always_ff @(posedge lite_clk) begin
    lite_reset_n <= lite_rst_n;
  end

  arm_ingress u_ingress (
    .clk(clk),
    .rst_n(core_reset_n),
    .reset_ahead_n(core_reset_first_n),
    .scan_en(scan_en),
    .arm_valid(arm_valid),
    .arm_ready(arm_ready),
    .arm_data(arm_data),
    .cfg_enable(cfg_enable),
    .table_clear_done(table_clear_done),
    .now(now),
    .cursor_time(cursor_time),
    .pf_w(pf_w),
    .rf_valid(rf_valid),
    .rf_ready(rf_ready),
    .rf_record(rf_record),
    .rf_bin(rf_bin),
    .rf_window(rf_window),
    .refill_inflight(refill_inflight),
    .h3_far_stale(h3_far_stale),
    .ha_req_valid(ha_req_valid),
    .ha_req_ready(ha_req_ready),
    .ha_req_handle(ha_req_handle),
    .ha_req_payload(ha_req_payload),
    .ha_rsp_valid(ha_rsp_valid),
    .ha_rsp_ready(ha_rsp_ready),
    .ha_rsp_handle(ha_rsp_handle),
    .ha_rsp_payload(ha_rsp_payload),
    .ha_rsp_word(ha_rsp_word),
    .ha_wb_valid(ha_wb_valid),
    .ha_wb_write(ha_wb_write),
    .ha_wb_handle(ha_wb_handle),
    .ha_wb_word(ha_wb_word),
    .ht_infl_valid(ht_infl_valid),
    .ht_infl_handle(ht_infl_handle),
    .h3_hold(h3_hold),
    .ht_pass_busy(ht_pass_busy),
    .ht_clear_valid(ht_clear_valid),
    .ht_clear_handle(ht_clear_handle),
    .oc_alloc_slot(oc_alloc_slot),
    .oc_alloc_way(oc_alloc_way),
    .oc_alloc_full(oc_alloc_full),
    .oc_alloc_set(oc_alloc_set),
    .oc_clr_a_valid(oc_clr_a_valid),
    .oc_clr_a_slot(oc_clr_a_slot),
    .oc_clr_a_way(oc_clr_a_way),
    .xb_wr_valid(xb_wr_valid),
    .xb_wr_slot(xb_wr_slot),
    .xb_wr_way(xb_wr_way),
    .xb_wr_record(xb_wr_record),
    .st_query_bin(st_query_bin),
    .st_busy(st_busy),
    .st_full(st_full),
    .st_append_valid(st_append_valid),
    .st_append_bin(st_append_bin),
    .st_append_record(st_append_record),
    .eq_push_valid(eq_push_valid),
    .eq_push_record(eq_push_record),
    .eq_room(eq_room),
    .acc_valid(acc_valid),
    .acc_handle(acc_handle),
    .infl_valid(infl_valid),
    .infl_handle(infl_handle),
    .cnt_arm(cnt_arm),
    .cnt_cancel(cnt_cancel),
    .cnt_bad_cmd(cnt_bad_cmd),
    .cnt_late(cnt_late),
    .cnt_slot_full(cnt_slot_full),
    .cnt_bin_full(cnt_bin_full),
    .cnt_refill(cnt_refill)
  );

  handle_table #(
    .PAYLOAD_W(PAYLOAD_W)
  ) u_table (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .ha_req_valid(ha_req_valid),
    .ha_req_ready(ha_req_ready),
    .ha_req_handle(ha_req_handle),
    .ha_req_payload(ha_req_payload),
    .ha_rsp_valid(ha_rsp_valid),
    .ha_rsp_ready(ha_rsp_ready),
    .ha_rsp_handle(ha_rsp_handle),
    .ha_rsp_payload(ha_rsp_payload),
    .ha_rsp_word(ha_rsp_word),
    .ha_wb_valid(ha_wb_valid),
    .ha_wb_write(ha_wb_write),
    .ha_wb_handle(ha_wb_handle),
    .ha_wb_word(ha_wb_word),
    .ht_infl_valid(ht_infl_valid),
    .ht_infl_handle(ht_infl_handle),
    .h3_hold(h3_hold),
    .ht_pass_busy(ht_pass_busy),
    .ht_clear_valid(ht_clear_valid),
    .ht_clear_handle(ht_clear_handle),
    .hs_req_valid(hs_req_valid),
    .hs_req_ready(hs_req_ready),
    .hs_req_handle(hs_req_handle),
    .hs_req_slot(hs_req_slot),
    .hs_req_way(hs_req_way),
    .hs_req_tag(hs_req_tag),
    .hs_rsp_valid(hs_rsp_valid),
    .hs_rsp_match(hs_rsp_match),
    .hs_rsp_tag(hs_rsp_tag),
    .table_clear_done(table_clear_done)
  );

  occupancy_array #(
    .WHEEL_BANKS(WHEEL_BANKS)
  ) u_occupancy (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .oc_alloc_slot(oc_alloc_slot),
    .oc_alloc_way(oc_alloc_way),
    .oc_alloc_full(oc_alloc_full),
    .oc_alloc_set(oc_alloc_set),
    .oc_clr_a_valid(oc_clr_a_valid),
    .oc_clr_a_slot(oc_clr_a_slot),
    .oc_clr_a_way(oc_clr_a_way),
    .oc_clr_s_valid(oc_clr_s_valid),
    .oc_clr_s_slot(oc_clr_s_slot),
    .oc_clr_s_way(oc_clr_s_way),
    .oc_scan_slot(oc_scan_slot),
    .oc_scan_mask(oc_scan_mask)
  );

  wheel_crossbar #(
    .WHEEL_BANKS(WHEEL_BANKS)
  ) u_crossbar (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .xb_wr_valid(xb_wr_valid),
    .xb_wr_slot(xb_wr_slot),
    .xb_wr_way(xb_wr_way),
    .xb_wr_record(xb_wr_record),
    .sc_rd_valid(sc_rd_valid),
    .sc_rd_slot(sc_rd_slot),
    .sc_rd_way(sc_rd_way),
    .xb_rd_valid(xb_rd_valid),
    .xb_rd_data(xb_rd_data)
  );

  expiry_scanner u_scanner (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cfg_enable(cfg_enable),
    .cfg_tick_div(cfg_tick_div),
    .now(now),
    .tick_pulse(tick_pulse),
    .cursor_time(cursor_time),
    .sc_rd_valid(sc_rd_valid),
    .sc_rd_slot(sc_rd_slot),
    .sc_rd_way(sc_rd_way),
    .xb_rd_valid(xb_rd_valid),
    .xb_rd_data(xb_rd_data),
    .oc_scan_slot(oc_scan_slot),
    .oc_scan_mask(oc_scan_mask),
    .oc_clr_s_valid(oc_clr_s_valid),
    .oc_clr_s_slot(oc_clr_s_slot),
    .oc_clr_s_way(oc_clr_s_way),
    .hs_req_valid(hs_req_valid),
    .hs_req_ready(hs_req_ready),
    .hs_req_handle(hs_req_handle),
    .hs_req_slot(hs_req_slot),
    .hs_req_way(hs_req_way),
    .hs_req_tag(hs_req_tag),
    .hs_rsp_valid(hs_rsp_valid),
    .hs_rsp_match(hs_rsp_match),
    .hs_rsp_tag(hs_rsp_tag),
    .eq_push_valid(eq_push_valid),
    .eq_push_record(eq_push_record),
    .eq_room(eq_room),
    .acc_valid(acc_valid),
    .acc_handle(acc_handle),
    .infl_valid(infl_valid),
    .infl_handle(infl_handle),
    .exp_valid(exp_valid),
    .exp_ready(exp_ready),
    .exp_data(exp_data),
    .cnt_expired(cnt_expired),
    .cnt_dropped(cnt_dropped)
  );

  far_stager u_stager (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cfg_bin_shift(cfg_bin_shift),
    .cfg_host_base(cfg_host_base),
    .st_query_bin(st_query_bin),
    .st_busy(st_busy),
    .st_full(st_full),
    .st_append_valid(st_append_valid),
    .st_append_bin(st_append_bin),
    .st_append_record(st_append_record),
    .pf_open_bin(pf_open_bin),
    .pf_open_req(pf_open_req),
    .pf_open_fill(pf_open_fill),
    .pf_open_batches(pf_open_batches),
    .pf_open_ack(pf_open_ack),
    .pf_st_rd_valid(pf_st_rd_valid),
    .pf_st_rd_pos(pf_st_rd_pos),
    .pf_st_rd_data_valid(pf_st_rd_data_valid),
    .pf_st_rd_data(pf_st_rd_data),
    .pf_busy(pf_busy),
    .st_fifo_empty(st_fifo_empty),
    .st_bin_draining(st_bin_draining),
    .dr_valid(dr_valid),
    .dr_ready(dr_ready),
    .dr_addr(dr_addr),
    .dr_bin(dr_bin),
    .dr_beat_valid(dr_beat_valid),
    .dr_beat_data(dr_beat_data),
    .dr_done_valid(dr_done_valid),
    .dr_done_bin(dr_done_bin)
  );

  prefetch_engine u_prefetch (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cfg_bin_shift(cfg_bin_shift),
    .cfg_host_base(cfg_host_base),
    .now(now),
    .tick_pulse(tick_pulse),
    .h3_far_stale(h3_far_stale),
    .refill_inflight(refill_inflight),
    .pf_open_bin(pf_open_bin),
    .pf_open_req(pf_open_req),
    .pf_open_fill(pf_open_fill),
    .pf_open_batches(pf_open_batches),
    .pf_open_ack(pf_open_ack),
    .pf_st_rd_valid(pf_st_rd_valid),
    .pf_st_rd_pos(pf_st_rd_pos),
    .pf_st_rd_data_valid(pf_st_rd_data_valid),
    .pf_st_rd_data(pf_st_rd_data),
    .st_fifo_empty(st_fifo_empty),
    .st_bin_draining(st_bin_draining),
    .pf_busy(pf_busy),
    .rd_req_valid(rd_req_valid),
    .rd_req_ready(rd_req_ready),
    .rd_req_addr(rd_req_addr),
    .rd_req_id(rd_req_id),
    .rd_beat_valid(rd_beat_valid),
    .rd_beat_id(rd_beat_id),
    .rd_beat_data(rd_beat_data),
    .rd_beat_last(rd_beat_last),
    .rd_beat_err(rd_beat_err),
    .rd_beat_ready(rd_beat_ready),
    .rf_valid(rf_valid),
    .rf_ready(rf_ready),
    .rf_record(rf_record),
    .rf_bin(rf_bin),
    .rf_window(rf_window),
    .pf_w(pf_w),
    .pf_behind(pf_behind)
  );

  axi_dma u_dma (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .dr_valid(dr_valid),
    .dr_ready(dr_ready),
    .dr_addr(dr_addr),
    .dr_bin(dr_bin),
    .dr_beat_valid(dr_beat_valid),
    .dr_beat_data(dr_beat_data),
    .dr_done_valid(dr_done_valid),
    .dr_done_bin(dr_done_bin),
    .rd_req_valid(rd_req_valid),
    .rd_req_ready(rd_req_ready),
    .rd_req_addr(rd_req_addr),
    .rd_req_id(rd_req_id),
    .rd_beat_valid(rd_beat_valid),
    .rd_beat_id(rd_beat_id),
    .rd_beat_data(rd_beat_data),
    .rd_beat_last(rd_beat_last),
    .rd_beat_err(rd_beat_err),
    .rd_beat_ready(rd_beat_ready),
    .cnt_dma_error(cnt_dma_error),
    .dma_error_pulse(dma_error_pulse)
  );

  csr_lite u_csr_lite (
    .lite_clk(lite_clk),
    .lite_rst_n(lite_reset_n),
    .scan_en(scan_en),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .lreq_toggle(lreq_toggle),
    .lreq_write(lreq_write),
    .lreq_addr(lreq_addr),
    .lreq_wdata(lreq_wdata),
    .lreq_wstrb(lreq_wstrb),
    .lite_in_reset(lite_in_reset),
    .lack_toggle(lack_toggle),
    .lack_rdata(lack_rdata),
    .lack_slverr(lack_slverr),
    .core_reset_n(core_reset_n),
    .core_reset_pin_n(rst_n)
  );

  csr_regs u_csr_regs (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .lreq_toggle(lreq_toggle),
    .lreq_write(lreq_write),
    .lreq_addr(lreq_addr),
    .lreq_wdata(lreq_wdata),
    .lreq_wstrb(lreq_wstrb),
    .lite_in_reset(lite_in_reset),
    .lack_toggle(lack_toggle),
    .lack_rdata(lack_rdata),
    .lack_slverr(lack_slverr),
    .cfg_enable(cfg_enable),
    .cfg_tick_div(cfg_tick_div),
    .cfg_bin_shift(cfg_bin_shift),
    .cfg_host_base(cfg_host_base),
    .table_clear_done(table_clear_done),
    .now(now),
    .pf_behind(pf_behind),
    .cnt_arm(cnt_arm),
    .cnt_cancel(cnt_cancel),
    .cnt_bad_cmd(cnt_bad_cmd),
    .cnt_expired(cnt_expired),
    .cnt_dropped(cnt_dropped),
    .cnt_late(cnt_late),
    .cnt_slot_full(cnt_slot_full),
    .cnt_bin_full(cnt_bin_full),
    .cnt_refill(cnt_refill),
    .dma_error_pulse(dma_error_pulse),
    .cnt_dma_error(cnt_dma_error)
  );

  // Review row T1: a compare-and-clear that passes an op held in H3 reads the word that op holds
  for (genvar held = 0; held < 2; held++) begin : h3_copy
    a_pass_current_h3: assert property (@(posedge clk) disable iff (!core_reset_n)
      u_table.s2_valid && u_ingress.entry_valid[held]
      && table_index(u_ingress.entry[held].handle) == table_index(u_table.s2_handle)
      && table_bank(u_ingress.entry[held].handle) == table_bank(u_table.s2_handle)
      |-> u_table.s2_word == u_ingress.entry_progress[held].word);
  end

endmodule
