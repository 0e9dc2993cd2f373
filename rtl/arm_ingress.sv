// Ingress pipeline: arm and cancel commands and refill records become one
// handle-table read-modify-write each. A refill offered by the prefetch engine
// goes first. The old entry and the live counter decide the new entry and the
// action in H2 (near insert, far append, late record, or nothing), H3 commits it
// to the occupancy array, the stager or the expiry queue, and H4 returns the new
// word to the table and sends a near record to the wheel crossbar.
module arm_ingress
  import timer_pkg::*;
#(
  localparam int PAYLOAD_W = 1 + REC_W + BIN_W + WINDOW_W,
  localparam int INFLIGHT = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      reset_ahead_n,
  input  logic                      scan_en,

  input  logic                      arm_valid,
  output logic                      arm_ready,
  input  logic [63:0]               arm_data,
  input  logic                      cfg_enable,
  input  logic                      table_clear_done,
  input  logic [TIME_W-1:0]         now,
  input  logic [TIME_W-1:0]         cursor_time,
  input  logic [WINDOW_W-1:0]       pf_w,

  input  logic                      rf_valid,
  output logic                      rf_ready,
  input  logic [REC_W-1:0]          rf_record,
  input  logic [BIN_W-1:0]          rf_bin,
  input  logic [WINDOW_W-1:0]       rf_window,
  output logic                      refill_inflight,
  output logic                      h3_far_stale,

  output logic                      ha_req_valid,
  input  logic                      ha_req_ready,
  output logic [HANDLE_W-1:0]       ha_req_handle,
  output logic [PAYLOAD_W-1:0]      ha_req_payload,
  input  logic                      ha_rsp_valid,
  output logic                      ha_rsp_ready,
  input  logic [HANDLE_W-1:0]       ha_rsp_handle,
  input  logic [PAYLOAD_W-1:0]      ha_rsp_payload,
  input  logic [63:0]               ha_rsp_word,
  output logic                      ha_wb_valid,
  output logic                      ha_wb_write,
  output logic [HANDLE_W-1:0]       ha_wb_handle,
  output logic [63:0]               ha_wb_word,
  input  logic [2:0]                ht_infl_valid,
  input  logic [3*HANDLE_W-1:0]     ht_infl_handle,
  output logic                      h3_hold,
  input  logic                      ht_pass_busy,
  input  logic                      ht_clear_valid,
  input  logic [HANDLE_W-1:0]       ht_clear_handle,

  output logic [SLOT_W-1:0]         oc_alloc_slot,
  input  logic [1:0]                oc_alloc_way,
  input  logic                      oc_alloc_full,
  output logic                      oc_alloc_set,
  output logic                      oc_clr_a_valid,
  output logic [SLOT_W-1:0]         oc_clr_a_slot,
  output logic [1:0]                oc_clr_a_way,

  output logic                      xb_wr_valid,
  output logic [SLOT_W-1:0]         xb_wr_slot,
  output logic [1:0]                xb_wr_way,
  output logic [REC_W-1:0]          xb_wr_record,

  output logic [BIN_W-1:0]          st_query_bin,
  input  logic                      st_busy,
  input  logic                      st_full,
  output logic                      st_append_valid,
  output logic [BIN_W-1:0]          st_append_bin,
  output logic [REC_W-1:0]          st_append_record,

  output logic                      eq_push_valid,
  output logic [REC_W-1:0]          eq_push_record,
  input  logic                      eq_room,
  output logic                      acc_valid,
  output logic [HANDLE_W-1:0]       acc_handle,
  output logic [INFLIGHT-1:0]       infl_valid,
  output logic [INFLIGHT*HANDLE_W-1:0] infl_handle,

  output logic                      cnt_arm,
  output logic                      cnt_cancel,
  output logic                      cnt_bad_cmd,
  output logic                      cnt_late,
  output logic                      cnt_slot_full,
  output logic                      cnt_bin_full,
  output logic                      cnt_refill
);

  localparam int REFILL_W = REC_W + BIN_W + WINDOW_W;

  typedef enum logic [2:0] {
    ACT_NONE,
    ACT_IDLE,
    ACT_LATE,
    ACT_NEAR,
    ACT_FAR
  } action_t;

  // What H2 found, held in H3 until it commits. The action is decoded from
  // these flags at H3, so that H2 ends at its compares.
  typedef struct packed {
    logic [HANDLE_W-1:0] handle;
    logic                placed;
    logic                was_late;
    logic                is_near;
    logic                is_arm;
    logic                is_cancel;
    logic                is_refill;
    logic [TIME_W-1:0]   deadline;
    logic [1:0]          timer_type;
    logic                fits;
    logic                same_bin;
    logic [BIN_W-1:0]    last_bin;
  } decision_t;

  // Bin and entry of a far decision: FAR in its own window's bin while that
  // lies within 63 windows of pf_w, else FARX in the last bin of the ring
  function automatic logic [BIN_W-1:0] far_bin(input logic fits,
                                               input logic [BIN_W-1:0] window_bin,
                                               input logic [BIN_W-1:0] last_bin);
    return fits ? window_bin : last_bin;
  endfunction

  function automatic logic [15:0] far_entry(input logic fits,
                                            input logic keepalive,
                                            input logic [13:0] deadline,
                                            input logic [BIN_W-1:0] last_bin);
    return fits ? make_far(keepalive, deadline[13:8], deadline[7:0]) : make_farx(last_bin);
  endfunction

  function automatic action_t action_of(input logic is_cancel,
                                        input logic placed,
                                        input logic was_late,
                                        input logic near);
    action_t decided;
    if (is_cancel) begin
      decided = ACT_IDLE;
    end else if (!placed) begin
      decided = ACT_NONE;
    end else if (was_late) begin
      decided = ACT_LATE;
    end else if (near) begin
      decided = ACT_NEAR;
    end else begin
      decided = ACT_FAR;
    end
    return decided;
  endfunction

  function automatic logic cmd_is_good(input logic [63:0] command);
    logic [1:0] timer_type;
    timer_type = cmd_type(command);
    return (cmd_op(command) == OP_ARM || cmd_op(command) == OP_CANCEL)
           && (timer_type == TYPE_RETRANSMIT || timer_type == TYPE_KEEPALIVE);
  endfunction

  function automatic logic [15:0] lane_entry(input logic [63:0] word, input logic [1:0] lane);
    return word[16 * lane +: 16];
  endfunction

  // Unsigned a < b as a log-depth tree, so that the compares below do not
  // become ripple chains. Bits above the operands are padded as equal.
  function automatic logic unsigned_below(input logic [38:0] a, input logic [38:0] b);
    logic [63:0] less;
    logic [63:0] equal;
    less = '0;
    equal = '1;
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      less[bit_index] = !a[bit_index] && b[bit_index];
      equal[bit_index] = a[bit_index] == b[bit_index];
    end
    for (int step = 1; step < 64; step = step * 2) begin
      for (int low = 0; low + step < 64; low = low + 2 * step) begin
        less[low] = less[low + step] || (equal[low + step] && less[low]);
        equal[low] = equal[low + step] && equal[low];
      end
    end
    return less[0];
  endfunction

  // a + b in four 10-bit chunks, each added for both carries in and then
  // selected, so that the deadline adder is not one 40-bit carry chain
  function automatic logic [TIME_W-1:0] time_sum(input logic [TIME_W-1:0] a, input logic [TIME_W-1:0] b);
    logic [TIME_W-1:0] sum;
    logic              carry;
    logic [10:0]       without_carry;
    logic [10:0]       with_carry;
    carry = 1'b0;
    for (int chunk = 0; chunk < TIME_W / 10; chunk++) begin
      without_carry = {1'b0, a[10 * chunk +: 10]} + {1'b0, b[10 * chunk +: 10]};
      with_carry = {1'b0, a[10 * chunk +: 10]} + {1'b0, b[10 * chunk +: 10]} + 11'd1;
      sum[10 * chunk +: 10] = carry ? with_carry[9:0] : without_carry[9:0];
      carry = carry ? with_carry[10] : without_carry[10];
    end
    return sum;
  endfunction

  // Time a lies before time b, modulo 2^40 (the sign of a - b)
  function automatic logic time_before(input logic [TIME_W-1:0] a, input logic [TIME_W-1:0] b);
    return a[TIME_W-1] ^ b[TIME_W-1] ^ unsigned_below(a[TIME_W-2:0], b[TIME_W-2:0]);
  endfunction

  // Window a lies before window b, modulo 2^32
  function automatic logic window_before(input logic [WINDOW_W-1:0] a, input logic [WINDOW_W-1:0] b);
    return a[WINDOW_W-1] ^ b[WINDOW_W-1]
           ^ unsigned_below(39'(a[WINDOW_W-2:0]), 39'(b[WINDOW_W-2:0]));
  endfunction

  // I0: arm port. The skid's second entry is the last command taken, which we
  // keep here for the port ordering rule.
  logic                cmd_valid;
  logic [63:0]         cmd_data;
  logic                cmd_pop;
  logic                arm_push;
  logic                arm_skid_ready;
  logic [1:0]          arm_count;
  logic [1:0]          arm_count_next;
  logic                last_good;
  logic [HANDLE_W-1:0] last_handle;

  assign arm_push = arm_valid && arm_ready;

  skid_buffer #(
    .WIDTH(64)
  ) u_arm_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (arm_push),
    .in_ready  (arm_skid_ready),
    .in_data   (arm_data),
    .out_valid (cmd_valid),
    .out_ready (cmd_pop),
    .out_data  (cmd_data)
  );

  assign arm_count_next = arm_count + 2'(arm_push) - 2'(cmd_pop && cmd_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_count <= '0;
      arm_ready <= 1'b0;
    end else begin
      arm_count <= arm_count_next;
      arm_ready <= reset_ahead_n && cfg_enable && table_clear_done && arm_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (arm_push) begin
      last_good <= cmd_is_good(arm_data);
      last_handle <= cmd_handle(arm_data);
    end
  end

  assign acc_valid = arm_push && cmd_is_good(arm_data);
  assign acc_handle = cmd_handle(arm_data);

  // Refill input
  logic                refill_valid;
  logic [REFILL_W-1:0] refill_data;
  logic                refill_pop;

  skid_buffer #(
    .WIDTH(REFILL_W)
  ) u_refill_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rf_valid),
    .in_ready  (rf_ready),
    .in_data   ({rf_window, rf_bin, rf_record}),
    .out_valid (refill_valid),
    .out_ready (refill_pop),
    .out_data  (refill_data)
  );

  // I1: select and decode, refill first
  logic                 i1_valid;
  logic [HANDLE_W-1:0]  i1_handle;
  logic [PAYLOAD_W-1:0] i1_payload;
  logic                 i1_load;
  logic                 cmd_good;
  logic                 take_refill;
  logic                 take_cmd;
  logic                 drop_cmd;
  logic [TIME_W-1:0]    cmd_deadline;
  logic [REC_W-1:0]     cmd_record;

  assign i1_load = !i1_valid || ha_req_ready;
  assign cmd_good = cmd_is_good(cmd_data);
  assign take_refill = refill_valid && i1_load;
  assign take_cmd = !refill_valid && cmd_valid && cmd_good && i1_load;
  assign drop_cmd = !refill_valid && cmd_valid && !cmd_good;
  assign cmd_pop = take_cmd || drop_cmd;
  assign refill_pop = take_refill;

  // A command travels as a record with its operation in the status field
  assign cmd_deadline = time_sum(now, cmd_timeout(cmd_data));
  assign cmd_record = make_record(cmd_handle(cmd_data), cmd_type(cmd_data), cmd_op(cmd_data), cmd_deadline);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_valid <= 1'b0;
    end else if (i1_load) begin
      i1_valid <= take_refill || take_cmd;
    end
  end

  // The load depends on ha_req_ready, which comes late from the table's issue
  // decision, so it drives one clock gate rather than every data flop.
  logic i1_clk;

  clock_gate u_i1_gate (
    .clk       (clk),
    .enable    (take_refill || take_cmd),
    .scan_en   (scan_en),
    .gated_clk (i1_clk)
  );

  always_ff @(posedge i1_clk) begin
    if (refill_valid) begin
      i1_handle <= rec_handle(refill_data[REC_W-1:0]);
      i1_payload <= {refill_data, 1'b0};
    end else begin
      i1_handle <= cmd_handle(cmd_data);
      i1_payload <= {WINDOW_W'(0), BIN_W'(0), cmd_record, 1'b1};
    end
  end

  assign ha_req_valid = i1_valid;
  assign ha_req_handle = i1_handle;
  assign ha_req_payload = i1_payload;

  // Refills between I1 and the end of H2
  logic       refill_issue;
  logic       refill_resolved;
  logic [1:0] refill_in_table;

  assign refill_issue = ha_req_valid && ha_req_ready && !ha_req_payload[0];
  assign refill_resolved = ha_rsp_valid && ha_rsp_ready && !ha_rsp_payload[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_in_table <= '0;
    end else begin
      refill_in_table <= refill_in_table + 2'(refill_issue) - 2'(refill_resolved);
    end
  end

  assign refill_inflight = refill_valid || (i1_valid && !i1_payload[0]) || refill_in_table != '0;

  // H2: resolve
  logic                p_is_cmd;
  logic [REC_W-1:0]    p_record;
  logic [BIN_W-1:0]    p_bin;
  logic [WINDOW_W-1:0] p_window;
  logic [15:0]         old_entry;
  logic                is_cancel;
  logic                is_arm;
  logic                refill_live;
  logic                placed;
  logic [TIME_W-1:0]   deadline;
  logic [1:0]          timer_type;
  logic [WINDOW_W-1:0] deadline_window;
  logic [WINDOW_W-1:0] now_window;
  logic                late;
  logic                near;
  logic                fits;
  logic                same_bin;
  decision_t           resolved;

  assign p_is_cmd = ha_rsp_payload[0];
  assign p_record = ha_rsp_payload[REC_W:1];
  assign p_bin = ha_rsp_payload[REC_W+BIN_W:REC_W+1];
  assign p_window = ha_rsp_payload[PAYLOAD_W-1:REC_W+BIN_W+1];
  assign old_entry = lane_entry(ha_rsp_word, table_lane(ha_rsp_handle));

  assign is_cancel = p_is_cmd && rec_status(p_record) == OP_CANCEL;
  assign is_arm = p_is_cmd && rec_status(p_record) == OP_ARM;

  // A refill is live while the entry still names its bin. A FAR entry's own
  // offset and type are authoritative, a FARX entry defers to the record.
  assign refill_live = !p_is_cmd && (ent_is_far(old_entry) || ent_is_farx(old_entry)) && ent_bin(old_entry) == p_bin;
  assign placed = is_arm || refill_live;

  always_comb begin
    deadline = rec_deadline(p_record);
    timer_type = rec_type(p_record);
    if (!p_is_cmd && ent_is_far(old_entry)) begin
      deadline = {p_window, ent_offset(old_entry)};
      timer_type = {1'b0, old_entry[14]};
    end
  end

  // Classification against the live counter: late if d < now, near if d is
  // in the current or the next window, else FAR up to 63 windows past pf_w
  assign deadline_window = deadline[TIME_W-1:8];
  assign now_window = now[TIME_W-1:8];
  assign late = time_before(deadline, now);
  assign near = deadline_window == now_window || deadline_window == now_window + WINDOW_W'(1);
  assign fits = window_before(deadline_window, pf_w + WINDOW_W'(1 << BIN_W));
  // A re-arm into the bin that already holds its record only rewrites the
  // entry. fits is kept apart in the decision and joined at H3, because it
  // is the last of the compares here.
  assign same_bin = ent_is_far(old_entry) && ent_bin(old_entry) == deadline[13:8];

  always_comb begin
    resolved.handle = ha_rsp_handle;
    resolved.placed = placed;
    resolved.was_late = late;
    resolved.is_near = near;
    resolved.is_arm = is_arm;
    resolved.is_cancel = is_cancel;
    resolved.is_refill = refill_live;
    resolved.deadline = deadline;
    resolved.timer_type = timer_type;
    resolved.fits = fits;
    resolved.same_bin = same_bin;
    resolved.last_bin = pf_w[BIN_W-1:0] - BIN_W'(1);
  end

  // A match of a compare-and-clear that passed us is patched into our copies
  function automatic logic [63:0] patched(input logic [63:0] word,
                                          input logic [HANDLE_W-1:0] owner,
                                          input logic clear_valid,
                                          input logic [HANDLE_W-1:0] cleared);
    logic [63:0] result;
    result = word;
    if (clear_valid && table_index(cleared) == table_index(owner) && table_bank(cleared) == table_bank(owner)) begin
      result[16 * table_lane(cleared) +: 16] = '0;
    end
    return result;
  endfunction

  // What changes while a decision waits in H3: its copy of the word takes
  // patches, and the late and unscanned tests follow now and the cursor. Both
  // move by at most one a cycle, so each test is kept as a flag plus an
  // equality with last cycle's value, and H3 needs no 40-bit compare.
  typedef struct packed {
    logic [63:0] word;
    logic        stale;
    logic        late;
    logic        at_now;
    logic        unscanned;
    logic        at_turn;
  } progress_t;

  logic              window_bit;
  logic              window_changed;
  logic              now_bit;
  logic              tick_seen;
  logic [TIME_W-1:0] cursor_turn;
  logic              turn_bit;
  logic              turn_moved;

  // The slot still holds time d - 512 until the scanner has finished it, so a
  // near insert waits while bit 39 of (d - 512 - cursor_time) modulo 2^40 is 0.
  // A plain d >= cursor_time + 512 would hold the first arms after a reset for
  // 2^40 us and let an insert in early at the wrap. The sum is registered, so
  // it lags the cursor by a cycle and errs towards waiting.
  always_ff @(posedge clk) begin
    window_bit <= now[8];
    now_bit <= now[0];
    cursor_turn <= cursor_time + TIME_W'(1 << SLOT_W);
    turn_bit <= cursor_turn[0];
  end

  assign window_changed = now[8] != window_bit;
  assign tick_seen = now[0] != now_bit;
  assign turn_moved = cursor_turn[0] != turn_bit;

  function automatic logic late_test(input logic late_before, input logic at_now, input logic ticked);
    return late_before || (at_now && ticked);
  endfunction

  function automatic logic unscanned_test(input logic unscanned_before, input logic at_turn, input logic moved);
    return unscanned_before && !(at_turn && moved);
  endfunction

  progress_t fresh;

  always_comb begin
    fresh.word = patched(ha_rsp_word, ha_rsp_handle, ht_clear_valid, ht_clear_handle);
    fresh.stale = 1'b0;
    fresh.late = late;
    fresh.at_now = deadline == now;
    fresh.unscanned = !time_before(deadline, cursor_turn);
    fresh.at_turn = deadline == cursor_turn;
  end

  // H3 holds two decisions in a ring, so that ha_rsp_ready is a register and
  // a commit moves no data, only the head pointer.
  decision_t        entry [2];
  progress_t        entry_progress [2];
  logic [1:0]       entry_valid;
  logic             head_pointer;
  logic             tail_pointer;
  decision_t        head;
  logic [63:0]      head_word;
  logic             head_late;
  logic             head_at_now;
  logic             head_unscanned;
  logic             head_at_turn;
  logic             head_valid;
  logic             spare_valid;
  logic             spare_command;
  logic [HANDLE_W-1:0] spare_handle;
  logic             incoming;
  logic             commit;

  assign ha_rsp_ready = !(entry_valid[0] && entry_valid[1]);
  assign incoming = ha_rsp_valid && ha_rsp_ready;
  assign head = entry[head_pointer];
  assign head_word = entry_progress[head_pointer].word;
  assign head_late = entry_progress[head_pointer].late;
  assign head_at_now = entry_progress[head_pointer].at_now;
  assign head_unscanned = entry_progress[head_pointer].unscanned;
  assign head_at_turn = entry_progress[head_pointer].at_turn;
  assign head_valid = entry_valid[head_pointer];
  assign spare_valid = entry_valid[!head_pointer];
  assign spare_command = entry[!head_pointer].is_arm || entry[!head_pointer].is_cancel;
  assign spare_handle = entry[!head_pointer].handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= 1'b0;
      tail_pointer <= 1'b0;
    end else begin
      head_pointer <= head_pointer ^ commit;
      tail_pointer <= tail_pointer ^ incoming;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : ring
    logic      write;
    logic      entry_clk;
    decision_t stored;
    progress_t current;

    assign write = incoming && tail_pointer == 1'(slot);

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= resolved;
    end

    assign entry[slot] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[slot] <= 1'b0;
      end else if (write) begin
        entry_valid[slot] <= 1'b1;
      end else if (commit && head_pointer == 1'(slot)) begin
        entry_valid[slot] <= 1'b0;
      end
    end

    assign current = entry_progress[slot];

    always_ff @(posedge clk) begin
      if (write) begin
        entry_progress[slot] <= fresh;
      end else begin
        entry_progress[slot].word <= patched(current.word, stored.handle, ht_clear_valid, ht_clear_handle);
        entry_progress[slot].stale <= current.stale || window_changed;
        entry_progress[slot].late <= late_test(current.late, current.at_now, tick_seen);
        entry_progress[slot].at_now <= stored.deadline == now;
        entry_progress[slot].unscanned <= unscanned_test(current.unscanned, current.at_turn, turn_moved);
        entry_progress[slot].at_turn <= stored.deadline == cursor_turn;
      end
    end
  end

  // An old entry that is NEAR in the target slot keeps its way, and the
  // record is rewritten there. Only a record of the same revolution can still
  // be named at commit, because an older one makes the insert wait until its
  // compare-and-clear has patched the entry to IDLE.
  function automatic logic same_slot(input logic [15:0] old, input logic [SLOT_W-1:0] slot);
    return ent_is_near(old) && ent_slot(old) == slot;
  endfunction

  // The occupancy array's 512-slot mux and its row decodes hang on the slot,
  // the old entry and the bin, which start the longest paths. So these come
  // from their own registers that follow the next head, not through the
  // ring's mux and the lane select. The same-slot test is worked out for
  // each ring entry and selected last, because the commit picks the head late.
  logic                next_pointer;
  logic [SLOT_W-1:0]   head_slot;
  logic [BIN_W-1:0]    head_bin;
  logic [15:0]         head_old;
  logic                head_keep;
  logic [63:0]         next_word;
  logic [1:0]          entry_keep;
  logic [SLOT_W-1:0]   command_slot;

  // Only an arm can find its entry NEAR and still be placed, so the incoming
  // test takes the record's own deadline, ahead of the refill's deadline select.
  assign command_slot = SLOT_W'(rec_deadline(p_record));
  assign next_pointer = head_pointer ^ commit;
  assign next_word = patched(entry_progress[next_pointer].word, entry[next_pointer].handle, ht_clear_valid, ht_clear_handle);

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      entry_keep[index] = same_slot(lane_entry(patched(entry_progress[index].word, entry[index].handle,
                                                       ht_clear_valid, ht_clear_handle),
                                               table_lane(entry[index].handle)),
                                    entry[index].deadline[SLOT_W-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (incoming && tail_pointer == next_pointer) begin
      head_slot <= resolved.deadline[SLOT_W-1:0];
      head_bin <= far_bin(resolved.fits, resolved.deadline[13:8], resolved.last_bin);
      head_old <= lane_entry(fresh.word, table_lane(resolved.handle));
      head_keep <= same_slot(lane_entry(fresh.word, table_lane(resolved.handle)), command_slot);
    end else begin
      head_slot <= entry[next_pointer].deadline[SLOT_W-1:0];
      head_bin <= far_bin(entry[next_pointer].fits, entry[next_pointer].deadline[13:8], entry[next_pointer].last_bin);
      head_old <= lane_entry(next_word, table_lane(entry[next_pointer].handle));
      head_keep <= entry_keep[next_pointer];
    end
  end

  action_t entry_action [2];
  action_t head_action;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      entry_action[index] = action_of(entry[index].is_cancel, entry[index].placed, entry[index].was_late, entry[index].is_near);
    end
  end

  assign head_action = action_of(head.is_cancel, head.placed, head.was_late, head.is_near);

  // A far decision made before the current window must be staged before the
  // prefetch of its bin latches the counts.
  function automatic logic far_stale(input action_t decided, input logic stale);
    return decided == ACT_FAR && stale;
  endfunction

  assign h3_far_stale = (entry_valid[0] && far_stale(entry_action[0], entry_progress[0].stale || window_changed))
                        || (entry_valid[1] && far_stale(entry_action[1], entry_progress[1].stale || window_changed));

  // H3: commit
  logic              head_near;
  logic              head_update;
  logic              head_append;
  logic              late_now;
  logic              unscanned;
  logic              slot_wait;
  logic              keep_way;
  logic              near_try;
  logic              near_insert;
  logic              near_rewrite;
  logic              near_late;
  logic              near_full;
  logic              bin_full;
  logic              bin_wait;
  logic              need_record;
  logic              hold;
  logic              stall;
  logic [1:0]        record_status;
  logic [15:0]       new_entry;
  logic [63:0]       new_word;

  assign head_near = head_valid && head_action == ACT_NEAR;
  assign head_update = head_valid && head_action == ACT_FAR && head.fits && head.same_bin;
  assign head_append = head_valid && head_action == ACT_FAR && !(head.fits && head.same_bin);

  // The counter may have passed the deadline while the operation waited, so
  // the record goes out late instead of into a slot already scanned.
  assign late_now = late_test(head_late, head_at_now, tick_seen);
  assign unscanned = unscanned_test(head_unscanned, head_at_turn, turn_moved);

  assign oc_alloc_slot = head_slot;
  assign st_query_bin = head_bin;

  // A hold lasts one cycle longer than its cause (h3_hold), and a passing
  // compare-and-clear keeps it until the response (ht_pass_busy), so that no
  // commit overtakes an operation that read our word.
  assign slot_wait = head_near && !late_now && unscanned;
  assign keep_way = head_near && !late_now && head_keep;
  assign near_try = head_near && !late_now && !head_keep && !unscanned && !h3_hold && !ht_pass_busy;
  assign near_insert = near_try && !oc_alloc_full;
  assign near_rewrite = keep_way && !unscanned && !h3_hold && !ht_pass_busy;
  assign near_late = head_near && late_now;
  assign near_full = head_near && !late_now && !head_keep && !unscanned && oc_alloc_full;
  assign bin_full = head_append && st_full;
  assign bin_wait = head_append && !st_full && st_busy;
  assign need_record = (head_valid && head_action == ACT_LATE) || near_late || near_full || bin_full;
  assign hold = slot_wait || (need_record && !eq_room) || bin_wait;
  assign stall = hold || h3_hold || ht_pass_busy;

  // oc_alloc_full comes last, through the 512-slot mux of the occupancy array,
  // so every output of the commit takes it in one gate: commit_base is all
  // but a slot-full record that finds no room.
  logic record_base;
  logic commit_base;
  logic full_blocks;
  logic full_record;

  assign record_base = (head_valid && head_action == ACT_LATE) || near_late || bin_full;
  assign commit_base = head_valid
                       && !h3_hold
                       && !ht_pass_busy
                       && !slot_wait
                       && !bin_wait
                       && !(record_base && !eq_room);
  assign full_blocks = head_near && !late_now && !head_keep && !eq_room;
  assign full_record = head_near && !late_now && !head_keep && !unscanned;
  assign commit = commit_base && !(full_blocks && oc_alloc_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h3_hold <= 1'b0;
    end else begin
      h3_hold <= head_valid && hold;
    end
  end

  // The occupancy array sets nothing on a full slot, so the set does not wait
  // for oc_alloc_full.
  assign oc_alloc_set = near_try;
  assign oc_clr_a_valid = commit_base
                          && head_action != ACT_NONE
                          && ent_is_near(head_old)
                          && !keep_way
                          && !(full_blocks && oc_alloc_full);
  assign oc_clr_a_slot = ent_slot(head_old);
  assign oc_clr_a_way = ent_way(head_old);

  assign eq_push_valid = commit_base && eq_room && (record_base || (full_record && oc_alloc_full));
  assign record_status = near_full ? ST_SLOT_FULL : bin_full ? ST_BIN_FULL : ST_LATE;
  assign eq_push_record = make_record(head.handle, head.timer_type, record_status, head.deadline);

  assign st_append_valid = commit_base && head_append && !st_full;
  assign st_append_bin = head_bin;
  assign st_append_record = make_record(head.handle, head.timer_type, ST_ON_TIME, head.deadline);

  always_comb begin
    if (head_action == ACT_NONE || keep_way) begin
      new_entry = head_old;
    end else if (near_insert) begin
      new_entry = make_near(head.deadline[SLOT_W-1:0], oc_alloc_way);
    end else if (head_update || (head_append && !st_full)) begin
      new_entry = far_entry(head.fits, head.timer_type[0], head.deadline[13:0], head.last_bin);
    end else begin
      new_entry = '0;
    end
    // Each lane is written at a constant offset. Yosys writes a variable-offset lane
    // write as a part-select with a negative start, which Verilator misreads.
    new_word = head_word;
    for (int lane = 0; lane < 4; lane++) begin
      if (table_lane(head.handle) == 2'(lane)) begin
        new_word[16 * lane +: 16] = new_entry;
      end
    end
  end

  // Commands not yet committed, for the port ordering rule: the skid, I1 and
  // H1 to H2 from the table, then H3 (position 5, whose own record is exempt)
  // and its spare. Those in H3 matter when a compare-and-clear has passed them.
  assign infl_valid = {1'b0,
                       spare_valid && spare_command,
                       head_valid && (head.is_arm || head.is_cancel),
                       ht_infl_valid,
                       arm_count == 2'd2 && last_good,
                       cmd_valid && cmd_good};
  assign infl_handle = {{HANDLE_W{1'b0}}, spare_handle, head.handle, ht_infl_handle, last_handle, cmd_handle(cmd_data)};

  // H4: write-back and crossbar write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ha_wb_valid <= 1'b0;
      xb_wr_valid <= 1'b0;
      cnt_arm <= 1'b0;
      cnt_cancel <= 1'b0;
      cnt_bad_cmd <= 1'b0;
      cnt_late <= 1'b0;
      cnt_slot_full <= 1'b0;
      cnt_bin_full <= 1'b0;
      cnt_refill <= 1'b0;
    end else begin
      ha_wb_valid <= commit;
      xb_wr_valid <= near_insert || near_rewrite;
      cnt_arm <= commit && head.is_arm;
      cnt_cancel <= commit && head.is_cancel;
      cnt_bad_cmd <= drop_cmd;
      cnt_late <= commit && ((head_action == ACT_LATE) || near_late);
      cnt_slot_full <= commit && near_full;
      cnt_bin_full <= commit && bin_full;
      cnt_refill <= commit && head.is_refill;
    end
  end

  logic write_back_clk;
  logic insert_clk;

  clock_gate u_write_back_gate (
    .clk       (clk),
    .enable    (commit),
    .scan_en   (scan_en),
    .gated_clk (write_back_clk)
  );

  clock_gate u_insert_gate (
    .clk       (clk),
    .enable    (near_insert || near_rewrite),
    .scan_en   (scan_en),
    .gated_clk (insert_clk)
  );

  always_ff @(posedge write_back_clk) begin
    ha_wb_write <= new_entry != head_old;
    ha_wb_handle <= head.handle;
    ha_wb_word <= new_word;
  end

  always_ff @(posedge insert_clk) begin
    xb_wr_slot <= head.deadline[SLOT_W-1:0];
    xb_wr_way <= head_keep ? ent_way(head_old) : oc_alloc_way;
    xb_wr_record <= make_record(head.handle, head.timer_type, ST_ON_TIME, head.deadline);
  end

  // The commit built for timing is the plain one
  a_commit_form: assert property (@(posedge clk) disable iff (!rst_n)
    commit == (head_valid && !stall) && eq_push_valid == (commit && need_record));

  // The copies of the head's slot, bin and old entry follow the head
  a_head_copy: assert property (@(posedge clk) disable iff (!rst_n)
    head_valid |-> head_slot == head.deadline[SLOT_W-1:0]
                   && head_bin == far_bin(head.fits, head.deadline[13:8], head.last_bin)
                   && head_old == lane_entry(head_word, table_lane(head.handle))
                   && head_keep == same_slot(head_old, head_slot));

  // The flags of H3 give exactly the compares they replace
  // The unscanned flag is exact only within half the time range of the cursor, which a near
  // deadline always is. Only near heads read it, so the check stops there.
  a_late_exact: assert property (@(posedge clk) disable iff (!rst_n)
    head_valid |-> late_now == time_before(head.deadline, now));
  a_unscanned_exact: assert property (@(posedge clk) disable iff (!rst_n)
    head_near |-> unscanned == !time_before(head.deadline, cursor_turn));

  // Port and skid agree on the room left
  a_arm_room: assert property (@(posedge clk) disable iff (!rst_n)
    arm_push |-> arm_skid_ready);

  // Allocation takes a free way, and never the way cleared beside it
  a_alloc_free: assert property (@(posedge clk) disable iff (!rst_n)
    near_insert |-> oc_alloc_set && !oc_alloc_full);
  a_alloc_not_cleared: assert property (@(posedge clk) disable iff (!rst_n)
    near_insert && oc_clr_a_valid && oc_clr_a_slot == oc_alloc_slot |-> oc_clr_a_way != oc_alloc_way);

  // An insert enters the crossbar's request register one cycle after it took
  // its way, and only into a time the scanner has not finished
  a_insert_delay: assert property (@(posedge clk) disable iff (!rst_n)
    near_insert |=> xb_wr_valid && xb_wr_slot == $past(oc_alloc_slot) && xb_wr_way == $past(oc_alloc_way));
  a_insert_taken: assert property (@(posedge clk) disable iff (!rst_n)
    xb_wr_valid |-> $past(near_insert || near_rewrite));

  // A re-arm into its own slot rewrites its own way and leaves the array alone
  a_rewrite_in_place: assert property (@(posedge clk) disable iff (!rst_n)
    near_rewrite |-> commit && !oc_alloc_set && !oc_clr_a_valid && !eq_push_valid && new_entry == head_old);
  a_rewrite_way: assert property (@(posedge clk) disable iff (!rst_n)
    near_rewrite |=> xb_wr_valid && xb_wr_way == ent_way($past(head_old)) && !ha_wb_write);
  a_insert_unscanned: assert property (@(posedge clk) disable iff (!rst_n)
    oc_alloc_set |-> !time_before(head.deadline, cursor_time));

  // No insert or rewrite while the slot's previous turn is unfinished
  logic [TIME_W-1:0] turn_gap;

  assign turn_gap = head.deadline - TIME_W'(1 << SLOT_W) - cursor_time;

  a_insert_turn: assert property (@(posedge clk) disable iff (!rst_n)
    oc_alloc_set || near_rewrite |-> turn_gap[TIME_W-1]);

  // A record from H3 has no later command of its handle in H1 or H2, since
  // the word is still held. The scanner checks the stages before those.
  a_record_order: assert property (@(posedge clk) disable iff (!rst_n)
    eq_push_valid |-> !(ht_infl_valid[1] && ht_infl_handle[2*HANDLE_W-1:HANDLE_W] == head.handle)
                      && !(ht_infl_valid[2] && ht_infl_handle[3*HANDLE_W-1:2*HANDLE_W] == head.handle));
  a_record_room: assert property (@(posedge clk) disable iff (!rst_n)
    eq_push_valid |-> eq_room);

endmodule
