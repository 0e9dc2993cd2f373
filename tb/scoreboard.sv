`timescale 1ns/1ps
// Expected expiries of the timer slice, kept by handle
module scoreboard
  import timer_pkg::*;
#(
  parameter int WAYS
);

  localparam int HANDLES = 4096;
  localparam longint TIME_MASK = (longint'(1) << 40) - 1;
  localparam int HISTORY = 1 << 20;
  localparam int RELEASE_DEPTH = 3;

  typedef struct packed {
    logic        valid;
    logic        arm;
    logic [1:0]  timer_type;
    longint      timeout;
    longint      accepted;
    longint      released;
    longint      earliest;
    logic        far;
    logic        left;
    longint      left_at;
    logic        lost;
  } command_t;

  command_t latest [HANDLES];
  command_t previous [HANDLES];

  // time base, set by the bench
  logic   time_known;
  longint phase_cycle;
  longint phase_now;
  longint tick_div;

  // settings of the run
  logic   late_allowed;
  logic   bin_full_allowed;
  logic   upper_checked;
  longint due_slack;
  int     latency;

  int faults;
  int arms;
  int cancels;
  int bad_commands;
  int on_time;
  int late;
  int slot_full;
  int bin_full;
  int lost_marked;
  int lost_timers;
  int open_timers;

  int     open_handles [$];
  longint open_cycles [$];
  int unsigned low_history [];
  longint last_cycle;

  function automatic void fault(input longint cycle, input string text);
    faults++;
    if (faults <= 40) begin
      $display("ERROR scoreboard, cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic longint now_at(input longint cycle);
    longint delta;
    delta = cycle - phase_cycle;
    if (delta >= 0) begin
      return phase_now + delta / tick_div;
    end
    return phase_now - ((-delta + tick_div - 1) / tick_div);
  endfunction

  // First cycle whose counter value is the given microsecond
  function automatic longint tick_at(input longint microsecond);
    return phase_cycle + (microsecond - phase_now) * tick_div;
  endfunction

  function automatic longint lows(input longint from, input longint to);
    longint first;
    longint last;
    first = from < 0 ? 0 : from;
    last = to > last_cycle ? last_cycle : to;
    if (last <= first || last >= HISTORY) begin
      return 0;
    end
    return longint'(low_history[last] - low_history[first]);
  endfunction

  function automatic longint latest_deadline(input command_t command, input longint cycle);
    return now_at(command.released >= 0 ? command.released : cycle) + command.timeout;
  endfunction

  function automatic logic deadline_fits(input command_t command, input longint deadline, input longint cycle);
    longint span;
    span = latest_deadline(command, cycle) - command.earliest;
    return ((deadline - command.earliest) & TIME_MASK) <= span;
  endfunction

  // A record of slot d leaves within 64 cycles of the tick that ends microsecond d while
  // exp_ready is high. The bench's tick is known to a few cycles, and a scanner held back by
  // exp_ready in the microseconds before needs about three cycles for each one it lost.
  function automatic longint due_by(input longint deadline, input longint cycle);
    return tick_at(deadline + 1) + longint'(latency) + 3 * lows(tick_at(deadline) - 8 * tick_div, cycle) + due_slack;
  endfunction

  function automatic void reset_all();
    for (int h = 0; h < HANDLES; h++) begin
      latest[h] = '0;
      previous[h] = '0;
    end
    open_handles.delete();
    open_cycles.delete();
    time_known = 1'b0;
  endfunction

  function automatic void configure(input logic late_ok, input logic bin_full_ok, input logic upper,
                                    input longint slack);
    late_allowed = late_ok;
    bin_full_allowed = bin_full_ok;
    upper_checked = upper;
    due_slack = slack;
  endfunction

  // Commands decoded under the old phase keep the microsecond of their release
  function automatic void set_time(input longint cycle, input longint microsecond, input longint divider);
    longint latest_release [HANDLES];
    longint previous_release [HANDLES];
    for (int h = 0; h < HANDLES; h++) begin
      latest_release[h] = time_known && latest[h].valid && latest[h].released >= 0 ? now_at(latest[h].released) : -1;
      previous_release[h] = time_known && previous[h].valid && previous[h].released >= 0 ? now_at(previous[h].released) : -1;
    end
    phase_cycle = cycle;
    phase_now = microsecond;
    tick_div = divider;
    time_known = 1'b1;
    for (int h = 0; h < HANDLES; h++) begin
      if (latest_release[h] >= 0) begin
        latest[h].released = tick_at(latest_release[h]);
      end
      if (previous_release[h] >= 0) begin
        previous[h].released = tick_at(previous_release[h]);
      end
    end
  endfunction

  function automatic void on_cycle(input longint cycle, input logic ready);
    if (cycle >= 0 && cycle + 1 < HISTORY) begin
      low_history[cycle + 1] = low_history[cycle] + (ready ? 0 : 1);
      last_cycle = cycle + 1;
    end
  endfunction

  function automatic void release_open(input longint cycle);
    while (open_handles.size() > RELEASE_DEPTH) begin
      int h;
      longint accepted;
      h = open_handles.pop_front();
      accepted = open_cycles.pop_front();
      if (h >= 0) begin
        if (latest[h].valid && latest[h].accepted == accepted) begin
          latest[h].released = cycle;
        end else if (previous[h].valid && previous[h].accepted == accepted) begin
          previous[h].released = cycle;
        end
      end
    end
  endfunction

  // A command counts as decoded once three later ones have been accepted behind it,
  // since the skid holds two and the decode stage one
  function automatic void on_accept(input longint cycle, input logic [63:0] command);
    logic [1:0] op;
    logic [1:0] timer_type;
    int h;
    command_t next;
    op = cmd_op(command);
    timer_type = cmd_type(command);
    h = int'(cmd_handle(command));
    if ((op != OP_ARM && op != OP_CANCEL) || timer_type[1]) begin
      bad_commands++;
      open_handles.push_back(-1);
      open_cycles.push_back(cycle);
      release_open(cycle);
      return;
    end

    if (latest[h].valid && latest[h].arm && !latest[h].left && !latest[h].lost && time_known &&
        cycle > due_by(latest_deadline(latest[h], cycle), cycle)) begin
      fault(cycle, $sformatf("handle %h: timer due at %0d never expired before the next command",
                             h, latest[h].earliest));
    end

    next = '0;
    next.valid = 1'b1;
    next.arm = op == OP_ARM;
    next.timer_type = timer_type;
    next.timeout = longint'(cmd_timeout(command));
    next.accepted = cycle;
    next.released = -1;
    next.earliest = (now_at(cycle) + next.timeout) & TIME_MASK;
    next.far = ((next.earliest >> 8) - (now_at(cycle) >> 8)) >= 2;
    previous[h] = latest[h];
    latest[h] = next;
    if (next.arm) begin
      arms++;
    end else begin
      cancels++;
    end
    open_handles.push_back(h);
    open_cycles.push_back(cycle);
    release_open(cycle);
  endfunction

  // A command accepted while the scoreboard was off, entered once the time base is known, with
  // the cycle by which it had been decoded
  function automatic void enter(input longint cycle, input logic [63:0] command, input longint released);
    on_accept(cycle, command);
    void'(open_handles.pop_back());
    void'(open_cycles.pop_back());
    latest[int'(cmd_handle(command))].released = released;
  endfunction

  // Timers that could hold a way of the slot while the record was inserted
  function automatic int slot_holders(input int h, input logic [8:0] slot, input longint accepted, input longint cycle);
    int count;
    count = 0;
    // The handle's own old record holds its way until the re-arm commits
    for (int other = 0; other < HANDLES; other++) begin
      begin
        for (int which = other == h ? 1 : 0; which < 2; which++) begin
          command_t command;
          logic recent;
          command = which == 0 ? latest[other] : previous[other];
          recent = which == 0 || latest[other].accepted + 64 >= accepted;
          if (command.valid && command.arm && command.accepted < cycle && recent &&
              (!command.left || command.left_at + 64 >= accepted)) begin
            longint span;
            // A command that waits before decode takes a later deadline, as far as its latest one
            span = latest_deadline(command, cycle) - command.earliest;
            span = span < 0 ? 0 : span;
            if (span >= 511 || ((longint'(slot) - command.earliest) & 511) <= span) begin
              count++;
            end
          end
        end
      end
    end
    return count;
  endfunction

  function automatic void on_record(input longint cycle, input logic [63:0] record);
    int h;
    logic [1:0] status;
    longint deadline;
    logic earlier;
    command_t command;
    h = int'(rec_handle(record));
    status = rec_status(record);
    deadline = longint'(rec_deadline(record));

    // A command accepted at the same edge comes after the record
    earlier = latest[h].valid && latest[h].accepted == cycle;
    command = earlier ? previous[h] : latest[h];
    if (!command.valid) begin
      fault(cycle, $sformatf("record %h for handle %h, which was never armed", record, h));
      return;
    end
    if (!command.arm) begin
      fault(cycle, $sformatf("record %h for handle %h after its cancel at cycle %0d", record, h, command.accepted));
      return;
    end
    if (command.left) begin
      fault(cycle, $sformatf("record %h for handle %h, whose timer already left at cycle %0d", record, h, command.left_at));
      return;
    end
    if (!earlier && previous[h].valid && previous[h].arm && !previous[h].left && rec_type(record) == previous[h].timer_type &&
        deadline_fits(previous[h], deadline, cycle) && !(rec_type(record) == command.timer_type && deadline_fits(command, deadline, cycle))) begin
      fault(cycle, $sformatf("record %h of handle %h left after a later command for it was accepted at cycle %0d (port ordering rule)",
                             record, h, command.accepted));
      return;
    end
    command.left = 1'b1;
    command.left_at = cycle;
    if (earlier) begin
      previous[h] = command;
    end else begin
      latest[h] = command;
    end

    if (record[47:40] != 8'h00 || rec_type(record) != command.timer_type || !deadline_fits(command, deadline, cycle)) begin
      fault(cycle, $sformatf("record %h for handle %h does not match its arm (type %0d, deadline %0d to %0d)",
                             record, h, command.timer_type, command.earliest, latest_deadline(command, cycle)));
      return;
    end
    if (command.lost) begin
      fault(cycle, $sformatf("record %h came back although its batch was answered with an error", record));
    end

    case (status)
      ST_ON_TIME: begin
        on_time++;
        if (time_known && cycle <= tick_at(deadline + 1)) begin
          fault(cycle, $sformatf("record %h left before its microsecond ended (tick at cycle %0d)",
                                 record, tick_at(deadline + 1)));
        end
        if (time_known && upper_checked && cycle > due_by(deadline, cycle)) begin
          fault(cycle, $sformatf("record %h left %0d cycles after the tick that ended its microsecond",
                                 record, cycle - tick_at(deadline + 1)));
        end
      end
      ST_LATE: begin
        late++;
        if (time_known && cycle <= tick_at(deadline + 1)) begin
          fault(cycle, $sformatf("late record %h left before its deadline had passed", record));
        end
        if (!late_allowed && time_known && command.accepted + 64 < tick_at(deadline + 1)) begin
          fault(cycle, $sformatf("record %h is late, with nothing to delay it", record));
        end
      end
      ST_SLOT_FULL: begin
        int holders;
        slot_full++;
        holders = slot_holders(h, deadline[8:0], command.accepted, cycle);
        if (holders < WAYS) begin
          fault(cycle, $sformatf("slot-full record %h, with only %0d timers in slot %0d", record, holders, deadline[8:0]));
        end
      end
      default: begin
        bin_full++;
        if (!bin_full_allowed) begin
          fault(cycle, $sformatf("bin-full record %h where no bin can fill", record));
        end
      end
    endcase
  endfunction

  // Records of a batch answered with an error are lost with it
  function automatic void mark_lost(input logic [63:0] record);
    int h;
    longint deadline;
    h = int'(rec_handle(record));
    deadline = longint'(rec_deadline(record));
    if (latest[h].valid && latest[h].arm && !latest[h].left && latest[h].timer_type == rec_type(record) &&
        deadline_fits(latest[h], deadline, last_cycle)) begin
      latest[h].lost = 1'b1;
      lost_marked++;
    end
  endfunction

  function automatic void final_check(input longint cycle);
    lost_timers = 0;
    open_timers = 0;
    for (int h = 0; h < HANDLES; h++) begin
      if (latest[h].valid && latest[h].arm && !latest[h].left) begin
        if (latest[h].lost) begin
          lost_timers++;
        end else if (time_known && cycle > due_by(latest_deadline(latest[h], cycle), cycle)) begin
          fault(cycle, $sformatf("handle %h: timer due at %0d never expired", h, latest[h].earliest));
        end else begin
          open_timers++;
        end
      end
    end
  endfunction

  initial begin
    low_history = new[HISTORY];
    last_cycle = 0;
    faults = 0;
    arms = 0;
    cancels = 0;
    bad_commands = 0;
    on_time = 0;
    late = 0;
    slot_full = 0;
    bin_full = 0;
    lost_marked = 0;
    lost_timers = 0;
    open_timers = 0;
    latency = 68;
    tick_div = 16;
    phase_cycle = 0;
    phase_now = 0;
    late_allowed = 1'b0;
    bin_full_allowed = 1'b0;
    upper_checked = 1'b1;
    due_slack = 0;
    reset_all();
  end

endmodule
