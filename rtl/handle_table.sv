// Handle table: 4,096 entries of 16 bits in four single-port macros, four
// entries to a word, the macro chosen by handle[1:0]. Port A (ingress) reads a
// word and takes the new word back later, and port S (scanner) does a
// compare-and-clear in three cycles. Only one ingress op per word is in
// flight and each read takes the newest queued write. A compare-and-clear
// patches its match into the copies of the ingress ops that read its word
// after it, and passes the ops held behind a stalled H3 the same way. Writes
// wait in a coalescing queue of five words per macro and use cycles with no
// read, and a read waits only when the queue could overflow.
module handle_table
  import timer_pkg::*;
#(
  parameter int PAYLOAD_W = 1 + REC_W + BIN_W + WINDOW_W
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  ha_req_valid,
  output logic                  ha_req_ready,
  input  logic [HANDLE_W-1:0]   ha_req_handle,
  input  logic [PAYLOAD_W-1:0]  ha_req_payload,
  output logic                  ha_rsp_valid,
  input  logic                  ha_rsp_ready,
  output logic [HANDLE_W-1:0]   ha_rsp_handle,
  output logic [PAYLOAD_W-1:0]  ha_rsp_payload,
  output logic [63:0]           ha_rsp_word,
  input  logic                  ha_wb_valid,
  input  logic                  ha_wb_write,
  input  logic [HANDLE_W-1:0]   ha_wb_handle,
  input  logic [63:0]           ha_wb_word,
  output logic [2:0]            ht_infl_valid,
  output logic [3*HANDLE_W-1:0] ht_infl_handle,
  input  logic                  h3_hold,
  output logic                  ht_pass_busy,
  output logic                  ht_clear_valid,
  output logic [HANDLE_W-1:0]   ht_clear_handle,

  input  logic                  hs_req_valid,
  output logic                  hs_req_ready,
  input  logic [HANDLE_W-1:0]   hs_req_handle,
  input  logic [SLOT_W-1:0]     hs_req_slot,
  input  logic [1:0]            hs_req_way,
  input  logic [2:0]            hs_req_tag,
  output logic                  hs_rsp_valid,
  output logic                  hs_rsp_match,
  output logic [2:0]            hs_rsp_tag,

  output logic                  table_clear_done
);

  localparam int BANKS = 4;
  localparam int QUEUE = 5;
  localparam int HELD = 4;
  localparam int WORD_ID_W = 10;
  localparam int FORCE_WAIT = 5;
  localparam int ISSUE_BOUND = 12;

  typedef logic [WORD_ID_W-1:0] word_id_t;

  // Word of a handle: macro index above, bank below
  function automatic word_id_t word_of(input logic [HANDLE_W-1:0] handle);
    return {table_index(handle), table_bank(handle)};
  endfunction

  function automatic logic [15:0] lane_entry(input logic [63:0] word, input logic [1:0] lane);
    return word[16 * lane +: 16];
  endfunction

  // A held copy of a word with a passing match applied
  function automatic logic [63:0] patched(input logic [63:0] word,
                                          input logic [HANDLE_W-1:0] owner,
                                          input logic clear_valid,
                                          input logic [HANDLE_W-1:0] cleared);
    logic [63:0] result;
    result = word;
    if (clear_valid && word_of(cleared) == word_of(owner)) begin
      result[16 * table_lane(cleared) +: 16] = '0;
    end
    return result;
  endfunction

  function automatic logic [QUEUE-1:0] lowest_one(input logic [QUEUE-1:0] bits);
    logic [QUEUE-1:0] hit;
    logic             found;
    hit = '0;
    found = 1'b0;
    for (int index = 0; index < QUEUE; index++) begin
      hit[index] = bits[index] && !found;
      found = found || bits[index];
    end
    return hit;
  endfunction

  function automatic logic [QUEUE-1:0] highest_one(input logic [QUEUE-1:0] bits);
    logic [QUEUE-1:0] hit;
    logic             found;
    hit = '0;
    found = 1'b0;
    for (int index = QUEUE - 1; index >= 0; index--) begin
      hit[index] = bits[index] && !found;
      found = found || bits[index];
    end
    return hit;
  endfunction

  function automatic logic [2:0] count_ones(input logic [QUEUE-1:0] bits);
    logic [2:0] total;
    total = '0;
    for (int index = 0; index < QUEUE; index++) begin
      total = total + 3'(bits[index]);
    end
    return total;
  endfunction

  // Clear after reset
  logic       clear_done;
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
      clear_address <= '0;
    end else if (!clear_done) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hff) begin
        clear_done <= 1'b1;
      end
    end
  end

  assign table_clear_done = clear_done;

  // Pipeline state
  logic                 h1_valid;
  logic [HANDLE_W-1:0]  h1_handle;
  logic [PAYLOAD_W-1:0] h1_payload;
  logic                 h1_hit;
  logic [63:0]          h1_word;
  logic                 h2_valid;
  logic [HANDLE_W-1:0]  h2_handle;
  logic [PAYLOAD_W-1:0] h2_payload;
  logic [63:0]          h2_word;

  logic [HELD-1:0]      held_valid;
  word_id_t             held_word [HELD];
  logic [1:0]           held_head;
  logic [1:0]           held_tail;

  logic                 s1_valid;
  logic [2:0]           s1_tag;
  logic [HANDLE_W-1:0]  s1_handle;
  logic [SLOT_W-1:0]    s1_slot;
  logic [1:0]           s1_way;
  logic                 s2_valid;
  logic [2:0]           s2_tag;
  logic [HANDLE_W-1:0]  s2_handle;
  logic [SLOT_W-1:0]    s2_slot;
  logic [1:0]           s2_way;
  logic [63:0]          s2_word;
  logic                 s1_pass;
  logic                 s2_pass;
  logic                 s3_pass;
  logic [HANDLE_W-1:0]  s3_handle;
  logic [3:0]           s_wait;

  logic [QUEUE-1:0]     queue_valid [BANKS];
  logic [7:0]           queue_index [BANKS][QUEUE];
  logic [63:0]          queue_data [BANKS][QUEUE];
  logic [BANKS-1:0]     a_room;
  logic [BANKS-1:0]     s_room;

  logic [63:0]          bank_read_data [BANKS];

  // Queue room. An op keeps no entry from its read on. A read on a macro
  // waits while the queued words and the enqueues of this cycle (write-back,
  // S2) and the next (one write-back, S1) could fill the queue, so that the
  // cycle without a read drains a word first. One write-back comes a cycle,
  // so the forced drains keep up with them, and port S also leaves room for
  // its own enqueue two cycles on.
  logic [2:0] enqueue_bound [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      enqueue_bound[bank] = 3'(ha_wb_valid && table_bank(ha_wb_handle) == 2'(bank))
                            + 3'(s1_valid && table_bank(s1_handle) == 2'(bank))
                            + 3'(s2_valid && table_bank(s2_handle) == 2'(bank));
      a_room[bank] = 4'(count_ones(queue_valid[bank])) + 4'(enqueue_bound[bank]) <= 4'(QUEUE - 1);
      s_room[bank] = 4'(count_ones(queue_valid[bank])) + 4'(enqueue_bound[bank]) <= 4'(QUEUE - 2);
    end
  end

  // Port A request
  logic [1:0]       a_bank;
  logic [7:0]       a_index;
  word_id_t         a_word;
  logic             h1_advance;
  logic             h1_free;
  logic             a_busy;
  logic             a_issue;
  logic [QUEUE-1:0] a_queue_hit;
  logic             a_wb_hit;
  logic             a_fwd_hit;
  logic [63:0]      a_fwd_word;

  // Port S request
  logic [1:0]       s_bank;
  logic [7:0]       s_index;
  word_id_t         s_word;
  logic             s_busy;
  logic             s_force;
  logic             s_issue;
  logic             s_queued;

  assign a_bank = table_bank(ha_req_handle);
  assign a_index = table_index(ha_req_handle);
  assign a_word = word_of(ha_req_handle);
  assign s_bank = table_bank(hs_req_handle);
  assign s_index = table_index(hs_req_handle);
  assign s_word = word_of(hs_req_handle);

  assign h1_advance = !h2_valid || ha_rsp_ready;
  assign h1_free = !h1_valid || h1_advance;

  // Word interlock. Port A may issue on the word whose write-back arrives in
  // this cycle and takes that word by bypass, so one word sustains an operation
  // every four cycles. Port S waits one more cycle and finds it queued.
  //
  // Port A does not wait for a compare-and-clear of its word in S1 or S2. It
  // reads the word before the clear is queued, and a match reaches its copy
  // by the same patch as a held op's, in H1 or H2 or at H3 in ingress.
  //
  // While ingress holds at H3 (h3_hold), the ops in H1 to H3 cannot commit, and
  // one of them may wait for the very slot that this compare-and-clear must
  // finish. Port S then ignores them and reads the word as they found it, a
  // match is patched into their copies, and ingress stays held until the
  // response has gone out.
  logic s_held_busy;

  always_comb begin
    s_busy = (s1_valid && word_of(s1_handle) == s_word)
             || (s2_valid && word_of(s2_handle) == s_word);
    a_busy = (h1_valid && word_of(h1_handle) == a_word)
             || (h2_valid && word_of(h2_handle) == a_word);
    s_held_busy = (h1_valid && word_of(h1_handle) == s_word)
                  || (h2_valid && word_of(h2_handle) == s_word);
    for (int slot = 0; slot < HELD; slot++) begin
      if (held_valid[slot] && held_word[slot] == a_word) begin
        if (!(ha_wb_valid && 2'(slot) == held_head)) begin
          a_busy = 1'b1;
        end
      end
      if (held_valid[slot] && held_word[slot] == s_word) begin
        s_held_busy = 1'b1;
      end
    end
    s_busy = s_busy || (s_held_busy && !h3_hold);
  end

  // Port S reads only from the macro, so it waits while its word is queued.
  // Ingress has priority until port S has waited FORCE_WAIT cycles. From then
  // on ingress stays off the bank until port S issues, and port S's own word
  // drains first. The force must not wait for s_busy, because ingress ops on
  // the word, one every four cycles, would keep port S busy for good.
  assign s_force = hs_req_valid && clear_done && s_wait == 4'(FORCE_WAIT);

  assign a_issue = ha_req_valid
                   && clear_done
                   && !a_busy
                   && a_room[a_bank]
                   && !(s_force && s_bank == a_bank)
                   && h1_free;
  assign ha_req_ready = a_issue;

  assign s_issue = hs_req_valid
                   && clear_done
                   && !s_busy
                   && !s_queued
                   && s_room[s_bank]
                   && !(a_issue && a_bank == s_bank);
  assign hs_req_ready = s_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_wait <= '0;
    end else if (!hs_req_valid || s_issue) begin
      s_wait <= '0;
    end else if (s_wait != 4'(FORCE_WAIT)) begin
      s_wait <= s_wait + 4'd1;
    end
  end

  // Forwarding at issue
  always_comb begin
    s_queued = 1'b0;
    for (int entry = 0; entry < QUEUE; entry++) begin
      a_queue_hit[entry] = queue_valid[a_bank][entry] && queue_index[a_bank][entry] == a_index;
      s_queued = s_queued || (queue_valid[s_bank][entry] && queue_index[s_bank][entry] == s_index);
    end
  end

  assign a_wb_hit = ha_wb_valid && ha_wb_write && word_of(ha_wb_handle) == a_word;
  assign a_fwd_hit = a_wb_hit || (a_queue_hit != '0);

  always_comb begin
    a_fwd_word = '0;
    for (int entry = 0; entry < QUEUE; entry++) begin
      a_fwd_word = a_fwd_word | (queue_data[a_bank][entry] & {64{a_queue_hit[entry]}});
    end
    if (a_wb_hit) begin
      a_fwd_word = ha_wb_word;
    end
  end

  // H1 and H2. H1 keeps its word in h1_word after its first cycle, because a
  // later access to the same macro replaces the read data.
  logic [63:0] h1_word_now;

  assign h1_word_now = patched(h1_hit ? h1_word : bank_read_data[table_bank(h1_handle)],
                               h1_handle, ht_clear_valid, ht_clear_handle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h1_valid <= 1'b0;
      h2_valid <= 1'b0;
    end else begin
      if (a_issue) begin
        h1_valid <= 1'b1;
      end else if (h1_advance) begin
        h1_valid <= 1'b0;
      end
      if (h1_valid && h1_advance) begin
        h2_valid <= 1'b1;
      end else if (ha_rsp_ready) begin
        h2_valid <= 1'b0;
      end
    end
  end

  // The issue decision arrives late, so it drives one clock gate for the
  // request copy rather than every flop of it.
  logic h1_clk;

  clock_gate u_h1_gate (
    .clk       (clk),
    .enable    (a_issue),
    .scan_en   (scan_en),
    .gated_clk (h1_clk)
  );

  always_ff @(posedge h1_clk) begin
    h1_handle <= ha_req_handle;
    h1_payload <= ha_req_payload;
  end

  always_ff @(posedge clk) begin
    if (a_issue) begin
      h1_hit <= a_fwd_hit;
      h1_word <= a_fwd_word;
    end else if (h1_valid && !h1_advance) begin
      h1_hit <= 1'b1;
      h1_word <= h1_word_now;
    end
    if (h1_valid && h1_advance) begin
      h2_handle <= h1_handle;
      h2_payload <= h1_payload;
      h2_word <= h1_word_now;
    end else begin
      h2_word <= patched(h2_word, h2_handle, ht_clear_valid, ht_clear_handle);
    end
  end

  assign ha_rsp_valid = h2_valid;
  assign ha_rsp_handle = h2_handle;
  assign ha_rsp_payload = h2_payload;
  assign ha_rsp_word = h2_word;

  // Words past H2, held until their write-back, which comes in order
  logic held_push;

  assign held_push = h2_valid && ha_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_head <= '0;
      held_tail <= '0;
    end else begin
      if (held_push) begin
        held_tail <= held_tail + 2'd1;
      end
      if (ha_wb_valid) begin
        held_head <= held_head + 2'd1;
      end
      for (int slot = 0; slot < HELD; slot++) begin
        if (held_push && 2'(slot) == held_tail) begin
          held_valid[slot] <= 1'b1;
        end else if (ha_wb_valid && 2'(slot) == held_head) begin
          held_valid[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < HELD; slot++) begin
      if (held_push && 2'(slot) == held_tail) begin
        held_word[slot] <= word_of(h2_handle);
      end
    end
  end

  // Commands in H0 to H2, for the port ordering rule
  assign ht_infl_valid[0] = ha_req_valid && ha_req_payload[0];
  assign ht_infl_valid[1] = h1_valid && h1_payload[0];
  assign ht_infl_valid[2] = h2_valid && h2_payload[0];
  assign ht_infl_handle = {h2_handle, h1_handle, ha_req_handle};

  // Port S pipeline: read, compare, respond
  logic [63:0] s1_word_now;
  logic [15:0] s2_entry;
  logic        s2_match;
  logic [63:0] s2_clear_word;

  assign s1_word_now = bank_read_data[table_bank(s1_handle)];
  assign s2_entry = lane_entry(s2_word, table_lane(s2_handle));
  assign s2_match = s2_valid
                    && ent_is_near(s2_entry)
                    && ent_slot(s2_entry) == s2_slot
                    && ent_way(s2_entry) == s2_way;

  always_comb begin
    s2_clear_word = s2_word;
    s2_clear_word[16 * table_lane(s2_handle) +: 16] = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      hs_rsp_valid <= 1'b0;
      s1_pass <= 1'b0;
      s2_pass <= 1'b0;
      s3_pass <= 1'b0;
    end else begin
      s1_valid <= s_issue;
      s2_valid <= s1_valid;
      hs_rsp_valid <= s2_valid;
      s1_pass <= s_issue && h3_hold;
      s2_pass <= s1_pass;
      s3_pass <= s2_pass;
    end
  end

  assign ht_pass_busy = s1_pass || s2_pass || s3_pass;
  assign ht_clear_valid = hs_rsp_valid && hs_rsp_match;
  assign ht_clear_handle = s3_handle;

  always_ff @(posedge clk) begin
    if (s_issue) begin
      s1_tag <= hs_req_tag;
      s1_handle <= hs_req_handle;
      s1_slot <= hs_req_slot;
      s1_way <= hs_req_way;
    end
    if (s1_valid) begin
      s2_tag <= s1_tag;
      s2_handle <= s1_handle;
      s2_slot <= s1_slot;
      s2_way <= s1_way;
      s2_word <= s1_word_now;
    end
    hs_rsp_match <= s2_match;
    hs_rsp_tag <= s2_tag;
    s3_handle <= s2_handle;
  end

  // Macro ports and write queues
  logic                 a_enqueue_valid;
  logic [1:0]           a_enqueue_bank;
  logic [7:0]           a_enqueue_index;
  logic                 s_enqueue_valid;
  logic [1:0]           s_enqueue_bank;
  logic [7:0]           s_enqueue_index;

  assign a_enqueue_valid = ha_wb_valid && ha_wb_write;
  assign a_enqueue_bank = table_bank(ha_wb_handle);
  assign a_enqueue_index = table_index(ha_wb_handle);
  assign s_enqueue_valid = s2_match;
  assign s_enqueue_bank = table_bank(s2_handle);
  assign s_enqueue_index = table_index(s2_handle);

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_port
    logic             a_use;
    logic             s_use;
    logic             drain;
    logic [QUEUE-1:0] own_match;
    logic [QUEUE-1:0] own_word;
    logic [QUEUE-1:0] first;
    logic [QUEUE-1:0] drain_select;
    logic [7:0]       drain_index;
    logic [63:0]      drain_data;
    logic             a_enqueue;
    logic             s_enqueue;
    logic [QUEUE-1:0] a_coalesce;
    logic [QUEUE-1:0] s_coalesce;
    logic [QUEUE-1:0] a_place;
    logic [QUEUE-1:0] s_place;
    logic [QUEUE-1:0] entry_write;
    logic             macro_enable;
    logic             macro_write;
    logic [7:0]       macro_address;
    logic [63:0]      macro_write_data;

    assign a_use = a_issue && a_bank == 2'(bank);
    assign s_use = s_issue && s_bank == 2'(bank);

    // A write drains in any cycle without a read. Once the queue could
    // overflow, reads stop on this bank, which forces the write.
    assign drain = clear_done && !a_use && !s_use && queue_valid[bank] != '0;

    // The entries that hold port S's word are found a cycle ahead, against
    // this cycle's request. That is exact whenever the force is on, because a
    // forced request has waited, so it has not changed since the last edge.
    always_ff @(posedge clk) begin
      for (int entry = 0; entry < QUEUE; entry++) begin
        if (a_place[entry]) begin
          own_match[entry] <= a_enqueue_index == s_index;
        end else if (s_place[entry]) begin
          own_match[entry] <= s_enqueue_index == s_index;
        end else begin
          own_match[entry] <= queue_index[bank][entry] == s_index;
        end
      end
    end

    assign own_word = queue_valid[bank] & own_match;
    assign first = (s_force && s_bank == 2'(bank) && own_word != '0) ? own_word
                                                                     : lowest_one(queue_valid[bank]);
    assign drain_select = first & {QUEUE{drain}};

    // The macro ignores address and data in a cycle without access, so the
    // first entry is presented without waiting for the drain decision.
    always_comb begin
      drain_index = '0;
      drain_data = '0;
      for (int entry = 0; entry < QUEUE; entry++) begin
        drain_index = drain_index | (queue_index[bank][entry] & {8{first[entry]}});
        drain_data = drain_data | (queue_data[bank][entry] & {64{first[entry]}});
      end
    end

    // Enqueue, coalescing with a queued write of the same word
    assign a_enqueue = a_enqueue_valid && a_enqueue_bank == 2'(bank);
    assign s_enqueue = s_enqueue_valid && s_enqueue_bank == 2'(bank);

    always_comb begin
      for (int entry = 0; entry < QUEUE; entry++) begin
        a_coalesce[entry] = a_enqueue
                            && queue_valid[bank][entry]
                            && queue_index[bank][entry] == a_enqueue_index;
        s_coalesce[entry] = s_enqueue
                            && queue_valid[bank][entry]
                            && queue_index[bank][entry] == s_enqueue_index;
      end
      a_place = a_coalesce;
      s_place = s_coalesce;
      if (a_enqueue && a_coalesce == '0) begin
        a_place = lowest_one(~queue_valid[bank]);
      end
      if (s_enqueue && s_coalesce == '0) begin
        s_place = highest_one(~queue_valid[bank]);
      end
    end

    assign entry_write = a_place | s_place;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[bank] <= '0;
      end else begin
        queue_valid[bank] <= (queue_valid[bank] & ~drain_select) | entry_write;
      end
    end

    for (genvar entry = 0; entry < QUEUE; entry++) begin : queue_entry
      logic        entry_clk;
      logic [7:0]  stored_index;
      logic [63:0] stored_data;

      clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (entry_write[entry]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (a_place[entry]) begin
          stored_index <= a_enqueue_index;
          stored_data <= ha_wb_word;
        end else begin
          stored_index <= s_enqueue_index;
          stored_data <= s2_clear_word;
        end
      end

      assign queue_index[bank][entry] = stored_index;
      assign queue_data[bank][entry] = stored_data;
    end

    // Macro
    always_comb begin
      macro_enable = !clear_done || a_use || s_use || drain;
      macro_write = !clear_done || drain;
      if (!clear_done) begin
        macro_address = clear_address;
      end else if (a_use) begin
        macro_address = a_index;
      end else if (s_use) begin
        macro_address = s_index;
      end else begin
        macro_address = drain_index;
      end
      macro_write_data = clear_done ? drain_data : '0;
    end

    if (bank == 0) begin : macro_0
      sram_1p_256x64 u_bank0 (
        .clk          (clk),
        .enable       (macro_enable),
        .write_enable (macro_write),
        .address      (macro_address),
        .write_data   (macro_write_data),
        .read_data    (bank_read_data[bank])
      );
    end else if (bank == 1) begin : macro_1
      sram_1p_256x64 u_bank1 (
        .clk          (clk),
        .enable       (macro_enable),
        .write_enable (macro_write),
        .address      (macro_address),
        .write_data   (macro_write_data),
        .read_data    (bank_read_data[bank])
      );
    end else if (bank == 2) begin : macro_2
      sram_1p_256x64 u_bank2 (
        .clk          (clk),
        .enable       (macro_enable),
        .write_enable (macro_write),
        .address      (macro_address),
        .write_data   (macro_write_data),
        .read_data    (bank_read_data[bank])
      );
    end else begin : macro_3
      sram_1p_256x64 u_bank3 (
        .clk          (clk),
        .enable       (macro_enable),
        .write_enable (macro_write),
        .address      (macro_address),
        .write_data   (macro_write_data),
        .read_data    (bank_read_data[bank])
      );
    end

    // Queue invariants
    logic [QUEUE-1:0] own_exact;

    always_comb begin
      for (int entry = 0; entry < QUEUE; entry++) begin
        own_exact[entry] = queue_valid[bank][entry] && queue_index[bank][entry] == s_index;
      end
    end

    a_queue_unique: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(a_coalesce) && $onehot0(s_coalesce));
    a_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
      (a_enqueue -> a_place != '0) && (s_enqueue -> s_place != '0) && ((a_place & s_place) == '0));
    a_queue_bound: assert property (@(posedge clk) disable iff (!rst_n)
      4'(count_ones(queue_valid[bank])) + 4'(a_enqueue) + 4'(s_enqueue) <= 4'(QUEUE));
    a_own_match: assert property (@(posedge clk) disable iff (!rst_n)
      s_force |-> own_word == own_exact);
  end

  // At most one operation per word is in flight
  word_id_t         flight_word [HELD + 4];
  logic [HELD+3:0]  flight_valid;

  always_comb begin
    flight_word[0] = word_of(h1_handle);
    flight_word[1] = word_of(h2_handle);
    flight_word[2] = word_of(s1_handle);
    flight_word[3] = word_of(s2_handle);
    flight_valid[3:0] = {s2_valid, s1_valid, h2_valid, h1_valid};
    for (int slot = 0; slot < HELD; slot++) begin
      flight_word[4 + slot] = held_word[slot];
      flight_valid[4 + slot] = held_valid[slot];
    end
  end

  // A compare-and-clear that passed the ops held at H3 is one exception, and
  // an op that issued in the last cycle behind a compare-and-clear in S1 the
  // other
  logic [HELD+3:0] flight_pass;

  assign flight_pass = {{HELD{1'b0}}, s2_pass, s1_pass, 2'b00};

  for (genvar first = 0; first < HELD + 4; first++) begin : flight_check
    for (genvar second = first + 1; second < HELD + 4; second++) begin : against
      a_one_per_word: assert property (@(posedge clk) disable iff (!rst_n)
        !(flight_valid[first] && flight_valid[second] && flight_word[first] == flight_word[second]
          && !flight_pass[first] && !flight_pass[second]
          && !(first == 0 && second == 3 && $past(a_issue))));
    end
  end

  // A compare-and-clear reads the word that a held operation of the word
  // holds, with every earlier patch, so a second one on the word never
  // brings back an entry that the first has cleared
  a_pass_current_h2: assert property (@(posedge clk) disable iff (!rst_n)
    s2_valid && h2_valid && word_of(h2_handle) == word_of(s2_handle) |-> s2_word == h2_word);
  a_pass_current_h1: assert property (@(posedge clk) disable iff (!rst_n)
    s2_valid && h1_valid && h1_hit && word_of(h1_handle) == word_of(s2_handle) |-> s2_word == h1_word);

  // Nothing commits at H3 in a cycle that lets port S pass, nor while a
  // passing operation is out
  a_hold_no_retire: assert property (@(posedge clk) disable iff (!rst_n)
    h3_hold |=> !ha_wb_valid);
  a_pass_no_retire: assert property (@(posedge clk) disable iff (!rst_n)
    ht_pass_busy |=> !ha_wb_valid);

  // Write-backs come in order, one per word past H2
  a_wb_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    ha_wb_valid |-> held_valid[held_head] && held_word[held_head] == word_of(ha_wb_handle));
  a_held_room: assert property (@(posedge clk) disable iff (!rst_n)
    held_push |-> !held_valid[held_tail] || ha_wb_valid && held_head == held_tail);

  // A compare-and-clear issues at most ISSUE_BOUND cycles after it is
  // offered. Once forced it can still wait 7 cycles for an op of its word in
  // H1 behind three others and an H3 hold that it could not pass: four
  // commits, the write-back and the drain of that op's word.
  logic [3:0] s_age;

  always_ff @(posedge clk) begin
    if (!rst_n || !hs_req_valid || s_issue) begin
      s_age <= '0;
    end else begin
      s_age <= s_age + 4'd1;
    end
  end

  a_scan_issue_bound: assert property (@(posedge clk) disable iff (!rst_n)
    hs_req_valid |-> s_age <= 4'(ISSUE_BOUND));

  // Requests hold until taken
  a_req_stable: assert property (@(posedge clk) disable iff (!rst_n)
    ha_req_valid && !ha_req_ready |=> ha_req_valid && $stable(ha_req_handle) && $stable(ha_req_payload));
  a_scan_req_stable: assert property (@(posedge clk) disable iff (!rst_n)
    hs_req_valid && !hs_req_ready |=> hs_req_valid && $stable(hs_req_handle) && $stable(hs_req_tag));

endmodule
