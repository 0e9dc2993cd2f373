// Far staging buffer of the timer slice
//
// Every bin keeps one batch of 8 records in the two staging macros, with record position p of
// bin b in macro p[0] at address {b, p[2:1]}, and its fill, batch count and drain flag in flops.
// Appends go through a short write FIFO, so the ingress never waits for a macro cycle. A full
// batch is drained to the DMA as four 128-bit beats, and the prefetch latches and clears a bin's
// counts before it reads the partial batch back.
module far_stager
  import timer_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [4:0]         cfg_bin_shift,
  input  logic [63:6]        cfg_host_base,

  input  logic [BIN_W-1:0]   st_query_bin,
  output logic               st_busy,
  output logic               st_full,
  input  logic               st_append_valid,
  input  logic [BIN_W-1:0]   st_append_bin,
  input  logic [REC_W-1:0]   st_append_record,

  input  logic [BIN_W-1:0]   pf_open_bin,
  input  logic               pf_open_req,
  output logic               pf_open_ack,
  output logic [2:0]         pf_open_fill,
  output logic [10:0]        pf_open_batches,
  input  logic               pf_st_rd_valid,
  input  logic [2:0]         pf_st_rd_pos,
  output logic               pf_st_rd_data_valid,
  output logic [REC_W-1:0]   pf_st_rd_data,
  input  logic               pf_busy,
  output logic               st_fifo_empty,
  output logic               st_bin_draining,

  output logic               dr_valid,
  input  logic               dr_ready,
  output logic [63:0]        dr_addr,
  output logic [BIN_W-1:0]   dr_bin,
  output logic               dr_beat_valid,
  output logic [127:0]       dr_beat_data,
  input  logic               dr_done_valid,
  input  logic [BIN_W-1:0]   dr_done_bin
);

  localparam int BINS = 64;
  localparam int GROUP_BINS = 8;
  localparam int GROUPS = BINS / GROUP_BINS;
  localparam int BATCH_W = 11;
  localparam int FIFO_DEPTH = 8;
  localparam int WRITES_IN_FLIGHT = 4;

  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_INDEX,
    DRAIN_ADDRESS,
    DRAIN_OFFER,
    DRAIN_BURST
  } drain_state_t;

  function automatic logic [BIN_W-1:0] lowest_bin(input logic [BINS-1:0] bits);
    logic [BIN_W-1:0] index;
    index = '0;
    for (int i = BINS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = BIN_W'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [1:0] free_entry(input logic [WRITES_IN_FLIGHT-1:0] bits);
    logic [1:0] index;
    index = '0;
    for (int i = WRITES_IN_FLIGHT - 1; i >= 0; i--) begin
      if (!bits[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [1:0] matching_entry(input logic [WRITES_IN_FLIGHT-1:0] bits);
    logic [1:0] index;
    index = '0;
    for (int i = WRITES_IN_FLIGHT - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  // Bin size from the configuration
  logic [BATCH_W-1:0] batch_limit;
  logic [3:0] batch_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_limit <= '0;
      batch_shift <= '0;
    end else begin
      batch_limit <= BATCH_W'(1) << (cfg_bin_shift - 5'd6);
      batch_shift <= 4'(cfg_bin_shift - 5'd6);
    end
  end

  // Append register
  // The bin is also kept one-hot, so the count update in the next cycle needs no decoder.
  logic append_valid;
  logic [BIN_W-1:0] append_bin;
  logic [BINS-1:0] append_select;
  logic [REC_W-1:0] append_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
      append_bin <= '0;
      append_select <= '0;
    end else begin
      append_valid <= st_append_valid;
      if (st_append_valid) begin
        append_bin <= st_append_bin;
        append_select <= BINS'(1) << st_append_bin;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (st_append_valid) begin
      append_record <= st_append_record;
    end
  end

  // Per-bin counts
  logic [2:0] bin_fill [BINS];
  logic [BATCH_W-1:0] bin_batches [BINS];
  logic [BINS-1:0] bin_pending;
  logic [BINS-1:0] bin_full;

  logic [2:0] append_fill;
  logic [BATCH_W-1:0] append_batches;
  logic append_closes;
  logic [2:0] append_fill_next;
  logic [BATCH_W-1:0] append_batches_next;
  logic append_full_next;

  always_comb begin
    append_fill = '0;
    append_batches = '0;
    for (int b = 0; b < BINS; b++) begin
      append_fill = append_fill | (append_select[b] ? bin_fill[b] : 3'd0);
      append_batches = append_batches | (append_select[b] ? bin_batches[b] : BATCH_W'(0));
    end
  end

  assign append_closes = append_fill == 3'd7;
  assign append_fill_next = append_fill + 3'd1;
  assign append_batches_next = append_batches + BATCH_W'(append_closes);
  assign append_full_next = append_closes && append_batches_next == batch_limit;

  drain_state_t drain_state;
  logic [BIN_W-1:0] drain_bin;
  logic [1:0] drain_beat;
  logic drain_clear;

  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_enable[g] = !rst_n
                             || (append_valid && append_bin[5:3] == 3'(g))
                             || (drain_clear && drain_bin[5:3] == 3'(g))
                             || (pf_open_req && pf_open_bin[5:3] == 3'(g));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (group_enable[g]),
      .scan_en   (scan_en),
      .gated_clk (group_clk[g])
    );
  end

  for (genvar b = 0; b < BINS; b++) begin : g_bin
    logic [2:0] fill;
    logic [BATCH_W-1:0] batches;
    logic pending;
    logic full;
    logic append_hit;
    logic open_hit;
    logic drain_hit;

    assign append_hit = append_valid && append_select[b];
    assign open_hit = pf_open_req && pf_open_bin == BIN_W'(b);
    assign drain_hit = drain_clear && drain_bin == BIN_W'(b);

    always_ff @(posedge group_clk[b / GROUP_BINS]) begin
      if (!rst_n) begin
        fill <= '0;
        batches <= '0;
        pending <= 1'b0;
        full <= 1'b0;
      end else begin
        if (open_hit) begin
          fill <= '0;
          batches <= '0;
          full <= 1'b0;
        end else if (append_hit) begin
          fill <= append_fill_next;
          batches <= append_batches_next;
          full <= append_full_next;
        end
        if (append_hit && append_closes) begin
          pending <= 1'b1;
        end else if (drain_hit) begin
          pending <= 1'b0;
        end
      end
    end

    assign bin_fill[b] = fill;
    assign bin_batches[b] = batches;
    assign bin_pending[b] = pending;
    assign bin_full[b] = full;
  end

  // Write FIFO
  logic fifo_push;
  logic fifo_pop;
  logic [2:0] fifo_write_pointer;
  logic [2:0] fifo_read_pointer;
  logic [3:0] fifo_count;
  logic fifo_empty;
  logic [FIFO_DEPTH-1:0] fifo_valid;
  logic [REC_W-1:0] fifo_record [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_macro;
  logic [7:0] fifo_address [FIFO_DEPTH];

  assign fifo_push = append_valid;
  assign fifo_empty = fifo_count == 4'd0;

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic entry_enable;
    logic entry_clk;
    logic [REC_W-1:0] record;
    logic macro;
    logic [7:0] address;

    assign entry_enable = fifo_push && fifo_write_pointer == 3'(e);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= append_record;
      macro <= append_fill[0];
      address <= {append_bin, append_fill[2:1]};
    end

    assign fifo_record[e] = record;
    assign fifo_macro[e] = macro;
    assign fifo_address[e] = address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
      fifo_valid <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write_pointer <= fifo_write_pointer + 3'd1;
        fifo_valid[fifo_write_pointer] <= 1'b1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 3'd1;
        fifo_valid[fifo_read_pointer] <= 1'b0;
      end
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
    end
  end

  logic [REC_W-1:0] head_record;
  logic head_macro;
  logic [7:0] head_address;

  assign head_record = fifo_record[fifo_read_pointer];
  assign head_macro = fifo_macro[fifo_read_pointer];
  assign head_address = fifo_address[fifo_read_pointer];

  // Query from the ingress
  // A batch closed by the append still in the register is not in the flops yet, so we compare
  // against it directly. The FIFO counts as crowded one entry early for the same reason.
  logic fifo_crowded;

  assign fifo_crowded = fifo_count + 4'(append_valid) >= 4'(FIFO_DEPTH);
  assign st_busy = bin_pending[st_query_bin]
                   || (append_valid && append_closes && append_bin == st_query_bin)
                   || fifo_crowded;
  assign st_full = bin_full[st_query_bin];
  assign st_fifo_empty = !append_valid && fifo_empty;

  // Staging read for the prefetch
  logic pf_read_pending;
  logic [2:0] pf_read_pos;
  logic [1:0] pf_read_wait;
  logic pf_read_forced;
  logic pf_macro;

  assign pf_read_forced = pf_read_wait == 2'd3;
  assign pf_macro = pf_read_pos[0];

  // Macro arbitration
  // Drain beats come first once the DMA has taken the burst, because it expects them on four
  // consecutive cycles. Writes go next, and a prefetch read that has waited three cycles is let
  // ahead of a write to the same macro.
  logic drain_accept;
  logic drain_read;
  logic write_go;
  logic pf_go;

  assign drain_accept = dr_valid && dr_ready;
  assign drain_read = drain_accept || drain_state == DRAIN_BURST;
  assign drain_clear = drain_state == DRAIN_BURST && drain_beat == 2'd3;
  assign pf_go = pf_read_pending
                 && !drain_read
                 && (pf_read_forced || fifo_empty || head_macro != pf_macro);
  assign write_go = !fifo_empty
                    && !drain_read
                    && !(pf_go && head_macro == pf_macro);
  assign fifo_pop = write_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_read_pending <= 1'b0;
      pf_read_pos <= '0;
      pf_read_wait <= '0;
    end else begin
      if (pf_st_rd_valid) begin
        pf_read_pending <= 1'b1;
        pf_read_pos <= pf_st_rd_pos;
        pf_read_wait <= '0;
      end else if (pf_go) begin
        pf_read_pending <= 1'b0;
      end else if (pf_read_pending && !pf_read_forced) begin
        pf_read_wait <= pf_read_wait + 2'd1;
      end
    end
  end

  // Macro input registers
  logic [1:0] macro_enable;
  logic [1:0] macro_write;
  logic [7:0] macro_address [2];
  logic [REC_W-1:0] macro_data [2];
  logic [REC_W-1:0] macro_read_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_port
    logic select_write;
    logic select_read;
    logic enable;
    logic write;
    logic [7:0] address;
    logic [REC_W-1:0] data;

    assign select_write = write_go && head_macro == 1'(m);
    assign select_read = pf_go && pf_macro == 1'(m);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
        address <= '0;
      end else begin
        enable <= drain_read || select_write || select_read;
        write <= select_write;
        if (drain_read) begin
          address <= {drain_bin, drain_beat};
        end else if (select_write) begin
          address <= head_address;
        end else begin
          address <= {pf_open_bin, pf_read_pos[2:1]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (select_write) begin
        data <= head_record;
      end
    end

    assign macro_enable[m] = enable;
    assign macro_write[m] = write;
    assign macro_address[m] = address;
    assign macro_data[m] = data;
  end

  sram_1p_256x64 u_stage0 (
    .clk          (clk),
    .enable       (macro_enable[0]),
    .write_enable (macro_write[0]),
    .address      (macro_address[0]),
    .write_data   (macro_data[0]),
    .read_data    (macro_read_data[0])
  );

  sram_1p_256x64 u_stage1 (
    .clk          (clk),
    .enable       (macro_enable[1]),
    .write_enable (macro_write[1]),
    .address      (macro_address[1]),
    .write_data   (macro_data[1]),
    .read_data    (macro_read_data[1])
  );

  // Read return
  logic drain_issued;
  logic pf_issued;
  logic pf_macro_issued;
  logic drain_returning;
  logic pf_returning;
  logic pf_macro_returning;
  logic [127:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_issued <= 1'b0;
      pf_issued <= 1'b0;
      pf_macro_issued <= 1'b0;
      drain_returning <= 1'b0;
      pf_returning <= 1'b0;
      pf_macro_returning <= 1'b0;
      dr_beat_valid <= 1'b0;
      pf_st_rd_data_valid <= 1'b0;
    end else begin
      drain_issued <= drain_read;
      pf_issued <= pf_go;
      pf_macro_issued <= pf_macro;
      drain_returning <= drain_issued;
      pf_returning <= pf_issued;
      pf_macro_returning <= pf_macro_issued;
      dr_beat_valid <= drain_returning;
      pf_st_rd_data_valid <= pf_returning;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_returning || pf_returning) begin
      read_data[63:0] <= (pf_returning && pf_macro_returning) ? macro_read_data[1]
                                                              : macro_read_data[0];
      read_data[127:64] <= macro_read_data[1];
    end
  end

  assign dr_beat_data = read_data;
  assign pf_st_rd_data = read_data[63:0];

  // Writes in flight
  logic [WRITES_IN_FLIGHT-1:0] write_valid;
  logic [BIN_W-1:0] write_bin [WRITES_IN_FLIGHT];
  logic [WRITES_IN_FLIGHT-1:0] write_done_match;
  logic [WRITES_IN_FLIGHT-1:0] write_open_match;
  logic [1:0] write_insert;
  logic [1:0] write_remove;

  for (genvar k = 0; k < WRITES_IN_FLIGHT; k++) begin : g_write
    assign write_done_match[k] = write_valid[k] && write_bin[k] == dr_done_bin;
    assign write_open_match[k] = write_valid[k] && write_bin[k] == pf_open_bin;
  end

  assign write_insert = free_entry(write_valid);
  assign write_remove = matching_entry(write_done_match);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
      for (int k = 0; k < WRITES_IN_FLIGHT; k++) begin
        write_bin[k] <= '0;
      end
    end else begin
      if (drain_accept) begin
        write_valid[write_insert] <= 1'b1;
        write_bin[write_insert] <= drain_bin;
      end
      if (dr_done_valid && |write_done_match) begin
        write_valid[write_remove] <= 1'b0;
      end
    end
  end

  assign st_bin_draining = bin_pending[pf_open_bin] || |write_open_match;

  // Batch drain
  // The drain's batch index and the prefetch open share one read of the counts, and the drain
  // waits in the cycle of an open.
  logic [BIN_W-1:0] lookup_bin;
  logic [BATCH_W-1:0] lookup_batches;
  logic [FIFO_DEPTH-1:0] fifo_drain_match;
  logic drain_bin_queued;
  logic [15:0] drain_offset;
  logic [63:6] drain_address;
  logic [63:22] base_upper_plus;
  logic [16:0] address_low;

  // Host address
  // The offset reaches only bit 21, so we add it to the low base bits and take the upper bits
  // or their registered increment, which keeps a 58-bit carry chain out of the cycle. The base
  // changes only while the slice is disabled.
  assign address_low = {1'b0, cfg_host_base[21:6]} + {1'b0, drain_offset};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_upper_plus <= '0;
    end else begin
      base_upper_plus <= cfg_host_base[63:22] + 42'd1;
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_queued
    assign fifo_drain_match[e] = fifo_valid[e] && fifo_address[e][7:2] == drain_bin;
  end

  assign drain_bin_queued = |fifo_drain_match;
  assign lookup_bin = pf_open_req ? pf_open_bin : drain_bin;
  assign lookup_batches = bin_batches[lookup_bin];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
      drain_bin <= '0;
      drain_beat <= '0;
      drain_offset <= '0;
      drain_address <= '0;
      dr_valid <= 1'b0;
    end else begin
      case (drain_state)
        DRAIN_IDLE: begin
          if (|bin_pending && !(&write_valid)) begin
            drain_bin <= lowest_bin(bin_pending);
            drain_state <= DRAIN_INDEX;
          end
        end
        DRAIN_INDEX: begin
          if (!pf_open_req) begin
            drain_offset <= (16'(drain_bin) << batch_shift) | 16'(lookup_batches - BATCH_W'(1));
            drain_state <= DRAIN_ADDRESS;
          end
        end
        DRAIN_ADDRESS: begin
          drain_address <= {address_low[16] ? base_upper_plus : cfg_host_base[63:22],
                            address_low[15:0]};
          if (!drain_bin_queued) begin
            dr_valid <= 1'b1;
            drain_state <= DRAIN_OFFER;
          end
        end
        DRAIN_OFFER: begin
          if (dr_ready) begin
            dr_valid <= 1'b0;
            drain_beat <= 2'd1;
            drain_state <= DRAIN_BURST;
          end
        end
        DRAIN_BURST: begin
          drain_beat <= drain_beat + 2'd1;
          if (drain_beat == 2'd3) begin
            drain_state <= DRAIN_IDLE;
          end
        end
        default: begin
          drain_state <= DRAIN_IDLE;
        end
      endcase
    end
  end

  assign dr_addr = {drain_address, 6'b000000};
  assign dr_bin = drain_bin;

  // Prefetch open
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_open_ack <= 1'b0;
      pf_open_fill <= '0;
      pf_open_batches <= '0;
    end else begin
      pf_open_ack <= pf_open_req;
      if (pf_open_req) begin
        pf_open_fill <= bin_fill[pf_open_bin];
        pf_open_batches <= lookup_batches;
      end
    end
  end

  // Checks
  logic [FIFO_DEPTH-1:0] fifo_open_match;

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_open_check
    assign fifo_open_match[e] = fifo_valid[e] && fifo_address[e][7:2] == pf_open_bin;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      a_no_append_under_prefetch: assert (!(pf_busy && st_append_valid
                                            && st_append_bin == pf_open_bin)
                                          && !(pf_busy && append_valid
                                               && append_bin == pf_open_bin));
      a_append_allowed: assert (!st_append_valid
                                || (st_query_bin == st_append_bin && !st_busy && !st_full));
      a_fifo_room: assert (!fifo_push || fifo_count < 4'(FIFO_DEPTH));
      a_open_settled: assert (!pf_open_req
                              || (!st_bin_draining
                                  && !(append_valid && append_bin == pf_open_bin)
                                  && !(|fifo_open_match)));
      a_drain_written: assert (!drain_accept || (!drain_bin_queued && bin_pending[drain_bin]));
      a_done_known: assert (!dr_done_valid || |write_done_match);
      a_one_staging_read: assert (!pf_st_rd_valid || !pf_read_pending);
    end
  end

endmodule
