// Far staging buffer of the timer slice
//
// Every bin keeps one batch of 8 records in the two staging macros, with record position p of
// bin b in macro p[0] at address {b, p[2:1]}, and its fill and batch count in flops. Appends are
// counted as they arrive and queue in one write FIFO per macro, so the ingress waits only for
// FIFO room. A batch whose eight records are written is drained to the DMA as four 128-bit
// beats, and the first record of the bin's next batch waits at its FIFO head until the drain
// has read the old one. The prefetch latches and clears a bin's counts before it reads the
// partial batch back.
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
  localparam int FIFO_DEPTH = 36;
  localparam int FIFO_FILLING = 26;
  localparam int POINTER_W = $clog2(FIFO_DEPTH);
  localparam int COUNT_W = $clog2(FIFO_DEPTH + 1);
  localparam int WRITES_IN_FLIGHT = 4;
  localparam int STAGED_W = 54;

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_INDEX,
    DRAIN_ADDRESS,
    DRAIN_OFFER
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

  // A staged record always has status 00 and a zero byte 47:40, so the FIFOs keep only the
  // other 54 bits.
  function automatic logic [REC_W-1:0] staged_record(input logic [STAGED_W-1:0] bits);
    return {bits[53:40], 10'b0000000000, bits[39:0]};
  endfunction

  function automatic logic [POINTER_W-1:0] next_pointer(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(FIFO_DEPTH - 1)) ? '0 : pointer + POINTER_W'(1);
  endfunction

  // Bin size from the configuration
  logic [BATCH_W-1:0] batch_last;
  logic [3:0] batch_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_last <= '0;
      batch_shift <= '0;
    end else begin
      batch_last <= (BATCH_W'(1) << (cfg_bin_shift - 5'd6)) - BATCH_W'(1);
      batch_shift <= 4'(cfg_bin_shift - 5'd6);
    end
  end

  // Per-bin counts
  logic [2:0] bin_fill [BINS];
  logic [BATCH_W-1:0] bin_batches [BINS];
  logic [BINS-1:0] bin_full;
  logic [BINS-1:0] bin_closing;

  // Append register
  // The bin is also kept one-hot, so the count update in the next cycle needs no decoder.
  logic append_valid;
  logic [BIN_W-1:0] append_bin;
  logic [BINS-1:0] append_select;
  logic [STAGED_W-1:0] append_record;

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
      append_record <= {st_append_record[63:50], st_append_record[39:0]};
    end
  end

  logic [2:0] append_fill;
  logic [BATCH_W-1:0] append_batches;
  logic append_closes;
  logic [2:0] append_fill_next;
  logic [BATCH_W-1:0] append_batches_next;
  logic append_closing_next;
  logic append_fills_bin;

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
  assign append_closing_next = append_fill == 3'd6 && append_batches == batch_last;
  assign append_fills_bin = |(append_select & bin_closing);

  // Query from the ingress
  // An append still in the register is not in the flops yet, so for its own bin we take the
  // full flag it leaves behind. Each bin keeps a flag for "the next record fills the bin", so
  // that this takes no count arithmetic. Fill and batch count are exact when the append reaches
  // the register.
  assign st_full = bin_full[st_query_bin]
                   || (append_valid && append_fills_bin && append_bin == st_query_bin);

  // Count flops
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_enable[g] = !rst_n
                             || (append_valid && append_bin[5:3] == 3'(g))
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
    logic full;
    logic closing;
    logic append_hit;
    logic open_hit;

    assign append_hit = append_valid && append_select[b];
    assign open_hit = pf_open_req && pf_open_bin == BIN_W'(b);

    always_ff @(posedge group_clk[b / GROUP_BINS]) begin
      if (!rst_n) begin
        fill <= '0;
        batches <= '0;
        full <= 1'b0;
        closing <= 1'b0;
      end else begin
        if (open_hit) begin
          fill <= '0;
          batches <= '0;
          full <= 1'b0;
          closing <= 1'b0;
        end else if (append_hit) begin
          fill <= append_fill_next;
          batches <= append_batches_next;
          full <= closing;
          closing <= append_closing_next;
        end
      end
    end

    assign bin_fill[b] = fill;
    assign bin_batches[b] = batches;
    assign bin_full[b] = full;
    assign bin_closing[b] = closing;
  end

  // Write FIFOs, one a macro
  // Record positions alternate between the macros, so the two FIFOs can both write in a cycle,
  // which leaves room for the four cycles of every drain.
  logic [1:0] fifo_push;
  logic [1:0] fifo_pop;
  logic [1:0] fifo_empty;
  logic [1:0] fifo_crowded;
  logic [FIFO_DEPTH-1:0] fifo_valid [2];
  logic [7:0] fifo_address [2][FIFO_DEPTH];
  logic [COUNT_W-1:0] fifo_count [2];
  logic [STAGED_W-1:0] head_record [2];
  logic [7:0] head_address [2];
  logic [BIN_W-1:0] head_bin [2];

  for (genvar m = 0; m < 2; m++) begin : g_fifo
    logic [POINTER_W-1:0] write_pointer;
    logic [POINTER_W-1:0] read_pointer;
    logic [COUNT_W-1:0] count;
    logic [FIFO_DEPTH-1:0] valid;
    logic [STAGED_W-1:0] records [FIFO_DEPTH];
    logic [7:0] addresses [FIFO_DEPTH];

    assign fifo_push[m] = append_valid && append_fill[0] == 1'(m);

    for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
      logic entry_enable;
      logic entry_clk;
      logic [STAGED_W-1:0] record;
      logic [7:0] address;

      assign entry_enable = fifo_push[m] && write_pointer == POINTER_W'(e);

      clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_enable),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        record <= append_record;
        address <= {append_bin, append_fill[2:1]};
      end

      assign records[e] = record;
      assign addresses[e] = address;
      assign fifo_address[m][e] = address;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        valid <= '0;
      end else begin
        if (fifo_push[m]) begin
          write_pointer <= next_pointer(write_pointer);
          valid[write_pointer] <= 1'b1;
        end
        if (fifo_pop[m]) begin
          read_pointer <= next_pointer(read_pointer);
          valid[read_pointer] <= 1'b0;
        end
        count <= count + COUNT_W'(fifo_push[m]) - COUNT_W'(fifo_pop[m]);
      end
    end

    // The append in the register enters its FIFO at the end of this cycle, so a FIFO counts as
    // full one entry early.
    assign fifo_empty[m] = count == '0;
    assign fifo_crowded[m] = count + COUNT_W'(fifo_push[m]) >= COUNT_W'(FIFO_DEPTH);
    assign fifo_valid[m] = valid;
    assign fifo_count[m] = count;
    assign head_record[m] = records[read_pointer];
    assign head_address[m] = addresses[read_pointer];
    assign head_bin[m] = addresses[read_pointer][7:2];
  end

  // The queried bin's fill tells which FIFO its append will enter, with the same bypass for an
  // append still in the register as for bin full.
  logic query_macro;

  assign query_macro = (append_valid && append_bin == st_query_bin) ? !append_fill[0]
                                                                     : bin_fill[st_query_bin][0];
  assign st_busy = fifo_crowded[query_macro];

  // Staged batches
  // A bin's half batch in macro m is staged from the write of its fourth word until the drain
  // has read it, and the drain takes a bin with both halves staged. The bin's next records in
  // that FIFO all come after the write, so the first of them waits at the head and never
  // overwrites a word that the drain has not read. A partial batch of 7 records leaves macro 0
  // staged, and the prefetch open clears that with the counts.
  logic [BINS-1:0] bin_staged [2];
  logic [BINS-1:0] bin_complete;
  logic [1:0] head_waiting;
  logic [1:0] write_ready;

  assign bin_complete = bin_staged[0] & bin_staged[1];

  for (genvar m = 0; m < 2; m++) begin : g_head
    assign head_waiting[m] = !fifo_empty[m] && bin_staged[m][head_bin[m]];
    assign write_ready[m] = !fifo_empty[m] && !bin_staged[m][head_bin[m]];
  end

  // Staging read for the prefetch
  logic pf_read_pending;
  logic [2:0] pf_read_pos;
  logic [1:0] pf_read_wait;
  logic pf_read_forced;
  logic pf_macro;

  assign pf_read_forced = pf_read_wait == 2'd3;
  assign pf_macro = pf_read_pos[0];

  // Drain burst
  // The DMA takes a burst only with room for its four beats, which come on consecutive
  // cycles, so the reads of a taken burst go first on both macros.
  logic [BIN_W-1:0] drain_bin;
  logic drain_accept;
  logic burst_active;
  logic [BIN_W-1:0] burst_bin;
  logic [1:0] burst_beat;
  logic drain_read;
  logic [BIN_W-1:0] read_bin;
  logic [1:0] read_beat;
  logic drain_clear;

  assign drain_accept = dr_valid && dr_ready;
  assign drain_read = drain_accept || burst_active;
  assign read_bin = burst_active ? burst_bin : drain_bin;
  assign read_beat = burst_active ? burst_beat : 2'd0;
  assign drain_clear = burst_active && burst_beat == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_bin <= '0;
      burst_beat <= '0;
    end else begin
      if (drain_accept) begin
        burst_active <= 1'b1;
        burst_bin <= drain_bin;
        burst_beat <= 2'd1;
      end else if (burst_active) begin
        burst_beat <= burst_beat + 2'd1;
        if (burst_beat == 2'd3) begin
          burst_active <= 1'b0;
        end
      end
    end
  end

  // Macro arbitration
  // Drain reads come first, then writes, and a prefetch read that has waited three cycles is
  // let ahead of a write to the same macro. The drain setup below holds the next burst back
  // while a FIFO is filling.
  logic [1:0] write_go;
  logic pf_go;

  assign pf_go = pf_read_pending
                 && !drain_read
                 && (pf_read_forced || !write_ready[pf_macro]);

  for (genvar m = 0; m < 2; m++) begin : g_arbiter
    assign write_go[m] = write_ready[m]
                         && !drain_read
                         && !(pf_go && pf_macro == 1'(m));
    assign fifo_pop[m] = write_go[m];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bin_staged[m] <= '0;
      end else begin
        if (write_go[m] && head_address[m][1:0] == 2'd3) begin
          bin_staged[m][head_bin[m]] <= 1'b1;
        end
        if (drain_clear) begin
          bin_staged[m][burst_bin] <= 1'b0;
        end
        if (pf_open_req) begin
          bin_staged[m][pf_open_bin] <= 1'b0;
        end
      end
    end
  end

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
    logic [STAGED_W-1:0] data;

    assign select_write = write_go[m];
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
          address <= {read_bin, read_beat};
        end else if (select_write) begin
          address <= head_address[m];
        end else begin
          address <= {pf_open_bin, pf_read_pos[2:1]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (select_write) begin
        data <= head_record[m];
      end
    end

    assign macro_enable[m] = enable;
    assign macro_write[m] = write;
    assign macro_address[m] = address;
    assign macro_data[m] = staged_record(data);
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

  // Prefetch conditions for bin pf_open_bin
  // Only records of the bin to be opened hold the prefetch back, so that steady far appends to
  // other bins cannot starve it.
  logic [2*FIFO_DEPTH-1:0] fifo_open_match;

  for (genvar m = 0; m < 2; m++) begin : g_open
    for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
      assign fifo_open_match[m * FIFO_DEPTH + e] = fifo_valid[m][e]
                                                   && fifo_address[m][e][7:2] == pf_open_bin;
    end
  end

  assign st_fifo_empty = !(append_valid && append_bin == pf_open_bin) && !(|fifo_open_match);
  assign st_bin_draining = bin_complete[pf_open_bin] || |write_open_match;

  // Drain setup
  // The next drain is set up while the previous burst is read, so bursts can follow each other
  // every four cycles. A bin that holds up a FIFO head goes first, then the lowest. The drain's
  // batch index and the prefetch open share one read of the counts, and the setup waits in the
  // cycle of an open.
  (* fsm_encoding = "none" *) drain_state_t drain_state;
  logic write_turn;
  logic [BINS-1:0] drain_candidates;
  logic [BIN_W-1:0] drain_pick;
  logic [BIN_W-1:0] lookup_bin;
  logic [BATCH_W-1:0] lookup_batches;
  logic [FIFO_DEPTH-1:0] fifo_close_match;
  logic [BATCH_W-1:0] later_closed;
  logic [BATCH_W-1:0] drain_index;
  logic [15:0] drain_offset;
  logic [63:6] drain_address;
  logic [63:22] base_upper_plus;
  logic [16:0] address_low;

  assign drain_candidates = bin_complete & ~(BINS'(burst_active) << burst_bin);

  // Write turn
  // Back-to-back bursts leave the FIFOs no macro cycle, so a drain is not offered while a FIFO
  // holds FIFO_FILLING records and its head can be written. A head that waits for its own bin
  // never counts, so that bin's drain still goes.
  assign write_turn = (write_ready[0] && fifo_count[0] >= COUNT_W'(FIFO_FILLING))
                      || (write_ready[1] && fifo_count[1] >= COUNT_W'(FIFO_FILLING));

  always_comb begin
    if (head_waiting[0] && drain_candidates[head_bin[0]]) begin
      drain_pick = head_bin[0];
    end else if (head_waiting[1] && drain_candidates[head_bin[1]]) begin
      drain_pick = head_bin[1];
    end else begin
      drain_pick = lowest_bin(drain_candidates);
    end
  end

  // Later batches of the bin may have closed while this one waited, with their eighth records
  // still in the FIFO of macro 1, and those are already in the batch count. The index is the
  // count less one less those, which is the count plus the complement of their number.
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_close
    assign fifo_close_match[e] = fifo_valid[1][e] && fifo_address[1][e] == {drain_bin, 2'd3};
  end

  assign later_closed = BATCH_W'($countones(fifo_close_match));
  assign drain_index = lookup_batches + ~later_closed;
  assign lookup_bin = pf_open_req ? pf_open_bin : drain_bin;
  assign lookup_batches = bin_batches[lookup_bin];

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
      drain_bin <= '0;
      drain_offset <= '0;
      drain_address <= '0;
      dr_valid <= 1'b0;
    end else begin
      case (drain_state)
        DRAIN_IDLE: begin
          if (|drain_candidates && !(&write_valid)) begin
            drain_bin <= drain_pick;
            drain_state <= DRAIN_INDEX;
          end
        end
        DRAIN_INDEX: begin
          if (!pf_open_req) begin
            drain_offset <= (16'(drain_bin) << batch_shift) | 16'(drain_index);
            drain_state <= DRAIN_ADDRESS;
          end
        end
        DRAIN_ADDRESS: begin
          drain_address <= {address_low[16] ? base_upper_plus : cfg_host_base[63:22],
                            address_low[15:0]};
          if (!write_turn) begin
            dr_valid <= 1'b1;
            drain_state <= DRAIN_OFFER;
          end
        end
        DRAIN_OFFER: begin
          if (dr_ready) begin
            dr_valid <= 1'b0;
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
  // A shadow of the staging words, kept only for the assertions: the words that hold a record
  // not yet drained, and the batches drained since the bin was opened.
  logic [255:0] check_held [2];
  logic [BATCH_W-1:0] check_drained [BINS];
  logic [BATCH_W-1:0] check_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_held[0] <= '0;
      check_held[1] <= '0;
      for (int b = 0; b < BINS; b++) begin
        check_drained[b] <= '0;
      end
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (write_go[m]) begin
          check_held[m][head_address[m]] <= 1'b1;
        end
        if (drain_read) begin
          check_held[m][{read_bin, read_beat}] <= 1'b0;
        end
        if (pf_open_req) begin
          check_held[m][4 * pf_open_bin +: 4] <= 4'h0;
        end
      end
      if (drain_accept) begin
        check_drained[drain_bin] <= check_drained[drain_bin] + BATCH_W'(1);
      end
      if (pf_open_req) begin
        check_drained[pf_open_bin] <= '0;
      end
    end
  end

  assign check_index = BATCH_W'(drain_offset) & batch_last;

  always @(posedge clk) begin
    if (rst_n) begin
      a_no_append_under_prefetch: assert (!(pf_busy && st_append_valid
                                            && st_append_bin == pf_open_bin)
                                          && !(pf_busy && append_valid
                                               && append_bin == pf_open_bin));
      a_append_allowed: assert (!st_append_valid
                                || (st_query_bin == st_append_bin && !st_busy && !st_full));
      a_staged_format: assert (!st_append_valid || st_append_record[49:40] == '0);
      a_fifo_room: assert (!(fifo_push[0] && fifo_count[0] == COUNT_W'(FIFO_DEPTH))
                           && !(fifo_push[1] && fifo_count[1] == COUNT_W'(FIFO_DEPTH)));
      a_open_settled: assert (!pf_open_req
                              || (!st_bin_draining && st_fifo_empty
                                  && check_drained[pf_open_bin] == bin_batches[pf_open_bin]));
      a_no_overwrite_0: assert (!write_go[0] || !check_held[0][head_address[0]]);
      a_no_overwrite_1: assert (!write_go[1] || !check_held[1][head_address[1]]);
      a_write_in_order_0: assert (!write_go[0] || head_address[0][1:0] == 2'd0
                                  || check_held[0][head_address[0] - 8'd1]);
      a_write_in_order_1: assert (!write_go[1] || head_address[1][1:0] == 2'd0
                                  || check_held[1][head_address[1] - 8'd1]);
      a_drain_complete: assert (!drain_accept
                                || (bin_complete[drain_bin]
                                    && check_held[0][4 * drain_bin +: 4] == 4'hf
                                    && check_held[1][4 * drain_bin +: 4] == 4'hf));
      a_drain_index: assert (!drain_accept || check_index == check_drained[drain_bin]);
      a_one_burst: assert (!(drain_accept && burst_active));
      a_done_known: assert (!dr_done_valid || |write_done_match);
      a_one_staging_read: assert (!pf_st_rd_valid || !pf_read_pending);
    end
  end

endmodule
