// Expiry scanner: keeps the microsecond counter and scans each slot once its
// microsecond has ended. A scan takes the slot's way mask, reads the taken
// ways through the wheel crossbar and sends a compare-and-clear to the handle
// table for each record, so only a record whose entry still names its way goes
// out. Matches and ingress records pass an eight-entry queue to the expiry
// port, and a record is dropped there when a later command of its handle is
// accepted.
module expiry_scanner
  import timer_pkg::*;
#(
  localparam int INFLIGHT = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         cfg_enable,
  input  logic [15:0]                  cfg_tick_div,
  output logic [TIME_W-1:0]            now,
  output logic                         tick_pulse,
  output logic [TIME_W-1:0]            cursor_time,

  output logic                         sc_rd_valid,
  output logic [SLOT_W-1:0]            sc_rd_slot,
  output logic [1:0]                   sc_rd_way,
  input  logic                         xb_rd_valid,
  input  logic [REC_W-1:0]             xb_rd_data,

  output logic [SLOT_W-1:0]            oc_scan_slot,
  input  logic [3:0]                   oc_scan_mask,
  output logic                         oc_clr_s_valid,
  output logic [SLOT_W-1:0]            oc_clr_s_slot,
  output logic [1:0]                   oc_clr_s_way,

  output logic                         hs_req_valid,
  input  logic                         hs_req_ready,
  output logic [HANDLE_W-1:0]          hs_req_handle,
  output logic [SLOT_W-1:0]            hs_req_slot,
  output logic [1:0]                   hs_req_way,
  output logic [2:0]                   hs_req_tag,
  input  logic                         hs_rsp_valid,
  input  logic                         hs_rsp_match,
  input  logic [2:0]                   hs_rsp_tag,

  input  logic                         eq_push_valid,
  input  logic [REC_W-1:0]             eq_push_record,
  output logic                         eq_room,
  input  logic                         acc_valid,
  input  logic [HANDLE_W-1:0]          acc_handle,
  input  logic [INFLIGHT-1:0]          infl_valid,
  input  logic [INFLIGHT*HANDLE_W-1:0] infl_handle,

  output logic                         exp_valid,
  input  logic                         exp_ready,
  output logic [REC_W-1:0]             exp_data,

  output logic [1:0]                   cnt_expired,
  output logic [1:0]                   cnt_dropped
);

  localparam int WAYS = 4;
  localparam int DEPTH = 8;
  localparam int TICK_WAIT = 4;
  localparam int INGRESS_OWN = 5;

  function automatic logic [WAYS-1:0] lowest_one(input logic [WAYS-1:0] bits);
    logic [WAYS-1:0] hit;
    logic            found;
    hit = '0;
    found = 1'b0;
    for (int index = 0; index < WAYS; index++) begin
      hit[index] = bits[index] && !found;
      found = found || bits[index];
    end
    return hit;
  endfunction

  function automatic logic [1:0] way_number(input logic [WAYS-1:0] one_hot);
    logic [1:0] number;
    number = '0;
    for (int index = 0; index < WAYS; index++) begin
      number = number | (one_hot[index] ? 2'(index) : 2'b00);
    end
    return number;
  endfunction

  // Port ordering: a command of this handle accepted now, or accepted and not
  // yet committed. Position INGRESS_OWN of the in-flight list is the H3
  // operation that makes the ingress records, so it is skipped for those.
  function automatic logic accepted_now(input logic [HANDLE_W-1:0] handle,
                                        input logic valid,
                                        input logic [HANDLE_W-1:0] accepted);
    return valid && accepted == handle;
  endfunction

  function automatic logic [INFLIGHT-1:0] accepted_before(input logic [HANDLE_W-1:0] handle,
                                                          input logic [INFLIGHT-1:0] valid,
                                                          input logic [INFLIGHT*HANDLE_W-1:0] handles);
    logic [INFLIGHT-1:0] hit;
    for (int index = 0; index < INFLIGHT; index++) begin
      hit[index] = valid[index] && handles[HANDLE_W * index +: HANDLE_W] == handle;
    end
    return hit;
  endfunction

  // Prescaler and counter
  logic [15:0] prescaler;
  logic [15:0] prescale_next;
  logic [2:0]  since_tick;

  assign prescale_next = prescaler + 16'd1;
  assign tick_pulse = cfg_enable && prescale_next >= cfg_tick_div;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescaler <= '0;
      now <= '0;
      since_tick <= 3'(TICK_WAIT);
    end else begin
      if (cfg_enable) begin
        prescaler <= tick_pulse ? 16'd0 : prescale_next;
      end
      if (tick_pulse) begin
        now <= now + TIME_W'(1);
        since_tick <= 3'd1;
      end else if (since_tick != 3'(TICK_WAIT)) begin
        since_tick <= since_tick + 3'd1;
      end
    end
  end

  // Slot start. The slot that the latest tick made due starts TICK_WAIT cycles
  // after the tick, so that every insert that took a way in it before the tick
  // has passed the crossbar's request register ahead of our reads.
  logic              scan_active;
  logic [WAYS-1:0]   scan_mask;
  logic [TIME_W-1:0] cursor_next;
  logic              start;
  logic              finish;

  assign cursor_next = cursor_time + TIME_W'(1);
  assign start = !scan_active
                 && cursor_time != now
                 && (since_tick == 3'(TICK_WAIT) || cursor_next != now);
  assign oc_scan_slot = cursor_time[SLOT_W-1:0];

  // Crossbar reads, one taken way a cycle
  logic [WAYS-1:0] read_pick;
  logic            read_issue;
  logic [1:0]      read_order [WAYS];
  logic [1:0]      read_head;
  logic [1:0]      read_tail;
  logic [2:0]      reads_out;
  logic [1:0]      return_way;

  assign read_pick = lowest_one(scan_mask);
  assign read_issue = scan_active && scan_mask != '0;
  assign return_way = read_order[read_head];
  assign sc_rd_valid = read_issue;
  assign sc_rd_slot = cursor_time[SLOT_W-1:0];
  assign sc_rd_way = way_number(read_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_mask <= '0;
      cursor_time <= '0;
      read_head <= '0;
      read_tail <= '0;
      reads_out <= '0;
    end else begin
      if (start) begin
        scan_mask <= oc_scan_mask;
        scan_active <= 1'b1;
      end else if (finish) begin
        scan_active <= 1'b0;
        cursor_time <= cursor_next;
      end else if (read_issue) begin
        scan_mask <= scan_mask & ~read_pick;
      end
      if (read_issue) begin
        read_tail <= read_tail + 2'd1;
      end
      if (xb_rd_valid) begin
        read_head <= read_head + 2'd1;
      end
      reads_out <= reads_out + 3'(read_issue) - 3'(xb_rd_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_order[read_tail] <= way_number(read_pick);
    end
  end

  // Returned records
  logic [REC_W-1:0] record [WAYS];
  logic [WAYS-1:0]  held;
  logic [WAYS-1:0]  issued;

  always_ff @(posedge clk) begin
    if (xb_rd_valid) begin
      record[return_way] <= xb_rd_data;
    end
  end

  // Compare-and-clear, each with a queue entry reserved before it issues
  logic            reserve_ok;
  logic [WAYS-1:0] issue_pick;
  logic            load_request;
  logic [1:0]      response_way;

  assign issue_pick = lowest_one(held);
  assign load_request = (!hs_req_valid || hs_req_ready) && held != '0 && reserve_ok;
  assign response_way = hs_rsp_tag[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      issued <= '0;
      hs_req_valid <= 1'b0;
    end else begin
      for (int way = 0; way < WAYS; way++) begin
        if (xb_rd_valid && return_way == 2'(way)) begin
          held[way] <= 1'b1;
        end else if (load_request && issue_pick[way]) begin
          held[way] <= 1'b0;
        end
        if (load_request && issue_pick[way]) begin
          issued[way] <= 1'b1;
        end else if (hs_rsp_valid && response_way == 2'(way)) begin
          issued[way] <= 1'b0;
        end
      end
      if (load_request) begin
        hs_req_valid <= 1'b1;
      end else if (hs_req_ready) begin
        hs_req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      hs_req_handle <= rec_handle(record[way_number(issue_pick)]);
      hs_req_way <= way_number(issue_pick);
      hs_req_tag <= {1'b0, way_number(issue_pick)};
    end
  end

  assign hs_req_slot = cursor_time[SLOT_W-1:0];

  assign finish = scan_active
                  && scan_mask == '0
                  && reads_out == '0
                  && held == '0
                  && issued == '0;

  // A match frees its way
  assign oc_clr_s_valid = hs_rsp_valid && hs_rsp_match;
  assign oc_clr_s_slot = cursor_time[SLOT_W-1:0];
  assign oc_clr_s_way = response_way;

  // Records entering the queue
  logic [REC_W-1:0] scan_record;
  logic             scan_enter;
  logic             scan_kill;
  logic             ingress_enter;
  logic             ingress_kill;

  assign scan_record = record[response_way];
  assign scan_enter = hs_rsp_valid && hs_rsp_match;
  assign scan_kill = accepted_now(rec_handle(scan_record), acc_valid, acc_handle)
                     || accepted_before(rec_handle(scan_record), infl_valid, infl_handle) != '0;
  assign ingress_enter = eq_push_valid;
  assign ingress_kill = accepted_now(rec_handle(eq_push_record), acc_valid, acc_handle)
                        || (accepted_before(rec_handle(eq_push_record), infl_valid, infl_handle)
                            & ~(INFLIGHT'(1) << INGRESS_OWN)) != '0;

  // Output queue. A killed record leaves a hole that the head skips, so the
  // queue positions never depend on the arm port in the same cycle.
  logic [DEPTH-1:0] queue_valid;
  logic [REC_W-1:0] queue_data [DEPTH];
  logic [2:0]       queue_head;
  logic [2:0]       queue_tail;
  logic [3:0]       queue_count;
  logic [3:0]       queue_count_base;
  logic [3:0]       reserved;
  logic [3:0]       reserved_next;
  logic [4:0]       total_base;
  logic [DEPTH-1:0] queue_kill;
  logic [DEPTH-1:0] scan_place;
  logic [DEPTH-1:0] ingress_place;
  logic [2:0]       ingress_position;
  logic             port_room;
  logic             advance;
  logic             move;
  logic [REC_W-1:0] head_record;

  assign ingress_position = queue_tail + 3'(scan_enter);

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      queue_kill[entry] = queue_valid[entry]
                          && accepted_now(rec_handle(queue_data[entry]), acc_valid, acc_handle);
      scan_place[entry] = scan_enter && queue_tail == 3'(entry);
      ingress_place[entry] = ingress_enter && ingress_position == 3'(entry);
    end
  end

  assign head_record = queue_data[queue_head];
  assign advance = queue_count != '0 && (port_room || !queue_valid[queue_head]);
  assign move = advance && queue_valid[queue_head] && !queue_kill[queue_head];

  // Counts without the ingress push, which arrives last (it waits for the
  // occupancy read in ingress H3) and is added by a final select
  assign queue_count_base = queue_count + 4'(scan_enter) - 4'(advance);
  assign reserved_next = reserved + 4'(load_request) - 4'(hs_rsp_valid);
  assign total_base = 5'(queue_count_base) + 5'(reserved_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      reserved <= '0;
      eq_room <= 1'b1;
      reserve_ok <= 1'b1;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (scan_place[entry]) begin
          queue_valid[entry] <= !scan_kill;
        end else if (ingress_place[entry]) begin
          queue_valid[entry] <= !ingress_kill;
        end else if (advance && queue_head == 3'(entry)) begin
          queue_valid[entry] <= 1'b0;
        end else if (queue_kill[entry]) begin
          queue_valid[entry] <= 1'b0;
        end
      end
      queue_head <= queue_head + 3'(advance);
      queue_tail <= ingress_enter ? ingress_position + 3'd1 : ingress_position;
      queue_count <= ingress_enter ? queue_count_base + 4'd1 : queue_count_base;
      reserved <= reserved_next;
      // Scanner reservations leave one entry to ingress, which therefore
      // always gets room once the port drains.
      eq_room <= ingress_enter ? (total_base <= 5'(DEPTH - 2)) : (total_base <= 5'(DEPTH - 1));
      reserve_ok <= ingress_enter ? (total_base <= 5'(DEPTH - 3)) : (total_base <= 5'(DEPTH - 2));
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : queue_entry
    logic             entry_clk;
    logic [REC_W-1:0] stored;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (scan_place[entry] || ingress_place[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= scan_place[entry] ? scan_record : eq_push_record;
    end

    assign queue_data[entry] = stored;
  end

  // Expiry port: output register and skid entry. A record killed in either
  // only loses its valid bit, so the data registers never wait for the arm
  // port's acceptance, which arrives late in the cycle.
  logic             spare_valid;
  logic [REC_W-1:0] spare_data;
  logic             out_kill;
  logic             spare_kill;
  logic             out_free;
  logic             head_ready;

  assign port_room = !spare_valid;
  assign out_kill = exp_valid && !exp_ready && accepted_now(rec_handle(exp_data), acc_valid, acc_handle);
  assign spare_kill = spare_valid && accepted_now(rec_handle(spare_data), acc_valid, acc_handle);
  assign out_free = !exp_valid || exp_ready;
  assign head_ready = advance && queue_valid[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      exp_valid <= (spare_valid && !spare_kill) || move;
      spare_valid <= 1'b0;
    end else begin
      exp_valid <= !out_kill;
      spare_valid <= (spare_valid && !spare_kill) || move;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      exp_data <= spare_valid ? spare_data : head_record;
    end
    if (!out_free && head_ready) begin
      spare_data <= head_record;
    end
  end

  // Counts. The drops are counted a cycle after they happen, because the arm
  // port's acceptance reaches them late in the cycle.
  logic [DEPTH+3:0] killed;
  logic [3:0]       drops;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      killed <= '0;
      cnt_expired <= '0;
      cnt_dropped <= '0;
    end else begin
      killed <= {scan_enter && scan_kill, ingress_enter && ingress_kill, out_kill, spare_kill, queue_kill};
      cnt_expired <= {1'b0, exp_valid && exp_ready && rec_status(exp_data) == ST_ON_TIME};
      cnt_dropped <= drops[1:0];
    end
  end

  always_comb begin
    drops = '0;
    for (int index = 0; index < DEPTH + 4; index++) begin
      drops = drops + 4'(killed[index]);
    end
  end

  // At most one record of a handle is on the output path
  a_drops_fit: assert property (@(posedge clk) disable iff (!rst_n)
    drops <= 4'd3);

  // The queue never overflows, and ingress pushes only with room
  a_queue_fits: assert property (@(posedge clk) disable iff (!rst_n)
    total_base + 5'(ingress_enter) <= 5'(DEPTH));
  a_ingress_room: assert property (@(posedge clk) disable iff (!rst_n)
    eq_push_valid |-> eq_room);

  // A compare-and-clear frees only a taken way, and answers one we sent
  a_clear_taken: assert property (@(posedge clk) disable iff (!rst_n)
    oc_clr_s_valid |-> oc_scan_mask[oc_clr_s_way] && issued[oc_clr_s_way]);
  a_response_ours: assert property (@(posedge clk) disable iff (!rst_n)
    hs_rsp_valid |-> !hs_rsp_tag[2] && issued[response_way]);

  // Reads of the slot the latest tick made due come TICK_WAIT cycles after it
  a_read_after_tick: assert property (@(posedge clk) disable iff (!rst_n)
    read_issue && cursor_next == now |-> since_tick == 3'(TICK_WAIT));

  // Every way read holds a record due in the slot being scanned. No insert
  // enters a slot before its previous turn is finished, so a taken way never
  // holds a later record.
  a_return_due: assert property (@(posedge clk) disable iff (!rst_n)
    xb_rd_valid |-> scan_active && reads_out != '0 && rec_deadline(xb_rd_data) == cursor_time);

  // The scanner never passes the counter
  logic [TIME_W-1:0] cursor_lag;
  logic              cursor_ahead;

  assign cursor_lag = now - cursor_time;
  assign cursor_ahead = cursor_lag[TIME_W-1];

  a_cursor_behind: assert property (@(posedge clk) disable iff (!rst_n)
    !cursor_ahead);

  // One cycle after a command of handle h is accepted, no record of h is left
  // anywhere on the output path
  function automatic logic path_holds(input logic [HANDLE_W-1:0] handle);
    logic hit;
    hit = (exp_valid && rec_handle(exp_data) == handle) || (spare_valid && rec_handle(spare_data) == handle);
    for (int entry = 0; entry < DEPTH; entry++) begin
      hit = hit || (queue_valid[entry] && rec_handle(queue_data[entry]) == handle);
    end
    return hit;
  endfunction

  a_port_order: assert property (@(posedge clk) disable iff (!rst_n)
    acc_valid |=> !path_holds($past(acc_handle)));

endmodule
