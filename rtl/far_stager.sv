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
  localparam int FIFO_DEPTH = 128;
  localparam int FIFO_FILLING = 118;
  localparam int HEAD_DEPTH = 4;
  localparam int QUEUE_ADDRESS_W = $clog2(FIFO_DEPTH);
  localparam int COUNT_W = $clog2(FIFO_DEPTH + 1);
  localparam int SEQUENCE_W = COUNT_W;
  localparam int WRITES_IN_FLIGHT = 4;
  localparam int STAGED_W = 54;
  localparam int ENTRY_W = STAGED_W + 8;
  localparam int CLOSES_W = $clog2(FIFO_DEPTH / 4 + 1);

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
  // Record positions alternate between the staging macros, so the two FIFOs can both write in a
  // cycle, which leaves room for the four cycles of every drain. Each FIFO keeps its records in a
  // two-port macro and its oldest ones in a head buffer of flops. A record goes straight to the
  // head buffer when nothing older is in the macro or on its way out of it.
  logic [1:0] fifo_push;
  logic [1:0] fifo_pop;
  logic [1:0] fifo_empty;
  logic [1:0] fifo_crowded;
  logic [COUNT_W-1:0] fifo_count [2];
  logic [SEQUENCE_W-1:0] push_sequence [2];
  logic [SEQUENCE_W-1:0] pop_sequence [2];
  logic [STAGED_W-1:0] head_record [2];
  logic [7:0] head_address [2];
  logic [BIN_W-1:0] head_bin [2];

  for (genvar m = 0; m < 2; m++) begin : g_fifo
    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] stored;
    logic [SEQUENCE_W-1:0] pushes;
    logic [SEQUENCE_W-1:0] pops;
    logic [QUEUE_ADDRESS_W-1:0] write_pointer;
    logic [QUEUE_ADDRESS_W-1:0] read_pointer;
    logic bypass;
    logic store;
    logic fetch;
    logic insert;

    // Queue macro with registered inputs
    logic queue_write;
    logic [QUEUE_ADDRESS_W-1:0] queue_write_address;
    logic [ENTRY_W-1:0] queue_write_data;
    logic queue_read;
    logic [QUEUE_ADDRESS_W-1:0] queue_read_address;
    logic [63:0] queue_read_data;
    logic queue_returning;

    // Head buffer
    logic [2:0] buffer_count;
    logic [1:0] buffer_write_pointer;
    logic [1:0] buffer_read_pointer;
    logic [ENTRY_W-1:0] buffer [HEAD_DEPTH];
    logic [ENTRY_W-1:0] insert_entry;

    assign fifo_push[m] = append_valid && append_fill[0] == 1'(m);

    // A read is started only while the head buffer has room for it without counting this cycle's
    // pop, which keeps the write arbitration out of the read request.
    assign bypass = fifo_push[m]
                    && stored == '0
                    && !queue_read
                    && !queue_returning
                    && buffer_count != 3'(HEAD_DEPTH);
    assign store = fifo_push[m] && !bypass;
    assign fetch = stored != '0
                   && 3'(buffer_count + 3'(queue_read) + 3'(queue_returning)) < 3'(HEAD_DEPTH);
    assign insert = bypass || queue_returning;
    assign insert_entry = queue_returning ? queue_read_data[ENTRY_W-1:0]
                                          : {append_bin, append_fill[2:1], append_record};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        stored <= '0;
        pushes <= '0;
        pops <= '0;
        write_pointer <= '0;
        read_pointer <= '0;
        queue_write <= 1'b0;
        queue_read <= 1'b0;
        queue_returning <= 1'b0;
        buffer_count <= '0;
        buffer_write_pointer <= '0;
        buffer_read_pointer <= '0;
      end else begin
        count <= count + COUNT_W'(fifo_push[m]) - COUNT_W'(fifo_pop[m]);
        stored <= stored + COUNT_W'(store) - COUNT_W'(fetch);
        pushes <= pushes + SEQUENCE_W'(fifo_push[m]);
        pops <= pops + SEQUENCE_W'(fifo_pop[m]);
        write_pointer <= write_pointer + QUEUE_ADDRESS_W'(store);
        read_pointer <= read_pointer + QUEUE_ADDRESS_W'(fetch);
        queue_write <= store;
        queue_read <= fetch;
        queue_returning <= queue_read;
        buffer_count <= buffer_count + 3'(insert) - 3'(fifo_pop[m]);
        buffer_write_pointer <= buffer_write_pointer + 2'(insert);
        buffer_read_pointer <= buffer_read_pointer + 2'(fifo_pop[m]);
      end
    end

    always_ff @(posedge clk) begin
      if (store) begin
        queue_write_address <= write_pointer;
        queue_write_data <= {append_bin, append_fill[2:1], append_record};
      end
      if (fetch) begin
        queue_read_address <= read_pointer;
      end
    end

    sram_2p_128x64 u_queue (
      .clk           (clk),
      .read_enable   (queue_read),
      .read_address  (queue_read_address),
      .read_data     (queue_read_data),
      .write_enable  (queue_write),
      .write_address (queue_write_address),
      .write_data    (64'(queue_write_data))
    );

    for (genvar e = 0; e < HEAD_DEPTH; e++) begin : g_entry
      always_ff @(posedge clk) begin
        if (insert && buffer_write_pointer == 2'(e)) begin
          buffer[e] <= insert_entry;
        end
      end
    end

    // The append in the register enters its FIFO at the end of this cycle, so a FIFO counts as
    // full one entry early.
    assign fifo_empty[m] = buffer_count == '0;
    assign fifo_crowded[m] = count + COUNT_W'(fifo_push[m]) >= COUNT_W'(FIFO_DEPTH);
    assign fifo_count[m] = count;
    assign push_sequence[m] = pushes;
    assign pop_sequence[m] = pops;
    assign head_record[m] = buffer[buffer_read_pointer][STAGED_W-1:0];
    assign head_address[m] = buffer[buffer_read_pointer][ENTRY_W-1:STAGED_W];
    assign head_bin[m] = buffer[buffer_read_pointer][ENTRY_W-1:STAGED_W+2];

    always @(posedge clk) begin
      if (rst_n) begin
        a_head_room: assert (!insert || buffer_count != 3'(HEAD_DEPTH) || fifo_pop[m]);
        a_head_pop: assert (!fifo_pop[m] || buffer_count != '0);
        a_queue_room: assert (!store || stored != COUNT_W'(FIFO_DEPTH));
      end
    end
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
  // A bin's youngest record in each FIFO is marked by the push count after it, and the mark holds
  // until the pop count reaches it. Records queued before the bin becomes the one to open are
  // not told apart, so all of them are marked then.
  logic [BIN_W-1:0] open_bin_seen;
  logic open_bin_changed;
  logic [1:0] open_mark_valid;
  logic [SEQUENCE_W-1:0] open_mark [2];

  assign open_bin_changed = pf_open_bin != open_bin_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_bin_seen <= '0;
    end else begin
      open_bin_seen <= pf_open_bin;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_open
    logic push_hit;
    logic [SEQUENCE_W-1:0] pushes_next;
    logic [SEQUENCE_W-1:0] pops_next;
    logic [COUNT_W-1:0] count_next;

    assign push_hit = fifo_push[m] && append_bin == pf_open_bin;
    assign pushes_next = push_sequence[m] + SEQUENCE_W'(fifo_push[m]);
    assign pops_next = pop_sequence[m] + SEQUENCE_W'(fifo_pop[m]);
    assign count_next = fifo_count[m] + COUNT_W'(fifo_push[m]) - COUNT_W'(fifo_pop[m]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open_mark_valid[m] <= 1'b0;
        open_mark[m] <= '0;
      end else begin
        if (open_bin_changed) begin
          open_mark_valid[m] <= count_next != '0;
          open_mark[m] <= pushes_next;
        end else if (push_hit) begin
          open_mark_valid[m] <= 1'b1;
          open_mark[m] <= pushes_next;
        end else if (pops_next == open_mark[m]) begin
          open_mark_valid[m] <= 1'b0;
        end
      end
    end
  end

  assign st_fifo_empty = !(append_valid && append_bin == pf_open_bin)
                         && !open_bin_changed
                         && !(|open_mark_valid);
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
  logic [CLOSES_W-1:0] closes_queued [BINS];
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
  // still in the FIFO of macro 1, and those are already in the batch count. Each bin counts them
  // from their push to their pop. The index is the count less one less those, which is the count
  // plus the complement of their number.
  for (genvar b = 0; b < BINS; b++) begin : g_close
    logic queued;
    logic written;
    logic [CLOSES_W-1:0] closes;

    assign queued = fifo_push[1] && append_closes && append_select[b];
    assign written = fifo_pop[1] && head_address[1] == {BIN_W'(b), 2'd3};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        closes <= '0;
      end else if (queued != written) begin
        closes <= queued ? closes + CLOSES_W'(1) : closes - CLOSES_W'(1);
      end
    end

    assign closes_queued[b] = closes;
  end

  assign later_closed = BATCH_W'(closes_queued[drain_bin]);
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
  logic [8:0] check_queued [BINS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_held[0] <= '0;
      check_held[1] <= '0;
      for (int b = 0; b < BINS; b++) begin
        check_drained[b] <= '0;
        check_queued[b] <= '0;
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
      for (int b = 0; b < BINS; b++) begin
        check_queued[b] <= check_queued[b]
                           + 9'(fifo_push[0] && append_bin == BIN_W'(b))
                           + 9'(fifo_push[1] && append_bin == BIN_W'(b))
                           - 9'(fifo_pop[0] && head_bin[0] == BIN_W'(b))
                           - 9'(fifo_pop[1] && head_bin[1] == BIN_W'(b));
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
                                  && check_queued[pf_open_bin] == '0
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
