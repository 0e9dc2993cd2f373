`timescale 1ns/1ps
// Handle table alone under stress: scanner issue wait, responses and contents
module handle_table_tb;
  import timer_pkg::*;

  localparam int PAYLOAD_W = 1 + REC_W + BIN_W + WINDOW_W;
  localparam int ISSUE_BOUND = 12;
  localparam int FORCE_WAIT = 5;
  localparam int CLEAR_BOUND = 300;
  localparam int SCAN_LATENCY = 3;
  localparam int RESET_CYCLES = 4;
  localparam int MOST_FAULTS = 20;
  localparam logic [7:0] HOT_INDEX = 8'd1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                  ha_req_valid = 1'b0;
  logic                  ha_req_ready;
  logic [HANDLE_W-1:0]   ha_req_handle = '0;
  logic [PAYLOAD_W-1:0]  ha_req_payload = '0;
  logic                  ha_rsp_valid;
  logic                  ha_rsp_ready;
  logic [HANDLE_W-1:0]   ha_rsp_handle;
  logic [PAYLOAD_W-1:0]  ha_rsp_payload;
  logic [63:0]           ha_rsp_word;
  logic                  ha_wb_valid = 1'b0;
  logic                  ha_wb_write = 1'b0;
  logic [HANDLE_W-1:0]   ha_wb_handle = '0;
  logic [63:0]           ha_wb_word = '0;
  logic [2:0]            ht_infl_valid;
  logic [3*HANDLE_W-1:0] ht_infl_handle;
  logic                  h3_hold = 1'b0;
  logic                  ht_pass_busy;
  logic                  ht_clear_valid;
  logic [HANDLE_W-1:0]   ht_clear_handle;
  logic                  hs_req_valid = 1'b0;
  logic                  hs_req_ready;
  logic [HANDLE_W-1:0]   hs_req_handle = '0;
  logic [SLOT_W-1:0]     hs_req_slot = '0;
  logic [1:0]            hs_req_way = '0;
  logic [2:0]            hs_req_tag = '0;
  logic                  hs_rsp_valid;
  logic                  hs_rsp_match;
  logic [2:0]            hs_rsp_tag;
  logic                  table_clear_done;

  handle_table dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .ha_req_valid     (ha_req_valid),
    .ha_req_ready     (ha_req_ready),
    .ha_req_handle    (ha_req_handle),
    .ha_req_payload   (ha_req_payload),
    .ha_rsp_valid     (ha_rsp_valid),
    .ha_rsp_ready     (ha_rsp_ready),
    .ha_rsp_handle    (ha_rsp_handle),
    .ha_rsp_payload   (ha_rsp_payload),
    .ha_rsp_word      (ha_rsp_word),
    .ha_wb_valid      (ha_wb_valid),
    .ha_wb_write      (ha_wb_write),
    .ha_wb_handle     (ha_wb_handle),
    .ha_wb_word       (ha_wb_word),
    .ht_infl_valid    (ht_infl_valid),
    .ht_infl_handle   (ht_infl_handle),
    .h3_hold          (h3_hold),
    .ht_pass_busy     (ht_pass_busy),
    .ht_clear_valid   (ht_clear_valid),
    .ht_clear_handle  (ht_clear_handle),
    .hs_req_valid     (hs_req_valid),
    .hs_req_ready     (hs_req_ready),
    .hs_req_handle    (hs_req_handle),
    .hs_req_slot      (hs_req_slot),
    .hs_req_way       (hs_req_way),
    .hs_req_tag       (hs_req_tag),
    .hs_rsp_valid     (hs_rsp_valid),
    .hs_rsp_match     (hs_rsp_match),
    .hs_rsp_tag       (hs_rsp_tag),
    .table_clear_done (table_clear_done)
  );

  initial begin
    forever begin
      #0.556;
      clk = 1'b1;
      #0.555;
      clk = 1'b0;
    end
  end

  // Run settings
  string test;
  int    seed;
  int    cycles;
  int    hold_percent;
  int    reset_at;
  bit    one_word;
  bit    crowded;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("hold=%d", hold_percent)) hold_percent = 5;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
    one_word = test == "one_word";
    crowded = test == "crowded";
    if (!one_word && !crowded && test != "random") begin
      $display("BENCH FAIL unknown test %s", test);
      $finish;
    end
    void'($urandom(seed));
  end

  function automatic logic [9:0] word_of(input logic [HANDLE_W-1:0] handle);
    return {table_index(handle), table_bank(handle)};
  endfunction

  // The hot word is word 1 of macro 0 (handles 0x010, 0x014, 0x018, 0x01C)
  function automatic logic [HANDLE_W-1:0] hot_handle(input int lane);
    return {HOT_INDEX, 2'(lane), 2'd0};
  endfunction

  function automatic logic [HANDLE_W-1:0] crowd_handle();
    logic [HANDLE_W-1:0] handle;
    handle = HANDLE_W'($urandom);
    if ($urandom % 100 < 70) begin
      handle[1:0] = 2'd0;
    end
    return handle;
  endfunction

  // Near entries and scanner requests use slots 0 and 1 and ways 0 and 1, so
  // about one compare-and-clear in twenty matches
  function automatic logic [15:0] next_entry(input logic [15:0] old);
    case ($urandom % 8)
      0, 1: return old;
      2, 3: return '0;
      4, 5, 6: return make_near(SLOT_W'($urandom % 2), 2'($urandom % 2));
      default: return make_far(1'($urandom), BIN_W'($urandom), 8'($urandom));
    endcase
  endfunction

  // A copy of a word with this cycle's clear applied
  function automatic logic [63:0] patch(input logic [63:0] word, input logic [HANDLE_W-1:0] owner);
    logic [63:0] result;
    result = word;
    if (ht_clear_valid && word_of(ht_clear_handle) == word_of(owner)) begin
      result[16 * table_lane(ht_clear_handle) +: 16] = '0;
    end
    return result;
  endfunction

  // H3 stand-in: a ring of two, one commit a cycle, random holds
  logic                ring_valid [2];
  logic [HANDLE_W-1:0] ring_handle [2];
  logic [63:0]         ring_word [2];
  logic                head;
  logic                tail;
  logic                hold_cause;
  logic                commit;

  assign ha_rsp_ready = !(ring_valid[0] && ring_valid[1]);
  assign commit = ring_valid[head] && !hold_cause && !h3_hold && !ht_pass_busy;

  // Checks
  typedef struct {
    logic [HANDLE_W-1:0]  handle;
    logic [PAYLOAD_W-1:0] payload;
  } ingress_op_t;

  typedef struct {
    logic [HANDLE_W-1:0] handle;
    logic [SLOT_W-1:0]   slot;
    logic [1:0]          way;
    logic [2:0]          tag;
    longint              due;
  } scan_op_t;

  longint      cycle = 0;
  longint      since_reset = 0;
  int          faults = 0;
  ingress_op_t ingress_sent [$];
  scan_op_t    scan_sent [$];
  logic [63:0] shadow [1024];
  int          scan_age;
  longint      longest_wait = 0;
  longint      ops = 0;
  longint      scans = 0;
  longint      matched = 0;
  longint      past_force = 0;
  longint      waits [ISSUE_BOUND + 2];
  logic [2:0]  next_tag;
  bit          clear_late;

  function automatic void fault(input string text);
    faults++;
    if (faults <= MOST_FAULTS) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= !(cycle < RESET_CYCLES || (reset_at > 0 && cycle >= reset_at && cycle < reset_at + RESET_CYCLES));

    if (!rst_n) begin
      ha_req_valid <= 1'b0;
      hs_req_valid <= 1'b0;
      ha_wb_valid <= 1'b0;
      h3_hold <= 1'b0;
      hold_cause <= 1'b0;
      ring_valid[0] <= 1'b0;
      ring_valid[1] <= 1'b0;
      head <= 1'b0;
      tail <= 1'b0;
      next_tag <= '0;
      ingress_sent.delete();
      scan_sent.delete();
      foreach (shadow[word]) begin
        shadow[word] = '0;
      end
      scan_age = 0;
      since_reset = 0;
      clear_late = 1'b0;
    end else begin
      since_reset++;

      // Clear after reset
      if (!table_clear_done && since_reset > CLEAR_BOUND && !clear_late) begin
        fault($sformatf("the table clear has not finished %0d cycles after reset", CLEAR_BOUND));
        clear_late = 1'b1;
      end
      if (!table_clear_done && (ha_req_ready || hs_req_ready)) begin
        fault("a request was taken before the table clear finished");
      end

      // Commands in H0 to H2, for the port ordering rule
      begin
        int          in_h1;
        logic [2:0]  valid;
        ingress_op_t h1;
        in_h1 = ha_rsp_valid ? 1 : 0;
        h1 = ingress_sent.size() > in_h1 ? ingress_sent[in_h1] : '{handle: '0, payload: '0};
        valid = {ha_rsp_valid && ha_rsp_payload[0], ingress_sent.size() > in_h1 && h1.payload[0],
                 ha_req_valid && ha_req_payload[0]};
        if (ht_infl_valid != valid
            || (valid[0] && ht_infl_handle[0 +: HANDLE_W] != ha_req_handle)
            || (valid[1] && ht_infl_handle[HANDLE_W +: HANDLE_W] != h1.handle)
            || (valid[2] && ht_infl_handle[2 * HANDLE_W +: HANDLE_W] != ha_rsp_handle)) begin
          fault($sformatf("commands in flight shown as %b %h, expected %b", ht_infl_valid, ht_infl_handle, valid));
        end
      end

      // Ingress responses, in issue order, with every committed write and clear
      if (ha_rsp_valid && ha_rsp_ready) begin
        if (ingress_sent.size() == 0) begin
          fault($sformatf("response for %03x with no op outstanding", ha_rsp_handle));
        end else begin
          ingress_op_t op;
          op = ingress_sent.pop_front();
          if (ha_rsp_handle != op.handle || ha_rsp_payload != op.payload) begin
            fault($sformatf("response for %03x, expected the op of %03x", ha_rsp_handle, op.handle));
          end else if (patch(ha_rsp_word, op.handle) != patch(shadow[word_of(op.handle)], op.handle)) begin
            fault($sformatf("op of %03x read %h, the table holds %h", op.handle,
                            patch(ha_rsp_word, op.handle), patch(shadow[word_of(op.handle)], op.handle)));
          end
        end
      end
      if (ha_req_valid && ha_req_ready) begin
        ingress_sent.push_back('{handle: ha_req_handle, payload: ha_req_payload});
        ops++;
      end

      // Scanner responses, a fixed latency after issue
      if (scan_sent.size() != 0 && scan_sent[0].due == cycle) begin
        scan_op_t op;
        logic [15:0] entry;
        logic        expected;
        op = scan_sent.pop_front();
        entry = lane_entry(shadow[word_of(op.handle)], table_lane(op.handle));
        expected = ent_is_near(entry) && ent_slot(entry) == op.slot && ent_way(entry) == op.way;
        if (!hs_rsp_valid) begin
          fault($sformatf("no response for the compare-and-clear of %03x", op.handle));
        end else if (hs_rsp_tag != op.tag || hs_rsp_match != expected) begin
          fault($sformatf("compare-and-clear of %03x (tag %0d) answered tag %0d match %0d, entry %h expects %0d",
                          op.handle, op.tag, hs_rsp_tag, hs_rsp_match, entry, expected));
        end else if (ht_clear_valid != expected || (expected && ht_clear_handle != op.handle)) begin
          fault($sformatf("compare-and-clear of %03x reported clear %0d of %03x", op.handle, ht_clear_valid,
                          ht_clear_handle));
        end
        matched += longint'(expected);
      end else if (hs_rsp_valid || ht_clear_valid) begin
        fault("scanner response with no compare-and-clear due");
      end

      // Issue wait of the compare-and-clear, from valid to accept, at the ports
      if (hs_req_valid) begin
        if (scan_age == ISSUE_BOUND + 1) begin
          fault($sformatf("compare-and-clear of %03x not taken within %0d cycles", hs_req_handle, ISSUE_BOUND));
        end
        if (longint'(scan_age) > longest_wait) begin
          longest_wait = scan_age;
        end
        if (hs_req_ready) begin
          scan_sent.push_back('{handle: hs_req_handle, slot: hs_req_slot, way: hs_req_way, tag: hs_req_tag,
                                due: cycle + SCAN_LATENCY});
          scans++;
          waits[scan_age > ISSUE_BOUND ? ISSUE_BOUND + 1 : scan_age]++;
          if (scan_age > FORCE_WAIT) begin
            past_force++;
          end
          scan_age = 0;
        end else begin
          scan_age++;
        end
      end

      // Table contents: write-backs, then clears, which no op may undo
      if (ha_wb_valid && ha_wb_write) begin
        shadow[word_of(ha_wb_handle)] = ha_wb_word;
      end
      if (ht_clear_valid) begin
        shadow[word_of(ht_clear_handle)][16 * table_lane(ht_clear_handle) +: 16] = '0;
      end

      // Ingress: commands and refills, in one_word and crowded a stream on the
      // hot word at one every 4 cycles, the stated rate for one word
      if (!ha_req_valid || ha_req_ready) begin
        ha_req_valid <= 1'b0;
        if ((one_word || crowded) && cycle % 4 == 0) begin
          ha_req_valid <= 1'b1;
          ha_req_handle <= hot_handle(int'(cycle / 4) % 4);
        end else if (crowded && $urandom % 100 < 90) begin
          ha_req_valid <= 1'b1;
          ha_req_handle <= crowd_handle();
        end else if (!one_word && !crowded && $urandom % 100 < 90) begin
          ha_req_valid <= 1'b1;
          ha_req_handle <= ($urandom % 100 < 30) ? hot_handle($urandom % 4) : crowd_handle();
        end
        ha_req_payload <= {$urandom, $urandom, $urandom, $urandom};
      end

      // H3: take responses, keep the copies patched, commit in order
      hold_cause <= $urandom % 100 < hold_percent;
      h3_hold <= ring_valid[head] && hold_cause;
      for (int index = 0; index < 2; index++) begin
        ring_word[index] <= patch(ring_word[index], ring_handle[index]);
      end
      ha_wb_valid <= commit;
      if (commit) begin
        logic [63:0] word;
        logic [15:0] old;
        logic [15:0] entry;
        word = patch(ring_word[head], ring_handle[head]);
        old = lane_entry(word, table_lane(ring_handle[head]));
        entry = next_entry(old);
        word[16 * table_lane(ring_handle[head]) +: 16] = entry;
        ring_valid[head] <= 1'b0;
        head <= !head;
        ha_wb_write <= entry != old;
        ha_wb_handle <= ring_handle[head];
        ha_wb_word <= word;
      end
      if (ha_rsp_valid && ha_rsp_ready) begin
        ring_valid[tail] <= 1'b1;
        ring_handle[tail] <= ha_rsp_handle;
        ring_word[tail] <= patch(ha_rsp_word, ha_rsp_handle);
        tail <= !tail;
      end

      // Scanner: compare-and-clears on the hot word, or near it
      if (!hs_req_valid || hs_req_ready) begin
        hs_req_valid <= 1'b0;
        if (table_clear_done && $urandom % 100 < 40) begin
          hs_req_valid <= 1'b1;
          hs_req_handle <= (one_word || crowded || $urandom % 100 < 60) ? hot_handle($urandom % 4) : crowd_handle();
          hs_req_slot <= SLOT_W'($urandom % 2);
          hs_req_way <= 2'($urandom % 2);
          hs_req_tag <= next_tag;
          next_tag <= next_tag + 3'd1;
        end
      end
    end

    if (cycle == cycles) begin
      finish_run();
    end
  end

  function automatic logic [15:0] lane_entry(input logic [63:0] word, input logic [1:0] lane);
    return word[16 * lane +: 16];
  endfunction

  task automatic finish_run();
    string histogram;
    longint still;
    still = hs_req_valid ? longint'(scan_age) : 0;
    if (still > longest_wait) begin
      longest_wait = still;
    end
    // Without waits past the force the bound was hardly tried
    if (past_force < 10) begin
      fault($sformatf("only %0d compare-and-clears waited past the force", past_force));
    end
    histogram = "";
    for (int wait_cycles = 0; wait_cycles <= ISSUE_BOUND + 1; wait_cycles++) begin
      if (waits[wait_cycles] != 0 && wait_cycles > ISSUE_BOUND) begin
        histogram = {histogram, $sformatf(" %0d+:%0d", wait_cycles, waits[wait_cycles])};
      end else if (waits[wait_cycles] != 0) begin
        histogram = {histogram, $sformatf(" %0d:%0d", wait_cycles, waits[wait_cycles])};
      end
    end
    $display("RESULT test=%s seed=%0d hold=%0d cycles=%0d ops=%0d scans=%0d matched=%0d past_force=%0d longest=%0d still=%0d",
             test, seed, hold_percent, cycles, ops, scans, matched, past_force, longest_wait, still);
    $display("WAITS%s", histogram);
    if (faults == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d faults", faults);
    end
    $finish;
  endtask

endmodule
