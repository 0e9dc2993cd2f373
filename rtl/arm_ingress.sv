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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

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
    ACT_UPDATE,
    ACT_APPEND
  } action_t;

  // What H2 decided, held in H3 until it commits
  typedef struct packed {
    logic [HANDLE_W-1:0] handle;
    logic [63:0]         word;
    action_t             action;
    logic                is_arm;
    logic                is_cancel;
    logic                is_refill;
    logic [TIME_W-1:0]   deadline;
    logic [1:0]          timer_type;
    logic [BIN_W-1:0]    bin;
    logic [15:0]         far_entry;
    logic                stale;
  } decision_t;

  function automatic logic cmd_is_good(input logic [63:0] command);
    logic [1:0] timer_type;
    timer_type = cmd_type(command);
    return (cmd_op(command) == OP_ARM || cmd_op(command) == OP_CANCEL)
           && (timer_type == TYPE_RETRANSMIT || timer_type == TYPE_KEEPALIVE);
  endfunction

  function automatic logic [15:0] lane_entry(input logic [63:0] word, input logic [1:0] lane);
    return word[16 * lane +: 16];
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
      arm_ready <= cfg_enable && table_clear_done && arm_count_next != 2'd2;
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
  assign cmd_deadline = now + cmd_timeout(cmd_data);
  assign cmd_record = make_record(cmd_handle(cmd_data), cmd_type(cmd_data), cmd_op(cmd_data), cmd_deadline);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_valid <= 1'b0;
    end else if (i1_load) begin
      i1_valid <= take_refill || take_cmd;
    end
  end

  always_ff @(posedge clk) begin
    if (take_refill) begin
      i1_handle <= rec_handle(refill_data[REC_W-1:0]);
      i1_payload <= {refill_data, 1'b0};
    end else if (take_cmd) begin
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
  logic [TIME_W-1:0]   until_deadline;
  logic [WINDOW_W-1:0] window_ahead;
  logic [WINDOW_W-1:0] bin_ahead;
  logic                late;
  logic                near;
  logic                fits;
  logic [BIN_W-1:0]    far_bin;
  logic [15:0]         far_entry;
  logic                same_bin;
  action_t             action;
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

  // Classification against the live counter
  assign until_deadline = deadline - now;
  assign window_ahead = deadline[TIME_W-1:8] - now[TIME_W-1:8];
  assign bin_ahead = deadline[TIME_W-1:8] - pf_w;
  assign late = until_deadline[TIME_W-1];
  assign near = window_ahead <= WINDOW_W'(1);
  assign fits = bin_ahead < WINDOW_W'(1 << BIN_W);
  assign far_bin = fits ? deadline[13:8] : pf_w[BIN_W-1:0] - BIN_W'(1);
  assign far_entry = fits ? make_far(timer_type[0], deadline[13:8], deadline[7:0]) : make_farx(far_bin);

  // A re-arm into the bin that already holds its record only rewrites the entry
  assign same_bin = fits && ent_is_far(old_entry) && ent_bin(old_entry) == deadline[13:8];

  always_comb begin
    if (is_cancel) begin
      action = ACT_IDLE;
    end else if (!placed) begin
      action = ACT_NONE;
    end else if (late) begin
      action = ACT_LATE;
    end else if (near) begin
      action = ACT_NEAR;
    end else if (same_bin) begin
      action = ACT_UPDATE;
    end else begin
      action = ACT_APPEND;
    end
  end

  always_comb begin
    resolved.handle = ha_rsp_handle;
    resolved.word = ha_rsp_word;
    resolved.action = action;
    resolved.is_arm = is_arm;
    resolved.is_cancel = is_cancel;
    resolved.is_refill = refill_live;
    resolved.deadline = deadline;
    resolved.timer_type = timer_type;
    resolved.bin = far_bin;
    resolved.far_entry = far_entry;
    resolved.stale = 1'b0;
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

  // H3 holding register and its spare, so that ha_rsp_ready is a register
  decision_t head;
  decision_t spare;
  decision_t arriving;
  logic      head_valid;
  logic      spare_valid;
  logic      incoming;
  logic      head_free;
  logic      commit;
  logic      window_bit;
  logic      window_changed;
  logic      spare_stale;

  assign incoming = ha_rsp_valid && ha_rsp_ready;
  assign ha_rsp_ready = !spare_valid;
  assign head_free = !head_valid || commit;
  assign window_changed = now[8] != window_bit;
  assign spare_stale = spare.stale || window_changed;

  always_comb begin
    arriving = resolved;
    arriving.word = patched(resolved.word, resolved.handle, ht_clear_valid, ht_clear_handle);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= spare_valid || incoming;
      spare_valid <= spare_valid && incoming;
    end else begin
      spare_valid <= spare_valid || incoming;
    end
  end

  always_ff @(posedge clk) begin
    window_bit <= now[8];
    if (head_free) begin
      if (spare_valid) begin
        head <= spare;
        head.stale <= spare_stale;
        head.word <= patched(spare.word, spare.handle, ht_clear_valid, ht_clear_handle);
      end else begin
        head <= arriving;
      end
    end else begin
      head.stale <= head.stale || window_changed;
      head.word <= patched(head.word, head.handle, ht_clear_valid, ht_clear_handle);
    end
    if (incoming && (spare_valid || !head_free)) begin
      spare <= arriving;
    end else begin
      spare.stale <= spare_stale;
      spare.word <= patched(spare.word, spare.handle, ht_clear_valid, ht_clear_handle);
    end
  end

  // A far decision made before the current window must be staged before the
  // prefetch of its bin latches the counts.
  function automatic logic far_stale(input action_t decided, input logic stale);
    return (decided == ACT_UPDATE || decided == ACT_APPEND) && stale;
  endfunction

  assign h3_far_stale = (head_valid && far_stale(head.action, head.stale || window_changed))
                        || (spare_valid && far_stale(spare.action, spare_stale));

  // H3: commit
  logic [15:0]       head_old;
  logic              head_near;
  logic              head_append;
  logic              late_now;
  logic              unscanned;
  logic              slot_wait;
  logic              near_try;
  logic              near_insert;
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
  logic [TIME_W-1:0] since_deadline;
  logic [TIME_W-1:0] ahead_of_cursor;

  assign head_old = lane_entry(head.word, table_lane(head.handle));
  assign head_near = head_valid && head.action == ACT_NEAR;
  assign head_append = head_valid && head.action == ACT_APPEND;

  // The counter may have passed the deadline while the operation waited, so
  // the record goes out late instead of into a slot already scanned.
  assign since_deadline = head.deadline - now;
  assign late_now = since_deadline[TIME_W-1];

  // The slot still holds time d - 512 until the scanner has finished it
  assign ahead_of_cursor = head.deadline - cursor_time;
  assign unscanned = !ahead_of_cursor[TIME_W-1] && ahead_of_cursor[TIME_W-2:SLOT_W] != '0;

  assign oc_alloc_slot = head.deadline[SLOT_W-1:0];
  assign st_query_bin = head.bin;

  // A hold lasts one cycle longer than its cause (h3_hold), and a passing
  // compare-and-clear keeps it until the response (ht_pass_busy), so that no
  // commit overtakes an operation that read our word.
  assign slot_wait = head_near && !late_now && unscanned;
  assign near_try = head_near && !late_now && !unscanned && !h3_hold && !ht_pass_busy;
  assign near_insert = near_try && !oc_alloc_full;
  assign near_late = head_near && late_now;
  assign near_full = head_near && !late_now && !unscanned && oc_alloc_full;
  assign bin_full = head_append && st_full;
  assign bin_wait = head_append && !st_full && st_busy;
  assign need_record = (head_valid && head.action == ACT_LATE) || near_late || near_full || bin_full;
  assign hold = slot_wait || (need_record && !eq_room) || bin_wait;
  assign stall = hold || h3_hold || ht_pass_busy;

  // oc_alloc_full comes last, through the 512-slot mux of the occupancy array,
  // so the commit is built to take it in one gate: commit_base is everything
  // but a slot-full record that finds no room.
  logic record_base;
  logic commit_base;
  logic full_blocks;

  assign record_base = (head_valid && head.action == ACT_LATE) || near_late || bin_full;
  assign commit_base = head_valid
                       && !h3_hold
                       && !ht_pass_busy
                       && !slot_wait
                       && !bin_wait
                       && !(record_base && !eq_room);
  assign full_blocks = head_near && !late_now && !eq_room;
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
  assign oc_clr_a_valid = commit && head.action != ACT_NONE && ent_is_near(head_old);
  assign oc_clr_a_slot = ent_slot(head_old);
  assign oc_clr_a_way = ent_way(head_old);

  assign eq_push_valid = commit_base && eq_room && (record_base || (head_near && !late_now && !unscanned && oc_alloc_full));
  assign record_status = near_full ? ST_SLOT_FULL : bin_full ? ST_BIN_FULL : ST_LATE;
  assign eq_push_record = make_record(head.handle, head.timer_type, record_status, head.deadline);

  assign st_append_valid = commit && head_append && !st_full;
  assign st_append_bin = head.bin;
  assign st_append_record = make_record(head.handle, head.timer_type, ST_ON_TIME, head.deadline);

  always_comb begin
    if (head.action == ACT_NONE) begin
      new_entry = head_old;
    end else if (near_insert) begin
      new_entry = make_near(head.deadline[SLOT_W-1:0], oc_alloc_way);
    end else if (head.action == ACT_UPDATE || (head.action == ACT_APPEND && !st_full)) begin
      new_entry = head.far_entry;
    end else begin
      new_entry = '0;
    end
    new_word = head.word;
    new_word[16 * table_lane(head.handle) +: 16] = new_entry;
  end

  // Commands not yet committed, for the port ordering rule: the skid, I1 and
  // H1 to H2 from the table, then H3 (position 5, whose own record is exempt)
  // and its spare. Those in H3 matter when a compare-and-clear has passed them.
  assign infl_valid = {1'b0,
                       spare_valid && (spare.is_arm || spare.is_cancel),
                       head_valid && (head.is_arm || head.is_cancel),
                       ht_infl_valid,
                       arm_count == 2'd2 && last_good,
                       cmd_valid && cmd_good};
  assign infl_handle = {{HANDLE_W{1'b0}}, spare.handle, head.handle, ht_infl_handle, last_handle, cmd_handle(cmd_data)};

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
      xb_wr_valid <= near_insert;
      cnt_arm <= commit && head.is_arm;
      cnt_cancel <= commit && head.is_cancel;
      cnt_bad_cmd <= drop_cmd;
      cnt_late <= commit && ((head.action == ACT_LATE) || near_late);
      cnt_slot_full <= commit && near_full;
      cnt_bin_full <= commit && bin_full;
      cnt_refill <= commit && head.is_refill;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      ha_wb_write <= new_entry != head_old;
      ha_wb_handle <= head.handle;
      ha_wb_word <= new_word;
    end
    if (near_insert) begin
      xb_wr_slot <= head.deadline[SLOT_W-1:0];
      xb_wr_way <= oc_alloc_way;
      xb_wr_record <= make_record(head.handle, head.timer_type, ST_ON_TIME, head.deadline);
    end
  end

  // The commit built for timing is the plain one
  a_commit_form: assert property (@(posedge clk) disable iff (!rst_n)
    commit == (head_valid && !stall) && eq_push_valid == (commit && need_record));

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
    xb_wr_valid |-> $past(near_insert));
  a_insert_unscanned: assert property (@(posedge clk) disable iff (!rst_n)
    oc_alloc_set |-> !ahead_of_cursor[TIME_W-1]);

  // A record from H3 has no later command of its handle in H1 or H2, since
  // the word is still held. The scanner checks the stages before those.
  a_record_order: assert property (@(posedge clk) disable iff (!rst_n)
    eq_push_valid |-> !(ht_infl_valid[1] && ht_infl_handle[2*HANDLE_W-1:HANDLE_W] == head.handle)
                      && !(ht_infl_valid[2] && ht_infl_handle[3*HANDLE_W-1:2*HANDLE_W] == head.handle));
  a_record_room: assert property (@(posedge clk) disable iff (!rst_n)
    eq_push_valid |-> eq_room);

endmodule
