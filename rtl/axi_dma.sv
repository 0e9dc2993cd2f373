// AXI4 manager for the far tier
//
// Batch drains become 4-beat write bursts with IDs 0 to 3. Their beats pass through one of two
// beat buffers on the way to W, and a buffer is free again once its last beat has left, while
// the burst's ID stays taken until the write response, which goes back to the stager as dr_done.
// Prefetch reads go out as 4-beat read bursts with the refill slot as ID, and their beats are
// passed on as they come. Each channel passes a 2-entry skid buffer at the port, so every output
// but the fixed burst fields is a register and no path runs from one port to another. A response
// other than OKAY is counted once per burst.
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

  localparam int WRITE_IDS = 4;
  localparam int BUFFERS = 2;
  localparam int BEATS = 4;
  localparam int READ_IDS = 16;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] BURST_INCR = 2'b01;

  function automatic logic [1:0] free_entry(input logic [WRITE_IDS-1:0] bits);
    logic [1:0] index;
    index = '0;
    for (int i = WRITE_IDS - 1; i >= 0; i--) begin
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

  // Write IDs, each busy from the burst's acceptance to its response
  logic [WRITE_IDS-1:0] id_busy;
  logic [WRITE_IDS-1:0] id_sent;
  logic [5:0] id_bin [WRITE_IDS];
  logic [1:0] free_id;
  logic write_accept;
  logic aw_in_ready;

  // A burst is taken only with a free ID and a free beat buffer, because the stager sends the
  // four beats without a handshake.
  logic [1:0] buffers_used;

  assign free_id = free_entry(id_busy);
  assign dr_ready = !(&id_busy) && buffers_used != 2'(BUFFERS) && aw_in_ready;
  assign write_accept = dr_valid && dr_ready;

  skid_buffer #(
    .WIDTH (68)
  ) u_aw_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (write_accept),
    .in_ready  (aw_in_ready),
    .in_data   ({2'b00, free_id, dr_addr}),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  ({m_axi_awid, m_axi_awaddr})
  );

  // Beat buffers
  // Bursts take the two buffers in turn, in the order they are accepted, and beats arrive and
  // leave on W in that same order, so a beat position counts on for each. A buffer is free
  // again once its last beat has gone into the W skid.
  logic [2:0] fill_position;
  logic [2:0] send_position;
  logic [3:0] beats_held;
  logic [127:0] beat_buffer [BUFFERS * BEATS];

  for (genvar k = 0; k < BUFFERS * BEATS; k++) begin : g_beat
    logic beat_enable;
    logic beat_clk;
    logic [127:0] data;

    assign beat_enable = dr_beat_valid && fill_position == 3'(k);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_enable),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data <= dr_beat_data;
    end

    assign beat_buffer[k] = data;
  end

  // Send order
  logic [1:0] buffer_id [BUFFERS];
  logic accept_buffer;
  logic [1:0] send_id;
  logic w_in_valid;
  logic w_in_ready;
  logic w_push;
  logic last_push;

  assign send_id = buffer_id[send_position[2]];
  assign w_in_valid = beats_held != 4'd0;
  assign w_push = w_in_valid && w_in_ready;
  assign last_push = w_push && send_position[1:0] == 2'd3;

  skid_buffer #(
    .WIDTH      (129),
    .RESET_MASK ({1'b1, 128'b0})
  ) u_w_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (w_in_valid),
    .in_ready  (w_in_ready),
    .in_data   ({send_position[1:0] == 2'd3, beat_buffer[send_position]}),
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
      id_busy <= '0;
      id_sent <= '0;
      buffers_used <= '0;
      accept_buffer <= 1'b0;
      fill_position <= '0;
      send_position <= '0;
      beats_held <= '0;
      dr_done_valid <= 1'b0;
      dr_done_bin <= '0;
      for (int s = 0; s < WRITE_IDS; s++) begin
        id_bin[s] <= '0;
      end
      for (int s = 0; s < BUFFERS; s++) begin
        buffer_id[s] <= '0;
      end
    end else begin
      if (write_accept) begin
        id_busy[free_id] <= 1'b1;
        id_sent[free_id] <= 1'b0;
        id_bin[free_id] <= dr_bin;
        buffer_id[accept_buffer] <= free_id;
        accept_buffer <= !accept_buffer;
      end
      if (dr_beat_valid) begin
        fill_position <= fill_position + 3'd1;
      end
      if (w_push) begin
        send_position <= send_position + 3'd1;
      end
      if (last_push) begin
        id_sent[send_id] <= 1'b1;
      end
      buffers_used <= buffers_used + 2'(write_accept) - 2'(last_push);
      beats_held <= beats_held + 4'(dr_beat_valid) - 4'(w_push);
      dr_done_valid <= b_valid;
      if (b_valid) begin
        id_busy[b_slot] <= 1'b0;
        dr_done_bin <= id_bin[b_slot];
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
  // The burst addresses and the beats still due are kept only for the assertions.
  logic [63:6] id_address [WRITE_IDS];
  logic [WRITE_IDS-1:0] address_in_flight;
  logic [3:0] beats_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_due <= '0;
      for (int s = 0; s < WRITE_IDS; s++) begin
        id_address[s] <= '0;
      end
    end else begin
      beats_due <= beats_due + (write_accept ? 4'd4 : 4'd0) - 4'(dr_beat_valid);
      if (write_accept) begin
        id_address[free_id] <= dr_addr[63:6];
      end
    end
  end

  for (genvar s = 0; s < WRITE_IDS; s++) begin : g_check
    assign address_in_flight[s] = id_busy[s] && id_address[s] == rd_req_addr[63:6];
  end

  always @(posedge clk) begin
    if (rst_n) begin
      a_read_after_write_response: assert (!(rd_req_valid && rd_req_ready)
                                           || !(|address_in_flight));
      a_response_known: assert (!b_valid
                                || (b_id[3:2] == 2'b00 && id_busy[b_slot] && id_sent[b_slot]));
      a_beat_expected: assert (!dr_beat_valid || beats_due != 4'd0);
      a_beats_buffered: assert (beats_held <= 4'(BEATS) * 4'(buffers_used));
      a_errors_bounded: assert (errors_due <= 3'd3);
    end
  end

endmodule
