// Prefetch of far windows back into the wheel
//
// We keep pf_w, the oldest window whose bin has not been refilled, and start its prefetch once
// the counter is in the window before it and no far record for its bin is still on its way. The
// bin's partial staging batch is read first, newest record first, while up to 16 host batches are
// read into the refill buffer, one AXI ID and buffer slot each. Responses may come back in any
// order, but records leave on the refill stream strictly newest first, batch n-1 down to 0 and
// record 7 down to 0 within a batch.
module prefetch_engine
  import timer_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [4:0]          cfg_bin_shift,
  input  logic [63:6]         cfg_host_base,

  input  logic [TIME_W-1:0]   now,
  input  logic                tick_pulse,
  input  logic                h3_far_stale,
  input  logic                refill_inflight,

  output logic [BIN_W-1:0]    pf_open_bin,
  output logic                pf_open_req,
  input  logic                pf_open_ack,
  input  logic [2:0]          pf_open_fill,
  input  logic [10:0]         pf_open_batches,
  output logic                pf_st_rd_valid,
  output logic [2:0]          pf_st_rd_pos,
  input  logic                pf_st_rd_data_valid,
  input  logic [REC_W-1:0]    pf_st_rd_data,
  input  logic                st_fifo_empty,
  input  logic                st_bin_draining,
  output logic                pf_busy,

  output logic                rd_req_valid,
  input  logic                rd_req_ready,
  output logic [63:0]         rd_req_addr,
  output logic [3:0]          rd_req_id,
  input  logic                rd_beat_valid,
  input  logic [3:0]          rd_beat_id,
  input  logic [127:0]        rd_beat_data,
  input  logic                rd_beat_last,
  input  logic                rd_beat_err,
  output logic                rd_beat_ready,

  output logic                rf_valid,
  input  logic                rf_ready,
  output logic [REC_W-1:0]    rf_record,
  output logic [BIN_W-1:0]    rf_bin,
  output logic [WINDOW_W-1:0] rf_window,

  output logic [WINDOW_W-1:0] pf_w,
  output logic                pf_behind
);

  localparam int BATCH_W = 11;
  localparam int SLOTS = 16;
  localparam int OUT_DEPTH = 4;
  localparam int KEY_W = BATCH_W + 3;

  typedef enum logic [2:0] {
    PF_WAIT,
    PF_OPEN,
    PF_ACK,
    PF_RUN,
    PF_SETTLE
  } state_t;

  state_t state;
  logic [WINDOW_W-1:0] window;

  // Window schedule
  // The start waits out the cycle of a window tick and the one after it. An op that was in H2
  // during the tick reaches H3 only then, and h3_far_stale may show it a cycle late.
  logic [WINDOW_W-1:0] current_window;
  logic [WINDOW_W-1:0] due_distance;
  logic [WINDOW_W-1:0] behind_distance;
  logic window_tick;
  logic window_tick_seen;
  logic start;

  assign current_window = now[TIME_W-1:8];
  assign due_distance = current_window - window + WINDOW_W'(1);
  assign behind_distance = current_window - window;
  assign window_tick = tick_pulse && &now[7:0];
  assign start = state == PF_WAIT
                 && !due_distance[WINDOW_W-1]
                 && !h3_far_stale
                 && st_fifo_empty
                 && !st_bin_draining
                 && !window_tick
                 && !window_tick_seen;

  // Bin contents
  logic [BATCH_W-1:0] batch_count;
  logic [2:0] stage_left;
  logic stage_waiting;
  logic [BATCH_W-1:0] issue_count;
  logic [BATCH_W-1:0] output_count;
  logic [BATCH_W-1:0] next_index;
  logic [15:0] bin_offset;
  logic [2:0] record_index;

  // Refill buffer slots
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_done;
  logic [SLOTS-1:0] slot_error;
  logic [SLOTS-1:0][1:0] slot_beat;

  // Output queue
  logic [2:0] out_count;
  logic [1:0] out_write_pointer;
  logic [1:0] out_read_pointer;
  logic [REC_W-1:0] out_record [OUT_DEPTH];
  logic [KEY_W-1:0] out_key [OUT_DEPTH];
  logic out_push;
  logic out_pop;
  logic [REC_W-1:0] push_record;
  logic [KEY_W-1:0] push_key;

  logic refill_returning;
  logic [KEY_W-1:0] refill_key;
  logic [KEY_W-1:0] stage_key;
  logic [REC_W-1:0] refill_read_data;

  // Every record read from staging or the refill buffer has its place in the output queue
  // reserved when the read is issued.
  logic [2:0] occupancy;
  logic room;

  assign occupancy = out_count + 3'(refill_returning) + 3'(stage_waiting);
  assign room = occupancy < 3'(OUT_DEPTH);

  // Staging reads
  logic stage_issue;

  assign stage_issue = state == PF_RUN && stage_left != 3'd0 && !stage_waiting && room;

  // Host batch output
  logic host_phase;
  logic [3:0] head_slot;
  logic head_ready;
  logic head_drop;
  logic refill_read;
  logic head_finish;

  assign host_phase = state == PF_RUN
                      && stage_left == 3'd0
                      && !stage_waiting
                      && output_count != issue_count;
  assign head_slot = output_count[3:0];
  assign head_ready = host_phase && slot_done[head_slot];
  assign head_drop = head_ready && slot_error[head_slot];
  assign refill_read = head_ready && !slot_error[head_slot] && room;
  assign head_finish = head_drop || (refill_read && record_index == 3'd0);

  // Host batch reads
  logic [BATCH_W-1:0] batches_in_flight;
  logic read_issue;
  logic read_accept;

  assign batches_in_flight = issue_count - output_count;
  assign read_issue = state == PF_RUN
                      && issue_count != batch_count
                      && batches_in_flight < BATCH_W'(SLOTS)
                      && !rd_req_valid;
  assign read_accept = rd_req_valid && rd_req_ready;

  // Beat intake
  // A beat is written as two records on consecutive cycles and taken from the DMA on the second,
  // so the DMA sees rd_beat_ready every other cycle at most.
  logic beat_second;
  logic beat_take;

  assign rd_beat_ready = beat_second;
  assign beat_take = rd_beat_valid && beat_second;

  // Window done
  // The last record leaves the queue at least a cycle before run_done, so it already shows in
  // refill_inflight when we wait for I1 to H2 to empty in PF_SETTLE.
  logic run_done;

  assign run_done = state == PF_RUN
                    && stage_left == 3'd0
                    && !stage_waiting
                    && output_count == batch_count
                    && out_count == 3'd0
                    && !refill_returning;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PF_WAIT;
      window <= WINDOW_W'(1);
      window_tick_seen <= 1'b0;
      pf_behind <= 1'b0;
      pf_open_req <= 1'b0;
      pf_busy <= 1'b0;
      batch_count <= '0;
      stage_left <= '0;
      bin_offset <= '0;
    end else begin
      window_tick_seen <= window_tick;
      pf_behind <= !behind_distance[WINDOW_W-1];
      pf_open_req <= 1'b0;
      case (state)
        PF_WAIT: begin
          if (start) begin
            pf_open_req <= 1'b1;
            pf_busy <= 1'b1;
            state <= PF_OPEN;
          end
        end
        PF_OPEN: begin
          state <= PF_ACK;
        end
        PF_ACK: begin
          if (pf_open_ack) begin
            batch_count <= pf_open_batches;
            stage_left <= pf_open_fill;
            bin_offset <= 16'(window[BIN_W-1:0]) << (cfg_bin_shift - 5'd6);
            state <= PF_RUN;
          end
        end
        PF_RUN: begin
          if (stage_issue) begin
            stage_left <= stage_left - 3'd1;
          end
          if (run_done) begin
            state <= PF_SETTLE;
          end
        end
        PF_SETTLE: begin
          if (!refill_inflight) begin
            window <= window + WINDOW_W'(1);
            pf_busy <= 1'b0;
            state <= PF_WAIT;
          end
        end
        default: begin
          state <= PF_WAIT;
        end
      endcase
    end
  end

  assign pf_open_bin = window[BIN_W-1:0];
  assign pf_w = window;
  assign rf_bin = window[BIN_W-1:0];
  assign rf_window = window;

  // Staging read requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_st_rd_valid <= 1'b0;
      pf_st_rd_pos <= '0;
      stage_waiting <= 1'b0;
      stage_key <= '0;
    end else begin
      pf_st_rd_valid <= stage_issue;
      if (stage_issue) begin
        pf_st_rd_pos <= stage_left - 3'd1;
        stage_key <= {batch_count, stage_left - 3'd1};
        stage_waiting <= 1'b1;
      end else if (pf_st_rd_data_valid) begin
        stage_waiting <= 1'b0;
      end
    end
  end

  // Host read requests
  // The offset reaches only bit 21, so we add it to the low base bits and take the upper bits
  // or their registered increment, which keeps a 58-bit carry chain out of the cycle. The base
  // changes only while the slice is disabled.
  logic [63:22] base_upper_plus;
  logic [16:0] address_low;
  logic [63:6] next_address;

  assign address_low = {1'b0, cfg_host_base[21:6]} + {1'b0, bin_offset | 16'(next_index)};
  assign next_address = {address_low[16] ? base_upper_plus : cfg_host_base[63:22],
                         address_low[15:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_upper_plus <= '0;
    end else begin
      base_upper_plus <= cfg_host_base[63:22] + 42'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req_valid <= 1'b0;
      rd_req_addr <= '0;
      rd_req_id <= '0;
      issue_count <= '0;
      next_index <= '0;
    end else begin
      if (state == PF_ACK) begin
        issue_count <= '0;
        next_index <= pf_open_batches - BATCH_W'(1);
      end
      if (read_issue) begin
        rd_req_valid <= 1'b1;
        rd_req_addr <= {next_address, 6'b000000};
        rd_req_id <= issue_count[3:0];
      end else if (read_accept) begin
        rd_req_valid <= 1'b0;
        issue_count <= issue_count + BATCH_W'(1);
        next_index <= next_index - BATCH_W'(1);
      end
    end
  end

  // Slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_done <= '0;
      slot_error <= '0;
      beat_second <= 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_beat[s] <= '0;
      end
    end else begin
      if (read_accept) begin
        slot_busy[rd_req_id] <= 1'b1;
        slot_done[rd_req_id] <= 1'b0;
        slot_error[rd_req_id] <= 1'b0;
        slot_beat[rd_req_id] <= '0;
      end
      if (rd_beat_valid) begin
        beat_second <= !beat_second;
      end
      if (beat_take) begin
        slot_beat[rd_beat_id] <= slot_beat[rd_beat_id] + 2'd1;
        slot_error[rd_beat_id] <= slot_error[rd_beat_id] || rd_beat_err;
        if (rd_beat_last) begin
          slot_done[rd_beat_id] <= 1'b1;
        end
      end
      if (head_finish) begin
        slot_busy[head_slot] <= 1'b0;
        slot_done[head_slot] <= 1'b0;
      end
    end
  end

  // Refill buffer
  logic [6:0] refill_write_address;
  logic [REC_W-1:0] refill_write_data;
  logic [6:0] refill_read_address;

  assign refill_write_address = {rd_beat_id, slot_beat[rd_beat_id], beat_second};
  assign refill_write_data = beat_second ? rd_beat_data[127:64] : rd_beat_data[63:0];
  assign refill_read_address = {head_slot, record_index};

  sram_2p_128x64 u_refill (
    .clk           (clk),
    .read_enable   (refill_read),
    .read_address  (refill_read_address),
    .read_data     (refill_read_data),
    .write_enable  (rd_beat_valid),
    .write_address (refill_write_address),
    .write_data    (refill_write_data)
  );

  // Output sequence
  logic [BATCH_W-1:0] head_index;

  assign head_index = batch_count - BATCH_W'(1) - output_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_count <= '0;
      record_index <= 3'd7;
      refill_returning <= 1'b0;
      refill_key <= '0;
    end else begin
      if (state == PF_ACK) begin
        output_count <= '0;
        record_index <= 3'd7;
      end
      refill_returning <= refill_read;
      if (refill_read) begin
        record_index <= record_index - 3'd1;
        refill_key <= {head_index, record_index};
      end
      if (head_finish) begin
        output_count <= output_count + BATCH_W'(1);
        record_index <= 3'd7;
      end
    end
  end

  // Output queue
  // Each record carries its place in the bin (batch and position) for the order check below.
  assign out_push = refill_returning || pf_st_rd_data_valid;
  assign push_record = refill_returning ? refill_read_data : pf_st_rd_data;
  assign push_key = refill_returning ? refill_key : stage_key;
  assign out_pop = rf_valid && rf_ready;

  for (genvar e = 0; e < OUT_DEPTH; e++) begin : g_out
    logic entry_enable;
    logic entry_clk;
    logic [REC_W-1:0] record;
    logic [KEY_W-1:0] key;

    assign entry_enable = out_push && out_write_pointer == 2'(e);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= push_record;
      key <= push_key;
    end

    assign out_record[e] = record;
    assign out_key[e] = key;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= '0;
      out_write_pointer <= '0;
      out_read_pointer <= '0;
    end else begin
      if (out_push) begin
        out_write_pointer <= out_write_pointer + 2'd1;
      end
      if (out_pop) begin
        out_read_pointer <= out_read_pointer + 2'd1;
      end
      out_count <= out_count + 3'(out_push) - 3'(out_pop);
    end
  end

  assign rf_valid = out_count != 3'd0;
  assign rf_record = out_record[out_read_pointer];

  // Checks
  logic [KEY_W-1:0] last_key;
  logic last_key_valid;
  logic [WINDOW_W-1:0] ahead_distance;

  assign ahead_distance = current_window + WINDOW_W'(2) - window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_key <= '0;
      last_key_valid <= 1'b0;
    end else begin
      if (state == PF_ACK) begin
        last_key_valid <= 1'b0;
      end else if (out_pop) begin
        last_key <= out_key[out_read_pointer];
        last_key_valid <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      a_newest_first: assert (!(out_pop && last_key_valid) || out_key[out_read_pointer] < last_key);
      a_window_bound: assert (!ahead_distance[WINDOW_W-1]);
      a_queue_room: assert (!out_push || out_count < 3'(OUT_DEPTH) || out_pop);
      a_slot_free: assert (!read_accept || !slot_busy[rd_req_id]);
      a_beat_expected: assert (!rd_beat_valid
                               || (slot_busy[rd_beat_id] && !slot_done[rd_beat_id]));
      a_beat_last: assert (!beat_take || rd_beat_last == (slot_beat[rd_beat_id] == 2'd3));
      a_one_source: assert (!(refill_returning && pf_st_rd_data_valid));
    end
  end

endmodule
