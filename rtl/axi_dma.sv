// AXI4 manager for the far tier
//
// Batch drains become 4-beat write bursts with IDs 0 to 3, each collected in its own beat buffer
// before it is sent, and every write response goes back to the stager as dr_done. Prefetch reads
// go out as 4-beat read bursts with the refill slot as ID, and their beats are passed on as they
// come. Each channel passes a 2-entry skid buffer at the port, so every output but the fixed
// burst fields is a register and no path runs from one port to another. A response other than
// OKAY is counted once per burst.
module axi_dma (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          dr_valid,
  output logic          dr_ready,
  input  logic [63:0]   dr_addr,
  input  logic [5:0]    dr_bin,
  input  logic          dr_beat_valid,
  input  logic [127:0]  dr_beat_data,
  output logic          dr_done_valid,
  output logic [5:0]    dr_done_bin,

  input  logic          rd_req_valid,
  output logic          rd_req_ready,
  input  logic [63:0]   rd_req_addr,
  input  logic [3:0]    rd_req_id,
  output logic          rd_beat_valid,
  output logic [3:0]    rd_beat_id,
  output logic [127:0]  rd_beat_data,
  output logic          rd_beat_last,
  output logic          rd_beat_err,
  input  logic          rd_beat_ready,

  output logic [3:0]    m_axi_awid,
  output logic [63:0]   m_axi_awaddr,
  output logic [7:0]    m_axi_awlen,
  output logic [2:0]    m_axi_awsize,
  output logic [1:0]    m_axi_awburst,
  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  output logic [127:0]  m_axi_wdata,
  output logic [15:0]   m_axi_wstrb,
  output logic          m_axi_wlast,
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  input  logic [3:0]    m_axi_bid,
  input  logic [1:0]    m_axi_bresp,
  input  logic          m_axi_bvalid,
  output logic          m_axi_bready,
  output logic [3:0]    m_axi_arid,
  output logic [63:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  input  logic [3:0]    m_axi_rid,
  input  logic [127:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,

  output logic          cnt_dma_error,
  output logic          dma_error_pulse
);

  localparam int WRITE_SLOTS = 4;
  localparam int BEATS = 4;
  localparam int READ_IDS = 16;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] BURST_INCR = 2'b01;

  function automatic logic [1:0] free_entry(input logic [WRITE_SLOTS-1:0] bits);
    logic [1:0] index;
    index = '0;
    for (int i = WRITE_SLOTS - 1; i >= 0; i--) begin
      if (!bits[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  // Fixed burst shape: 4 beats of 16 bytes, incrementing, all strobes
  assign m_axi_awlen = 8'd3;
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = BURST_INCR;
  assign m_axi_wstrb = '1;
  assign m_axi_arlen = 8'd3;
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = BURST_INCR;

  // Write slots
  logic [WRITE_SLOTS-1:0] slot_busy;
  logic [WRITE_SLOTS-1:0] slot_sent;
  logic [5:0] slot_bin [WRITE_SLOTS];
  logic [1:0] free_slot;
  logic write_accept;
  logic aw_in_ready;
  logic filling;
  logic [1:0] fill_slot;
  logic [1:0] fill_beat;

  // A burst is taken only into a free slot, with the previous burst's beats all in, because the
  // stager sends the four beats without a handshake.
  assign free_slot = free_entry(slot_busy);
  assign dr_ready = !(&slot_busy) && !filling && aw_in_ready;
  assign write_accept = dr_valid && dr_ready;

  skid_buffer #(
    .WIDTH (68)
  ) u_aw_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (write_accept),
    .in_ready  (aw_in_ready),
    .in_data   ({2'b00, free_slot, dr_addr}),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  ({m_axi_awid, m_axi_awaddr})
  );

  // Burst buffers, one clock gate per beat
  logic [127:0] beat_buffer [WRITE_SLOTS * BEATS];

  for (genvar s = 0; s < WRITE_SLOTS; s++) begin : g_slot
    for (genvar k = 0; k < BEATS; k++) begin : g_beat
      logic beat_enable;
      logic beat_clk;
      logic [127:0] data;

      assign beat_enable = dr_beat_valid && fill_slot == 2'(s) && fill_beat == 2'(k);

      clock_gate u_gate (
        .clk       (clk),
        .enable    (beat_enable),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        data <= dr_beat_data;
      end

      assign beat_buffer[s * BEATS + k] = data;
    end
  end

  // Send order, the order in which bursts were taken
  logic [1:0] order_slot [WRITE_SLOTS];
  logic [1:0] order_write_pointer;
  logic [1:0] order_read_pointer;
  logic [2:0] order_count;
  logic [1:0] head_slot;
  logic [1:0] send_beat;
  logic head_has_beat;
  logic w_in_valid;
  logic w_in_ready;
  logic w_push;
  logic last_push;

  assign head_slot = order_slot[order_read_pointer];
  assign head_has_beat = order_count != 3'd0
                         && (!filling || fill_slot != head_slot || send_beat < fill_beat);
  assign w_in_valid = head_has_beat;
  assign w_push = w_in_valid && w_in_ready;
  assign last_push = w_push && send_beat == 2'd3;

  skid_buffer #(
    .WIDTH (129)
  ) u_w_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (w_in_valid),
    .in_ready  (w_in_ready),
    .in_data   ({send_beat == 2'd3, beat_buffer[{head_slot, send_beat}]}),
    .out_valid (m_axi_wvalid),
    .out_ready (m_axi_wready),
    .out_data  ({m_axi_wlast, m_axi_wdata})
  );

  // Write responses
  logic b_valid;
  logic [3:0] b_id;
  logic [1:0] b_resp;
  logic [1:0] b_slot;
  logic write_error;

  skid_buffer #(
    .WIDTH (6)
  ) u_b_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (m_axi_bvalid),
    .in_ready  (m_axi_bready),
    .in_data   ({m_axi_bid, m_axi_bresp}),
    .out_valid (b_valid),
    .out_ready (1'b1),
    .out_data  ({b_id, b_resp})
  );

  assign b_slot = b_id[1:0];
  assign write_error = b_valid && b_resp != RESP_OKAY;

  // Write control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_sent <= '0;
      filling <= 1'b0;
      fill_slot <= '0;
      fill_beat <= '0;
      order_write_pointer <= '0;
      order_read_pointer <= '0;
      order_count <= '0;
      send_beat <= '0;
      dr_done_valid <= 1'b0;
      dr_done_bin <= '0;
      for (int s = 0; s < WRITE_SLOTS; s++) begin
        slot_bin[s] <= '0;
        order_slot[s] <= '0;
      end
    end else begin
      if (write_accept) begin
        slot_busy[free_slot] <= 1'b1;
        slot_sent[free_slot] <= 1'b0;
        slot_bin[free_slot] <= dr_bin;
        order_slot[order_write_pointer] <= free_slot;
        order_write_pointer <= order_write_pointer + 2'd1;
        filling <= 1'b1;
        fill_slot <= free_slot;
        fill_beat <= '0;
      end else if (dr_beat_valid) begin
        fill_beat <= fill_beat + 2'd1;
        if (fill_beat == 2'd3) begin
          filling <= 1'b0;
        end
      end
      if (w_push) begin
        send_beat <= send_beat + 2'd1;
      end
      if (last_push) begin
        slot_sent[head_slot] <= 1'b1;
        order_read_pointer <= order_read_pointer + 2'd1;
      end
      order_count <= order_count + 3'(write_accept) - 3'(last_push);
      dr_done_valid <= b_valid;
      if (b_valid) begin
        slot_busy[b_slot] <= 1'b0;
        dr_done_bin <= slot_bin[b_slot];
      end
    end
  end

  // Reads
  skid_buffer #(
    .WIDTH (68)
  ) u_ar_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rd_req_valid),
    .in_ready  (rd_req_ready),
    .in_data   ({rd_req_id, rd_req_addr}),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_data  ({m_axi_arid, m_axi_araddr})
  );

  logic [1:0] r_resp;

  skid_buffer #(
    .WIDTH (135)
  ) u_r_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (m_axi_rvalid),
    .in_ready  (m_axi_rready),
    .in_data   ({m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast}),
    .out_valid (rd_beat_valid),
    .out_ready (rd_beat_ready),
    .out_data  ({rd_beat_id, rd_beat_data, r_resp, rd_beat_last})
  );

  assign rd_beat_err = r_resp != RESP_OKAY;

  logic [READ_IDS-1:0] read_error_seen;
  logic r_take;
  logic read_error;

  assign r_take = rd_beat_valid && rd_beat_ready;
  assign read_error = r_take && rd_beat_last && (read_error_seen[rd_beat_id] || rd_beat_err);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error_seen <= '0;
    end else begin
      if (r_take) begin
        if (rd_beat_last) begin
          read_error_seen[rd_beat_id] <= 1'b0;
        end else if (rd_beat_err) begin
          read_error_seen[rd_beat_id] <= 1'b1;
        end
      end
    end
  end

  // Error counting
  // A write and a read burst can fail in the same cycle, and the counter takes one a cycle, so the
  // second is held over.
  logic [2:0] errors_due;
  logic [1:0] errors_owed;

  assign errors_due = 3'(errors_owed) + 3'(write_error) + 3'(read_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_owed <= '0;
      cnt_dma_error <= 1'b0;
      dma_error_pulse <= 1'b0;
    end else begin
      cnt_dma_error <= errors_due != 3'd0;
      errors_owed <= (errors_due != 3'd0) ? 2'(errors_due - 3'd1) : 2'd0;
      dma_error_pulse <= write_error || read_error;
    end
  end

  // Checks
  // The burst addresses are kept only for the read-after-write check.
  logic [63:6] slot_address [WRITE_SLOTS];
  logic [WRITE_SLOTS-1:0] address_in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < WRITE_SLOTS; s++) begin
        slot_address[s] <= '0;
      end
    end else begin
      if (write_accept) begin
        slot_address[free_slot] <= dr_addr[63:6];
      end
    end
  end

  for (genvar s = 0; s < WRITE_SLOTS; s++) begin : g_check
    assign address_in_flight[s] = slot_busy[s] && slot_address[s] == rd_req_addr[63:6];
  end

  always @(posedge clk) begin
    if (rst_n) begin
      a_read_after_write_response: assert (!(rd_req_valid && rd_req_ready)
                                           || !(|address_in_flight));
      a_response_known: assert (!b_valid
                                || (b_id[3:2] == 2'b00 && slot_busy[b_slot] && slot_sent[b_slot]));
      a_beat_expected: assert (!dr_beat_valid || (filling && !write_accept));
      a_errors_bounded: assert (errors_due <= 3'd3);
    end
  end

endmodule
