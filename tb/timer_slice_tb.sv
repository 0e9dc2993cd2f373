`timescale 1ns/1ps
// Top-level testbench of the timer slice
module timer_slice_tb;
  import timer_pkg::*;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] TICK_DIV = 12'h008;
  localparam logic [11:0] BIN_SHIFT = 12'h00c;
  localparam logic [11:0] HOST_BASE_LO = 12'h010;
  localparam logic [11:0] HOST_BASE_HI = 12'h014;
  localparam logic [11:0] NOW_LO = 12'h018;
  localparam logic [11:0] NOW_HI = 12'h01c;
  localparam logic [11:0] ARMS = 12'h020;
  localparam logic [11:0] CANCELS = 12'h024;
  localparam logic [11:0] EXPIRED = 12'h028;
  localparam logic [11:0] LATE = 12'h02c;
  localparam logic [11:0] SLOT_FULL = 12'h030;
  localparam logic [11:0] BIN_FULL = 12'h034;
  localparam logic [11:0] REFILLS = 12'h038;
  localparam logic [11:0] DMA_ERRORS = 12'h03c;
  localparam logic [11:0] DROPPED = 12'h040;
  localparam logic [11:0] BAD_CMDS = 12'h044;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [63:0] HOST_BASE = 64'h0000_0123_4560_0000;
  localparam int CALIBRATION_ARMS = 40;
  localparam int CASE_ITEMS = 16384;
  localparam int LITE_TIMEOUT = 4000;
  localparam int MOST_FAULTS = 40;
  localparam int TABLE_CLEAR_CYCLES = 256;
  localparam int HANDLES = 4096;

  // Ways of a wheel slot with the design's eight wheel banks
  localparam int WAYS = 2;

  // Write bursts outstanding at once
  localparam int WRITE_IDS = 4;

  // Entries of each stager write FIFO, FIFO_DEPTH in far_stager. held_patch and stager_crowd are
  // sized from it to fill a FIFO, and stager_depth_probe measures it at the ports.
  localparam int STAGER_FIFO_DEPTH = 128;

  // Clocks and resets
  real period_ns;
  int period_ps;
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      lite_clk = !lite_clk;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Ports of the slice
  logic         arm_valid = 1'b0;
  logic         arm_ready;
  logic [63:0]  arm_data = '0;
  logic         exp_valid;
  logic         exp_ready = 1'b0;
  logic [63:0]  exp_data;
  logic [3:0]   m_axi_awid;
  logic [63:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [63:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  timer_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .lite_clk(lite_clk),
    .lite_rst_n(lite_rst_n),
    .arm_valid(arm_valid),
    .arm_ready(arm_ready),
    .arm_data(arm_data),
    .exp_valid(exp_valid),
    .exp_ready(exp_ready),
    .exp_data(exp_data),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Host memory, reset with the core as the AXI4 link requires
  logic [15:0]  host_read_latency = 16'd40;
  logic [15:0]  host_write_latency = 16'd20;
  logic         host_reorder = 1'b0;
  logic         host_interleave = 1'b0;
  logic [6:0]   host_stall = 7'd0;
  logic         host_read_error = 1'b0;
  logic         host_write_error = 1'b0;
  logic         host_write_hold = 1'b0;
  logic [4:0]   host_read_error_id = '0;
  logic [31:0]  host_seed = 32'h1234_5678;
  logic         host_error_seen;
  logic         host_error_is_read;
  logic [63:0]  host_error_addr;
  logic [511:0] host_error_data;
  int           host_faults;
  int           host_reads_done;
  int           host_writes_done;

  host_memory memory (
    .clk(clk),
    .rst_n(rst_n),
    .read_latency(host_read_latency),
    .write_latency(host_write_latency),
    .reorder(host_reorder),
    .interleave(host_interleave),
    .stall_percent(host_stall),
    .read_error_arm(host_read_error),
    .write_error_arm(host_write_error),
    .write_hold(host_write_hold),
    .read_error_id(host_read_error_id),
    .seed(host_seed),
    .awid(m_axi_awid),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awsize(m_axi_awsize),
    .awburst(m_axi_awburst),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .bid(m_axi_bid),
    .bresp(m_axi_bresp),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .error_seen(host_error_seen),
    .error_is_read(host_error_is_read),
    .error_addr(host_error_addr),
    .error_data(host_error_data),
    .faults(host_faults),
    .reads_done(host_reads_done),
    .writes_done(host_writes_done)
  );

  // Manager port rules
  logic [63:0] cfg_host_base = '0;
  logic [4:0]  cfg_bin_shift = 5'd14;
  int          axi_faults;
  int          axi_write_bursts;
  int          axi_write_beats;
  int          axi_read_bursts;
  int          axi_writes_open;
  int          axi_reads_open;

  axi_checker axi (
    .clk(clk),
    .rst_n(rst_n),
    .host_base(cfg_host_base),
    .bin_shift(cfg_bin_shift),
    .awid(m_axi_awid),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awsize(m_axi_awsize),
    .awburst(m_axi_awburst),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .bid(m_axi_bid),
    .bresp(m_axi_bresp),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rid(m_axi_rid),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .faults(axi_faults),
    .write_bursts(axi_write_bursts),
    .write_beats_total(axi_write_beats),
    .read_bursts(axi_read_bursts),
    .writes_open(axi_writes_open),
    .reads_open(axi_reads_open)
  );

  scoreboard #(.WAYS(WAYS)) board ();

  // Bench state
  string  test_name;
  int     faults = 0;
  logic   give_up = 1'b0;
  longint cycle_limit = 60000;
  logic [31:0] random_state = 32'h2545_f491;

  function automatic void fault(input string text);
    faults++;
    if (faults <= MOST_FAULTS) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    if (faults >= MOST_FAULTS) begin
      give_up = 1'b1;
    end
  endfunction

  function automatic logic [31:0] random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random() % 32'(high - low + 1));
  endfunction

  function automatic logic [63:0] make_arm(input int handle, input logic [1:0] timer_type, input longint timeout);
    return {OP_ARM, timer_type, 12'(handle), 8'h00, 40'(timeout)};
  endfunction

  function automatic logic [63:0] make_cancel(input int handle);
    return {OP_CANCEL, 2'b00, 12'(handle), 48'h0};
  endfunction

  // Calibration handles, 0xc00 upwards unless a run moves them to handles it leaves idle
  int   calibration_handles [CALIBRATION_ARMS];
  logic calibration_moved = 1'b0;

  function automatic int calibration_handle(input int index);
    return calibration_handles[index];
  endfunction

  function automatic logic is_calibration_handle(input int handle);
    if (calibration_moved) begin
      return calibration_index(handle) < CALIBRATION_ARMS;
    end
    return handle[11:10] == 2'b11 && handle[11:4] < 8'hfe;
  endfunction

  function automatic logic is_filler_handle(input int handle);
    return handle[11:4] == 8'hfe || handle[11:4] == 8'hff;
  endfunction

  // Reset bookkeeping
  // core_pin_history holds rst_n as sampled at the last three edges, the newest in bit 0. It starts
  // high because the reset at the start of the run has not reached the core at the first edges.
  int     core_reset_edges = 0;
  logic [2:0] core_pin_history = 3'b111;
  int     lite_reset_edges = 0;
  longint reset_released = 0;
  logic   enable_state = 1'b0;
  longint enable_changed = 0;
  logic   time_known = 1'b0;
  logic   frozen_known = 1'b1;
  longint frozen_now = 0;
  longint phase_cycle = 0;
  longint phase_now = 0;
  longint tick_div = 900;
  longint tick_div_cfg = 900;

  // Counts since the last core reset
  int arms_sent = 0;
  int cancels_sent = 0;
  int bad_sent = 0;
  int on_time_seen = 0;
  int late_seen = 0;
  int slot_full_seen = 0;
  int bin_full_seen = 0;

  // Arm port driver
  logic [63:0] commands [$];
  logic   generator_on = 1'b0;
  logic   pad_on = 1'b0;
  int     pad_pending = 0;
  int     filler_index = 0;
  longint count_from = 0;
  longint count_to = 0;
  longint counted_commands = 0;
  longint last_accept [HANDLES];

  // Expiry port state
  longint exp_low_until = 0;
  int     exp_random_percent = 0;
  int     exp_burst_left = 0;
  longint last_leave [HANDLES];
  logic [63:0] last_record [HANDLES];
  int     leaves [HANDLES];
  logic   board_on = 1'b0;
  logic   case_mode = 1'b0;
  logic   calibrating = 1'b0;

  // Kill at the port: hold a record of one handle at the port and send a command for it
  int     port_kill_handle = -1;
  int     port_kill_state = 0;
  logic [63:0] port_kill_command = '0;

  // rst_n is registered twice, so the core is in reset at an edge when rst_n was low two edges
  // before: from the third edge with rst_n low up to and including the edge after the first one
  // with it high again. A transfer at the first two low edges still enters the slice and the
  // reset removes it, so the bench takes nothing from those edges either.
  function automatic logic core_in_reset();
    return !core_pin_history[1];
  endfunction

  function automatic logic core_running();
    return rst_n && !core_in_reset();
  endfunction

  always @(posedge clk) begin
    core_pin_history <= {core_pin_history[1:0], rst_n};
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      if (core_reset_edges == 0) begin
        core_reset_bookkeeping();
      end
    end else begin
      core_reset_edges <= 0;
    end
    if (core_in_reset() && core_pin_history[0]) begin
      reset_released <= cycle;
    end

    // arm_ready is low at every edge in reset, and exp_valid from the edge after the first one.
    // The arm sweep counts its own.
    if (core_in_reset() && arm_ready && !arm_sweep_on) begin
      fault("arm_ready high in core reset");
    end
    if (core_in_reset() && !core_pin_history[2] && exp_valid) begin
      fault("exp_valid high in core reset");
    end
    if (rst_n) begin
      if (arm_ready && cycle < reset_released + TABLE_CLEAR_CYCLES) begin
        fault($sformatf("arm_ready high %0d cycles after reset, while the handle table clears", cycle - reset_released));
      end
      if (arm_ready && !enable_state && cycle > enable_changed + 8) begin
        fault("arm_ready high with enable 0");
      end
    end
  end

  function automatic void core_reset_bookkeeping();
    board.reset_all();
    time_known = 1'b0;
    frozen_known = 1'b1;
    frozen_now = 0;
    enable_state = 1'b0;
    enable_changed = cycle;
    tick_div_cfg = 900;
    cfg_host_base = '0;
    cfg_bin_shift = 5'd14;
    arms_sent = 0;
    cancels_sent = 0;
    bad_sent = 0;
    on_time_seen = 0;
    late_seen = 0;
    slot_full_seen = 0;
    bin_full_seen = 0;
    calibrating = 1'b0;
  endfunction

  // Arm port. With offer_thirds set, arm_valid is low in every third cycle.
  logic   offer_thirds = 1'b0;
  int     offer_phase = 0;

  function automatic logic [63:0] filler();
    int handle;
    handle = ((filler_index & 4) != 0 ? 32'hff0 : 32'hfe0) | (filler_index & 3);
    filler_index++;
    return make_cancel(handle);
  endfunction

  always @(posedge clk) begin
    if (arm_valid && arm_ready && core_running()) begin
      on_accept(arm_data);
      if (commands.size() > 0) begin
        void'(commands.pop_front());
      end
    end
    if (commands.size() == 0 && generator_on && rst_n) begin
      workload_offer();
    end
    if (commands.size() == 0 && arm_stream_on && rst_n) begin
      commands.push_back(stream_arm());
    end
    if (commands.size() == 0 && pad_on && pad_pending > 0) begin
      commands.push_back(filler());
      pad_pending--;
    end
    if (commands.size() > 0 && !(offer_thirds && offer_phase == 2)) begin
      arm_valid <= 1'b1;
      arm_data <= commands[0];
    end else begin
      arm_valid <= 1'b0;
    end
    offer_phase <= offer_phase == 2 ? 0 : offer_phase + 1;
  end

  function automatic void on_accept(input logic [63:0] command);
    int handle;
    logic [1:0] op;
    logic [1:0] timer_type;
    handle = int'(cmd_handle(command));
    op = cmd_op(command);
    timer_type = cmd_type(command);
    if (cycle >= count_from && cycle < count_to) begin
      counted_commands++;
    end
    if ((op == OP_ARM || op == OP_CANCEL) && !timer_type[1]) begin
      if (op == OP_ARM) begin
        arms_sent++;
      end else begin
        cancels_sent++;
      end
      last_accept[handle] = cycle;
    end else begin
      bad_sent++;
    end
    if (!is_filler_handle(handle)) begin
      pad_pending = 3;
    end
    if (calibrating && is_calibration_handle(handle)) begin
      calibration_accept(command);
    end
    if (held_arm_on && command == held_arm && held_arm_accepted < 0) begin
      held_arm_accepted = cycle;
    end
    if (case_mode) begin
      reach_accept[handle] = cycle;
    end
    if (board_on) begin
      board.on_accept(cycle, command);
    end
    if (port_kill_state == 2 && handle == port_kill_handle) begin
      port_kill_state = 3;
    end
  endfunction

  // Expiry port
  always @(posedge clk) begin
    board.on_cycle(cycle, exp_ready);
    if (exp_valid && exp_ready && core_running()) begin
      on_record(exp_data);
    end
    if (port_kill_state == 1 && exp_valid && !exp_ready && rst_n && int'(rec_handle(exp_data)) == port_kill_handle) begin
      commands.push_back(port_kill_command);
      port_kill_state = 2;
    end
    exp_ready <= next_exp_ready();
  end

  // While a record of the kill handle is awaited, other records at the port are taken one
  // at a time with a single cycle of exp_ready, so that the awaited one stops at the port
  function automatic logic next_exp_ready();
    if (port_kill_state == 1) begin
      return exp_valid && !exp_ready && int'(rec_handle(exp_data)) != port_kill_handle;
    end
    if (port_kill_state == 2) begin
      return 1'b0;
    end
    if (cycle < exp_low_until) begin
      return 1'b0;
    end
    if (exp_burst_left > 0) begin
      exp_burst_left--;
      return 1'b0;
    end
    if (exp_random_percent > 0 && int'(random() % 100) < exp_random_percent) begin
      exp_burst_left = random_range(0, 2);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void on_record(input logic [63:0] record);
    int handle;
    handle = int'(rec_handle(record));
    last_leave[handle] = cycle;
    last_record[handle] = record;
    leaves[handle]++;
    case (rec_status(record))
      ST_ON_TIME: on_time_seen++;
      ST_LATE: late_seen++;
      ST_SLOT_FULL: slot_full_seen++;
      default: bin_full_seen++;
    endcase
    if (held_arm_on && handle == int'(cmd_handle(held_arm))) begin
      held_arm_left = cycle;
      held_arm_record = record;
    end
    if (calibrating && is_calibration_handle(handle)) begin
      calibration_record(record);
    end else if (case_mode) begin
      reach_left[handle] = cycle;
      reach_leaves.push_back(cycle);
      case_record(record);
    end else if (board_on) begin
      board.on_record(cycle, record);
    end else begin
      fault($sformatf("record %h with no timer armed", record));
    end
  endfunction

  // Lost records of a batch answered with an error
  always @(posedge clk) begin
    if (host_error_seen && host_error_is_read) begin
      $display("NOTE cycle %0d: read of %h answered with SLVERR", cycle, host_error_addr);
      for (int index = 0; index < 8; index++) begin
        board.mark_lost(host_error_data[64*index +: 64]);
      end
    end
  end

  // Register port
  logic   lite_busy = 1'b0;
  longint lite_issued = 0;
  longint lite_answered = 0;
  int     lite_writes_open = 0;
  int     lite_reads_open = 0;
  logic   lite_held_b = 1'b0;
  logic   lite_held_r = 1'b0;
  logic [1:0]  lite_last_bresp;
  logic [1:0]  lite_last_rresp;
  logic [31:0] lite_last_rdata;
  logic   port_watch = 1'b0;

  always @(posedge lite_clk) begin
    // The register port is in reset up to and including the first edge with lite_rst_n high
    if (!lite_rst_n || lite_reset_edges != 0) begin
      lite_reset_edges <= lite_rst_n ? 0 : lite_reset_edges + 1;
      lite_writes_open <= 0;
      lite_reads_open <= 0;
      lite_held_b <= 1'b0;
      lite_held_r <= 1'b0;
      if ((lite_rst_n ? lite_reset_edges >= 3 : lite_reset_edges >= 2) &&
          (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)) begin
        fault($sformatf("register port active in lite reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                        s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
    end else begin
      if (lite_held_b && !(s_axil_bvalid && s_axil_bresp == lite_last_bresp)) begin
        fault("write response changed or dropped before bready");
      end
      if (lite_held_r && !(s_axil_rvalid && s_axil_rresp == lite_last_rresp && s_axil_rdata == lite_last_rdata)) begin
        fault("read response changed or dropped before rready");
      end
      lite_held_b <= s_axil_bvalid && !s_axil_bready;
      lite_held_r <= s_axil_rvalid && !s_axil_rready;
      lite_last_bresp <= s_axil_bresp;
      lite_last_rresp <= s_axil_rresp;
      lite_last_rdata <= s_axil_rdata;
      if (s_axil_bvalid && s_axil_bready && lite_writes_open == 0) begin
        fault("write response with no write open");
      end
      if (s_axil_rvalid && s_axil_rready && lite_reads_open == 0) begin
        fault("read response with no read open");
      end
      if ((s_axil_bvalid && s_axil_bresp != OKAY && s_axil_bresp != SLVERR) ||
          (s_axil_rvalid && s_axil_rresp != OKAY && s_axil_rresp != SLVERR)) begin
        fault("register response neither OKAY nor SLVERR");
      end
      // The reset sweep counts these for each of its accesses
      if (core_in_reset() && !port_watch && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
        fault($sformatf("register port ready with the core in reset (awready %b wready %b arready %b)",
                        s_axil_awready, s_axil_wready, s_axil_arready));
      end
      lite_writes_open <= lite_writes_open + int'(s_axil_awvalid && s_axil_awready) - int'(s_axil_bvalid && s_axil_bready);
      lite_reads_open <= lite_reads_open + int'(s_axil_arvalid && s_axil_arready) - int'(s_axil_rvalid && s_axil_rready);
    end
  end

  // Every input of the slice is driven from a clocked block. Verilator commits the
  // nonblocking assignments of a suspended task before the design's clocked blocks run,
  // so a task that drove the port at an edge would race the slice. Tasks post requests.

  // Resets, released on an edge of both clocks
  int core_reset_asked = 0;
  int core_reset_served = 0;
  int core_release_asked = 0;
  int core_release_served = 0;
  int lite_reset_asked = 0;
  int lite_reset_served = 0;
  int lite_release_asked = 0;
  int lite_release_served = 0;

  // Core reset pulse: rst_n falls at the edge core_pulse_at and is sampled low at the
  // core_pulse_length edges after it
  longint core_pulse_at = -1;
  int     core_pulse_length = 2;
  int     core_pulse_left = 0;

  always @(posedge clk) begin
    if (core_reset_asked != core_reset_served) begin
      rst_n <= 1'b0;
      core_reset_served <= core_reset_asked;
    end else if (!lite_clk && lite_phase == 1 && lite_request_reset == 1 && lite_handshakes_complete()) begin
      rst_n <= 1'b0;
    end else if (core_release_asked != core_release_served && lite_clk) begin
      rst_n <= 1'b1;
      core_release_served <= core_release_asked;
    end else if (cycle == core_pulse_at) begin
      rst_n <= 1'b0;
      core_pulse_left <= core_pulse_length;
    end else if (core_pulse_left > 0) begin
      if (core_pulse_left == 1) begin
        rst_n <= 1'b1;
      end
      core_pulse_left <= core_pulse_left - 1;
    end
  end

  // Register port master. reset_after is 0 for none, 1 for a core reset and 2 for a lite
  // reset, at the edge that completes the request. answered stays 0 when a lite reset
  // dropped the access.
  int          lite_asked = 0;
  int          lite_served = 0;
  int          lite_replied = 0;
  logic        lite_request_write;
  logic [11:0] lite_request_addr;
  logic [31:0] lite_request_data;
  logic [3:0]  lite_request_strb;
  int          lite_request_reset;
  longint      lite_request_at = 0;
  longint      lite_request_second_at = 0;
  logic        lite_request_data_first = 1'b0;
  logic [31:0] lite_reply_data;
  logic [1:0]  lite_reply_resp;
  logic        lite_reply_answered;
  int          lite_phase = 0;
  logic        lite_address_done;
  logic        lite_data_done;
  int          lite_waited;
  logic        lite_clean;
  longint      lite_address_cycle = 0;
  longint      lite_released = 0;

  // A register access that asks for a core reset lowers rst_n at the clk edge between the lite_clk
  // edges, just before its handshakes complete, so rst_n is first sampled low at the edge of its last
  // handshake. The core is in reset two edges later, while the access waits for its answer.
  function automatic logic lite_handshakes_complete();
    if (lite_request_write) begin
      return (lite_address_done || (s_axil_awvalid && s_axil_awready)) && (lite_data_done || (s_axil_wvalid && s_axil_wready));
    end
    return lite_address_done || (s_axil_arvalid && s_axil_arready);
  endfunction

  // A paired access offers a write and a read at once. Each handshake and response is
  // followed on its own, and the cycles of both address handshakes give the turn order.
  logic        lite_request_pair = 1'b0;
  logic [11:0] lite_pair_read_addr;
  logic        lite_read_address_done;
  logic        lite_write_answered;
  logic        lite_read_answered;
  logic [1:0]  lite_pair_rresp;
  logic [31:0] lite_pair_rdata;
  longint      lite_write_address_cycle;
  longint      lite_read_address_cycle;

  task automatic lite_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                             input logic [3:0] strb, input int reset_after,
                             output logic [31:0] rdata, output logic [1:0] resp, output logic answered,
                             input longint issue_at = 0, input longint second_at = 0, input logic data_first = 1'b0);
    int ticket;
    while (lite_busy) begin
      @(posedge clk);
    end
    lite_busy = 1'b1;
    lite_request_write = write;
    lite_request_addr = addr;
    lite_request_data = data;
    lite_request_strb = strb;
    lite_request_reset = reset_after;
    lite_request_at = issue_at;
    lite_request_second_at = second_at;
    lite_request_data_first = data_first;
    lite_asked++;
    ticket = lite_asked;
    wait (lite_replied == ticket);
    rdata = lite_reply_data;
    resp = lite_reply_resp;
    answered = lite_reply_answered;
    lite_busy = 1'b0;
  endtask

  // A write and a read offered in the same cycle. write_first tells which address the port took first.
  task automatic lite_pair(input logic [11:0] write_addr, input logic [31:0] data, input logic [11:0] read_addr,
                           output logic [1:0] bresp, output logic [1:0] rresp, output logic [31:0] rdata,
                           output logic write_first, output logic answered);
    int ticket;
    while (lite_busy) begin
      @(posedge clk);
    end
    lite_busy = 1'b1;
    lite_request_pair = 1'b1;
    lite_request_write = 1'b1;
    lite_request_addr = write_addr;
    lite_request_data = data;
    lite_request_strb = 4'hf;
    lite_request_reset = 0;
    lite_request_at = 0;
    lite_request_second_at = 0;
    lite_request_data_first = 1'b0;
    lite_pair_read_addr = read_addr;
    lite_asked++;
    ticket = lite_asked;
    wait (lite_replied == ticket);
    bresp = lite_reply_resp;
    rresp = lite_pair_rresp;
    rdata = lite_pair_rdata;
    answered = lite_reply_answered;
    write_first = lite_write_address_cycle >= 0 && lite_write_address_cycle < lite_read_address_cycle;
    lite_request_pair = 1'b0;
    lite_busy = 1'b0;
  endtask

  // With bready and rready held high, an access away from any reset completes within 16
  // lite_clk cycles, and a read answered SLVERR returns 0
  function automatic void lite_finish(input logic answered);
    lite_reply_answered = answered;
    lite_answered = cycle;
    lite_phase = 0;
    lite_replied = lite_served;
    if (answered && lite_clean && rst_n && cycle - lite_issued > 32) begin
      fault($sformatf("register access to %h took %0d lite_clk cycles", lite_request_addr, (cycle - lite_issued) / 2));
    end
    if (answered && !lite_request_write && lite_reply_resp == SLVERR && lite_reply_data != 32'h0) begin
      fault($sformatf("read of %h answered SLVERR with data %h", lite_request_addr, lite_reply_data));
    end
  endfunction

  always @(posedge lite_clk) begin
    logic in_reset_after_edge;
    in_reset_after_edge = !lite_rst_n;
    if (lite_reset_asked != lite_reset_served) begin
      lite_rst_n <= 1'b0;
      lite_reset_served <= lite_reset_asked;
      in_reset_after_edge = 1'b1;
    end else if (lite_release_asked != lite_release_served) begin
      lite_rst_n <= 1'b1;
      lite_release_served <= lite_release_asked;
      in_reset_after_edge = 1'b0;
      lite_released = cycle;
    end
    if (!rst_n) begin
      lite_clean = 1'b0;
    end

    case (lite_phase)
      0: begin
        if (lite_asked != lite_served && !in_reset_after_edge && cycle >= lite_request_at) begin
          lite_served = lite_served + 1;
          lite_issued = cycle;
          lite_reply_data = '0;
          lite_reply_resp = 2'b11;
          lite_address_done = 1'b0;
          lite_data_done = !lite_request_write;
          lite_waited = 0;
          lite_clean = rst_n && cycle > reset_released + 16 && cycle > lite_released + 16;
          if (lite_request_pair) begin
            lite_clean = 1'b0;
            lite_read_address_done = 1'b0;
            lite_write_answered = 1'b0;
            lite_read_answered = 1'b0;
            lite_pair_rresp = 2'b11;
            lite_pair_rdata = '0;
            lite_write_address_cycle = -1;
            lite_read_address_cycle = -1;
            s_axil_awaddr <= lite_request_addr;
            s_axil_awvalid <= 1'b1;
            s_axil_wdata <= lite_request_data;
            s_axil_wstrb <= lite_request_strb;
            s_axil_wvalid <= 1'b1;
            s_axil_bready <= 1'b1;
            s_axil_araddr <= lite_pair_read_addr;
            s_axil_arvalid <= 1'b1;
            s_axil_rready <= 1'b1;
            lite_phase = 3;
          end else if (lite_request_write) begin
            s_axil_awaddr <= lite_request_addr;
            s_axil_awvalid <= !lite_request_data_first || cycle >= lite_request_second_at;
            s_axil_wdata <= lite_request_data;
            s_axil_wstrb <= lite_request_strb;
            s_axil_wvalid <= lite_request_data_first || cycle >= lite_request_second_at;
            s_axil_bready <= 1'b1;
          end else begin
            s_axil_araddr <= lite_request_addr;
            s_axil_arvalid <= 1'b1;
            s_axil_rready <= 1'b1;
          end
          if (lite_phase == 0) begin
            lite_phase = 1;
          end
        end
      end
      3: begin
        lite_waited++;
        if (!lite_rst_n) begin
          s_axil_awvalid <= 1'b0;
          s_axil_wvalid <= 1'b0;
          s_axil_arvalid <= 1'b0;
          s_axil_bready <= 1'b0;
          s_axil_rready <= 1'b0;
          lite_finish(1'b0);
        end else begin
          if (s_axil_awvalid && s_axil_awready) begin
            lite_address_done = 1'b1;
            lite_write_address_cycle = cycle;
            s_axil_awvalid <= 1'b0;
          end
          if (s_axil_wvalid && s_axil_wready) begin
            lite_data_done = 1'b1;
            s_axil_wvalid <= 1'b0;
          end
          if (s_axil_arvalid && s_axil_arready) begin
            lite_read_address_done = 1'b1;
            lite_read_address_cycle = cycle;
            s_axil_arvalid <= 1'b0;
          end
          if (s_axil_bvalid && s_axil_bready) begin
            lite_write_answered = 1'b1;
            lite_reply_resp = s_axil_bresp;
            s_axil_bready <= 1'b0;
          end
          if (s_axil_rvalid && s_axil_rready) begin
            lite_read_answered = 1'b1;
            lite_pair_rresp = s_axil_rresp;
            lite_pair_rdata = s_axil_rdata;
            s_axil_rready <= 1'b0;
          end
          if (lite_write_answered && lite_read_answered) begin
            lite_finish(1'b1);
          end else if (lite_waited > LITE_TIMEOUT) begin
            fault($sformatf("paired register access not finished (write %h: address %b data %b response %b, read %h: address %b response %b)",
                            lite_request_addr, lite_address_done, lite_data_done, lite_write_answered,
                            lite_pair_read_addr, lite_read_address_done, lite_read_answered));
            s_axil_awvalid <= 1'b0;
            s_axil_wvalid <= 1'b0;
            s_axil_arvalid <= 1'b0;
            s_axil_bready <= 1'b0;
            s_axil_rready <= 1'b0;
            lite_finish(1'b0);
          end
        end
      end
      1: begin
        if (!lite_rst_n) begin
          s_axil_awvalid <= 1'b0;
          s_axil_wvalid <= 1'b0;
          s_axil_arvalid <= 1'b0;
          s_axil_bready <= 1'b0;
          s_axil_rready <= 1'b0;
          lite_finish(1'b0);
        end else begin
          if (lite_request_write) begin
            if (s_axil_awvalid && s_axil_awready) begin
              lite_address_done = 1'b1;
              s_axil_awvalid <= 1'b0;
            end else if (!lite_address_done && cycle >= lite_request_second_at) begin
              s_axil_awvalid <= 1'b1;
            end
            if (s_axil_wvalid && s_axil_wready) begin
              lite_data_done = 1'b1;
              s_axil_wvalid <= 1'b0;
            end else if (!lite_data_done && cycle >= lite_request_second_at) begin
              s_axil_wvalid <= 1'b1;
            end
          end else if (s_axil_arvalid && s_axil_arready) begin
            lite_address_done = 1'b1;
            s_axil_arvalid <= 1'b0;
          end
          lite_waited++;
          if (lite_address_done && lite_data_done) begin
            lite_address_cycle = cycle;
            if (lite_request_reset == 1) begin
              core_reset_asked++;
            end else if (lite_request_reset == 2) begin
              lite_rst_n <= 1'b0;
            end
            lite_waited = 0;
            lite_phase = 2;
          end else if (lite_waited > LITE_TIMEOUT) begin
            fault($sformatf("register %s of %h not accepted", lite_request_write ? "write" : "read", lite_request_addr));
            s_axil_awvalid <= 1'b0;
            s_axil_wvalid <= 1'b0;
            s_axil_arvalid <= 1'b0;
            s_axil_bready <= 1'b0;
            s_axil_rready <= 1'b0;
            lite_finish(1'b0);
          end
        end
      end
      default: begin
        lite_waited++;
        if (!lite_rst_n) begin
          s_axil_bready <= 1'b0;
          s_axil_rready <= 1'b0;
          lite_finish(1'b0);
        end else if (lite_request_write && s_axil_bvalid && s_axil_bready) begin
          lite_reply_resp = s_axil_bresp;
          s_axil_bready <= 1'b0;
          lite_finish(1'b1);
        end else if (!lite_request_write && s_axil_rvalid && s_axil_rready) begin
          lite_reply_resp = s_axil_rresp;
          lite_reply_data = s_axil_rdata;
          s_axil_rready <= 1'b0;
          lite_finish(1'b1);
        end else if (lite_waited > LITE_TIMEOUT) begin
          fault($sformatf("no response to the register %s of %h", lite_request_write ? "write" : "read", lite_request_addr));
          s_axil_bready <= 1'b0;
          s_axil_rready <= 1'b0;
          lite_finish(1'b0);
        end
      end
    endcase
  end

  // Bench knowledge of the registers follows every accepted write
  function automatic void note_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    case (addr)
      CTRL: begin
        if (strb[0] && !data[0] && enable_state) begin
          frozen_known = time_known;
          frozen_now = time_known ? now_at(cycle) : 0;
          enable_state = 1'b0;
          enable_changed = cycle;
          time_known = 1'b0;
          board.time_known = 1'b0;
        end
      end
      TICK_DIV: begin
        if (strb[0]) begin
          tick_div_cfg[7:0] = data[7:0];
        end
        if (strb[1]) begin
          tick_div_cfg[15:8] = data[15:8];
        end
      end
      BIN_SHIFT: begin
        if (strb[0]) begin
          cfg_bin_shift = data[4:0];
        end
      end
      HOST_BASE_LO: begin
        for (int lane = 0; lane < 4; lane++) begin
          if (strb[lane]) begin
            cfg_host_base[8*lane +: 8] = data[8*lane +: 8];
          end
        end
        cfg_host_base[5:0] = 6'd0;
      end
      HOST_BASE_HI: begin
        for (int lane = 0; lane < 4; lane++) begin
          if (strb[lane]) begin
            cfg_host_base[32 + 8*lane +: 8] = data[8*lane +: 8];
          end
        end
      end
      default: ;
    endcase
  endfunction

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected = OKAY,
                           input logic [3:0] strb = 4'hf);
    logic [31:0] unused;
    logic [1:0] resp;
    logic answered;
    if (addr == CTRL && strb[0] && data[0]) begin
      enable_state = 1'b1;
      enable_changed = cycle;
    end
    lite_access(1'b1, addr, data, strb, 0, unused, resp, answered);
    if (!answered) begin
      return;
    end
    if (resp != expected) begin
      fault($sformatf("write of %h to register %h answered %0d, expected %0d", data, addr, resp, expected));
    end
    if (resp == OKAY) begin
      note_write(addr, data, strb);
    end else if (addr == CTRL && strb[0] && data[0]) begin
      enable_state = 1'b0;
      enable_changed = cycle;
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] resp;
    logic answered;
    lite_access(1'b0, addr, '0, 4'h0, 0, data, resp, answered);
    if (answered && resp != expected) begin
      fault($sformatf("read of register %h answered %0d, expected %0d", addr, resp, expected));
    end
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask)) begin
      fault($sformatf("register %h reads %h, expected %h under mask %h", addr, data, value, mask));
    end
  endtask

  // Counter registers move while records leave, so a read is held to the counts
  // seen when it was issued and when it was answered
  task automatic counter_check(input logic [11:0] addr, input string name, ref int seen, input int slack = 0);
    logic [31:0] data;
    int first;
    first = seen;
    reg_read(addr, data);
    if (int'(data) < first - slack || int'(data) > seen + slack) begin
      fault($sformatf("%s reads %0d, the port showed %0d to %0d", name, data, first, seen));
    end
  endtask

  // Time base
  function automatic longint now_at(input longint at);
    longint delta;
    delta = at - phase_cycle;
    if (delta >= 0) begin
      return phase_now + delta / tick_div;
    end
    return phase_now - ((-delta + tick_div - 1) / tick_div);
  endfunction

  function automatic longint tick_at(input longint microsecond);
    return phase_cycle + (microsecond - phase_now) * tick_div;
  endfunction

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_until_now(input longint microsecond, input longint offset = 0);
    wait_until_cycle(tick_at(microsecond) + offset);
  endtask

  // The counter is sampled somewhere inside each read, so the change is put in the middle
  // of the two reads that straddle it
  task automatic sync_time();
    logic [31:0] first;
    logic [31:0] value;
    longint previous_issue;
    longint previous_answer;
    longint start;
    reg_read(NOW_LO, first);
    previous_issue = lite_issued;
    previous_answer = lite_answered;
    start = cycle;
    forever begin
      reg_read(NOW_LO, value);
      if (value != first) begin
        if (value != first + 1) begin
          fault($sformatf("NOW_LO stepped from %0d to %0d", first, value));
        end
        tick_div = tick_div_cfg;
        phase_now = longint'(value);
        phase_cycle = (previous_issue + previous_answer + lite_issued + lite_answered) / 4;
        time_known = 1'b1;
        break;
      end
      previous_issue = lite_issued;
      previous_answer = lite_answered;
      if (cycle > start + 3 * tick_div_cfg + 200) begin
        fault($sformatf("NOW_LO stays at %0d with the slice enabled", first));
        break;
      end
    end
    reg_check(NOW_HI, 32'h0, 32'hff);
  endtask

  // Calibration: arms in consecutive cycles, each with its own slot, show the cycle at which
  // the deadline of an accepted command moves on to the next microsecond
  longint calibration_accepted [CALIBRATION_ARMS];
  longint calibration_left [CALIBRATION_ARMS];
  longint calibration_deadline [CALIBRATION_ARMS];
  int     calibration_records = 0;

  function automatic int calibration_index(input int handle);
    for (int index = 0; index < CALIBRATION_ARMS; index++) begin
      if (calibration_handles[index] == handle) begin
        return index;
      end
    end
    return CALIBRATION_ARMS;
  endfunction

  function automatic void calibration_accept(input logic [63:0] command);
    int index;
    index = calibration_index(int'(cmd_handle(command)));
    if (index < CALIBRATION_ARMS) begin
      calibration_accepted[index] = cycle;
    end
  endfunction

  function automatic void calibration_record(input logic [63:0] record);
    int index;
    index = calibration_index(int'(rec_handle(record)));
    if (index >= CALIBRATION_ARMS || calibration_left[index] >= 0) begin
      fault($sformatf("unexpected calibration record %h", record));
      return;
    end
    if (rec_status(record) != ST_ON_TIME || rec_type(record) != TYPE_RETRANSMIT || record[47:40] != 8'h00) begin
      fault($sformatf("calibration record %h is not an on-time retransmission record", record));
    end
    calibration_left[index] = cycle;
    calibration_deadline[index] = longint'(rec_deadline(record));
    calibration_records++;
  endfunction

  task automatic calibrate();
    longint start;
    longint counted [CALIBRATION_ARMS];
    int anchor;
    longint coarse;
    for (int index = 0; index < CALIBRATION_ARMS; index++) begin
      calibration_left[index] = -1;
      calibration_accepted[index] = -1;
    end
    calibration_records = 0;
    calibrating = 1'b1;
    for (int index = 0; index < CALIBRATION_ARMS; index++) begin
      commands.push_back(make_arm(calibration_handle(index), TYPE_RETRANSMIT, 3 + index));
    end
    start = cycle;
    while (calibration_records < CALIBRATION_ARMS && cycle < start + (CALIBRATION_ARMS + 12) * tick_div + 2000) begin
      @(posedge clk);
    end
    calibrating = 1'b0;
    if (calibration_records < CALIBRATION_ARMS) begin
      fault($sformatf("only %0d of %0d calibration timers expired", calibration_records, CALIBRATION_ARMS));
      return;
    end

    // The first step between two arms accepted in consecutive cycles is the phase
    anchor = -1;
    for (int index = 0; index < CALIBRATION_ARMS; index++) begin
      counted[index] = calibration_deadline[index] - longint'(3 + index);
      if (index > 0) begin
        longint step;
        step = counted[index] - counted[index - 1];
        if (step < 0 || step > 1) begin
          fault($sformatf("calibration arm %0d decoded at microsecond %0d after %0d", index, counted[index], counted[index - 1]));
        end
        if (step == 1 && (anchor < 0 || (calibration_accepted[anchor] != calibration_accepted[anchor - 1] + 1 &&
            calibration_accepted[index] - calibration_accepted[index - 1] <
            calibration_accepted[anchor] - calibration_accepted[anchor - 1]))) begin
          anchor = index;
        end
      end
    end
    if (anchor < 0) begin
      fault("no tick fell between the calibration arms");
      return;
    end
    if (calibration_accepted[anchor] != calibration_accepted[anchor - 1] + 1) begin
      $display("NOTE calibration: no tick between arms accepted back to back, phase known to %0d cycles",
               calibration_accepted[anchor] - calibration_accepted[anchor - 1]);
    end
    coarse = now_at(calibration_accepted[anchor]);
    phase_cycle = calibration_accepted[anchor];
    phase_now = counted[anchor];
    tick_div = tick_div_cfg;
    time_known = 1'b1;
    if (coarse < phase_now - 1 || coarse > phase_now + 1) begin
      fault($sformatf("NOW_LO gave microsecond %0d where the deadlines give %0d", coarse, phase_now));
    end

    // Every arm follows one tick every TICK_DIV cycles and leaves in the microsecond after its deadline
    for (int index = 0; index < CALIBRATION_ARMS; index++) begin
      longint release_cycle;
      release_cycle = index + 3 < CALIBRATION_ARMS ? calibration_accepted[index + 3] : calibration_accepted[index] + 8;
      if (counted[index] < now_at(calibration_accepted[index]) || counted[index] > now_at(release_cycle)) begin
        fault($sformatf("calibration arm %0d accepted at cycle %0d decoded at microsecond %0d, not %0d",
                        index, calibration_accepted[index], counted[index], now_at(calibration_accepted[index])));
      end
      if (calibration_left[index] <= tick_at(calibration_deadline[index] + 1) ||
          calibration_left[index] > tick_at(calibration_deadline[index] + 1) + board.latency) begin
        fault($sformatf("calibration record %0d left at cycle %0d, its microsecond ended at %0d",
                        index, calibration_left[index], tick_at(calibration_deadline[index] + 1)));
      end
    end
    board.set_time(phase_cycle, phase_now, tick_div);
    $display("NOTE cycle %0d: tick phase at cycle %0d for microsecond %0d, %0d cycles each",
             cycle, phase_cycle, phase_now, tick_div);
  endtask

  // Resets and start-up
  task automatic apply_reset(input logic core, input logic lite, input int hold);
    if (core) begin
      core_reset_asked++;
    end
    if (lite) begin
      lite_reset_asked++;
    end
    while ((core && rst_n) || (lite && lite_rst_n)) begin
      @(posedge clk);
    end
    repeat (hold) @(posedge clk);
    if (core) begin
      core_release_asked++;
    end
    if (lite) begin
      lite_release_asked++;
    end
    while ((core && !rst_n) || (lite && !lite_rst_n)) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_table_clear();
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      reg_read(STATUS, status);
      if (status[0]) begin
        break;
      end
      if (rst_n && lite_issued > reset_released + 300) begin
        fault($sformatf("STATUS bit 0 still 0 at cycle %0d after the core reset ended", lite_issued - reset_released));
        break;
      end
      if (cycle > start + 4 * TABLE_CLEAR_CYCLES + 400) begin
        fault("STATUS never shows the handle table cleared");
        break;
      end
    end
  endtask

  task automatic set_host(input int read_latency, input int write_latency, input logic reorder,
                          input logic interleave, input int stall);
    host_read_latency = 16'(read_latency);
    host_write_latency = 16'(write_latency);
    host_reorder = reorder;
    host_interleave = interleave;
    host_stall = 7'(stall);
  endtask

  int read_errors_asked = 0;
  int read_errors_served = 0;
  int write_errors_asked = 0;
  int write_errors_served = 0;

  always @(posedge clk) begin
    host_read_error <= read_errors_asked != read_errors_served;
    host_write_error <= write_errors_asked != write_errors_served;
    read_errors_served <= read_errors_asked;
    write_errors_served <= write_errors_asked;
  end

  task automatic pulse_read_error();
    read_errors_asked++;
  endtask

  task automatic pulse_write_error();
    write_errors_asked++;
  endtask

  task automatic configure_slice(input int divider, input int shift, input logic [63:0] base);
    reg_write(TICK_DIV, 32'(divider));
    reg_write(BIN_SHIFT, 32'(shift));
    reg_write(HOST_BASE_LO, base[31:0]);
    reg_write(HOST_BASE_HI, base[63:32]);
    reg_check(TICK_DIV, 32'(divider), 32'hffff);
    reg_check(BIN_SHIFT, 32'(shift), 32'h1f);
    reg_check(HOST_BASE_LO, {base[31:6], 6'd0});
    reg_check(HOST_BASE_HI, base[63:32]);
  endtask

  task automatic start_slice(input int divider, input int shift, input logic [63:0] base);
    wait_table_clear();
    configure_slice(divider, shift, base);
    reg_write(CTRL, 32'h1);
    sync_time();
  endtask

  task automatic wait_commands_sent(input longint limit);
    longint start;
    start = cycle;
    while ((commands.size() > 0 || arm_valid) && cycle < start + limit) begin
      @(posedge clk);
    end
    if (commands.size() > 0 || arm_valid) begin
      fault($sformatf("%0d commands still waiting at the arm port", commands.size()));
    end
  endtask

  task automatic send(input logic [63:0] command);
    commands.push_back(command);
  endtask

  task automatic send_at(input longint at, input logic [63:0] command);
    wait_until_cycle(at);
    commands.push_back(command);
  endtask

  // Workload traffic. Each connection handle keeps its own retransmission timeout, always
  // near, and is re-armed or cancelled at random. Far handles are armed once and then re-armed
  // within their bin, as keepalives are. Shares are per mille of the commands offered.
  int  workload_count = 0;
  int  generator_percent = 100;
  int  share_rearm = 600;
  int  share_short = 20;
  int  share_far = 30;
  int  share_far_rearm = 30;
  int  far_count [4];
  int  recent_word [4][2];
  int  retransmit_timeout [HANDLES];
  int  recent_far [4][16];
  int  recent_far_count [4];
  int  fast_words = 8;
  logic mixed_timeouts = 1'b0;

  function automatic int fast_handle(input int bank);
    int word;
    word = random_range(0, fast_words - 1);
    while (word == recent_word[bank][0] || word == recent_word[bank][1]) begin
      word = random_range(0, fast_words - 1);
    end
    recent_word[bank][1] = recent_word[bank][0];
    recent_word[bank][0] = word;
    return (word << 4) | (random_range(0, 3) << 2) | bank;
  endfunction

  function automatic int far_handle(input int bank);
    int index;
    int handle;
    index = far_count[bank] % 256;
    far_count[bank]++;
    handle = 32'h800 | ((index % 64) << 4) | ((index / 64) << 2) | bank;
    recent_far[bank][recent_far_count[bank] % 16] = handle;
    recent_far_count[bank]++;
    return handle;
  endfunction

  // A re-arm gets a deadline away from the one it replaces, so that the two records differ
  function automatic longint fresh_timeout(input int handle, input longint timeout);
    longint deadline;
    deadline = board.now_at(cycle) + timeout;
    if (board.latest[handle].valid && board.latest[handle].arm &&
        deadline >= board.latest[handle].earliest - 3 && deadline <= board.latest[handle].earliest + 3) begin
      return timeout + 7;
    end
    return timeout;
  endfunction

  // A far re-arm keeps the window of the handle's live timer, so that only its entry changes
  function automatic logic [63:0] far_rearm(input int bank, input logic [1:0] timer_type);
    int handle;
    longint now;
    longint window;
    longint deadline;
    if (recent_far_count[bank] == 0) begin
      return '0;
    end
    handle = recent_far[bank][random_range(0, recent_far_count[bank] < 16 ? recent_far_count[bank] - 1 : 15)];
    now = board.now_at(cycle);
    if (!board.latest[handle].valid || !board.latest[handle].arm || board.latest[handle].left) begin
      return '0;
    end
    window = board.latest[handle].earliest >> 8;
    if (window < (now >> 8) + 3) begin
      return '0;
    end
    deadline = (window << 8) + longint'(random_range(0, 250));
    if (deadline >= board.latest[handle].earliest - 3 && deadline <= board.latest[handle].earliest + 3) begin
      deadline = deadline > (window << 8) + 125 ? deadline - 40 : deadline + 40;
    end
    return make_arm(handle, timer_type, deadline - now);
  endfunction

  function automatic void workload_offer();
    int bank;
    int roll;
    int handle;
    logic [1:0] timer_type;
    logic [63:0] command;
    if (int'(random() % 100) >= generator_percent) begin
      return;
    end
    bank = workload_count % 4;
    workload_count++;
    roll = random_range(0, 999);
    timer_type = random_range(0, 1) == 0 ? TYPE_RETRANSMIT : TYPE_KEEPALIVE;
    command = '0;
    if (roll < share_far_rearm) begin
      command = far_rearm(bank, TYPE_KEEPALIVE);
    end
    if (command == '0 && roll < share_far_rearm + share_far) begin
      handle = far_handle(bank);
      command = make_arm(handle, TYPE_KEEPALIVE, fresh_timeout(handle, longint'(random_range(520, 760))));
    end
    if (command == '0) begin
      handle = fast_handle(bank);
      if (roll < share_far_rearm + share_far + share_short) begin
        command = make_arm(handle, timer_type, fresh_timeout(handle, longint'(random_range(2, 40))));
      end else if (roll < share_far_rearm + share_far + share_short + share_rearm) begin
        // Mixed timeouts move handles between the tiers and bins at every re-arm
        command = make_arm(handle, mixed_timeouts ? timer_type : TYPE_RETRANSMIT,
                           fresh_timeout(handle, mixed_timeouts ? longint'(random_range(40, 450)) :
                                                                 longint'(retransmit_timeout[handle] + random_range(0, 3))));
      end else begin
        command = make_cancel(handle);
      end
    end
    commands.push_back(command);
  endfunction

  // Directed case files
  logic [127:0] case_items [CASE_ITEMS];
  logic [63:0]  case_expected [$];
  longint       case_expected_time [$];
  logic         case_expected_seen [$];

  // Races that two cases must reach
  longint reach_accept [int];
  longint reach_read [int];
  longint reach_left [int];
  longint reach_leaves [$];

  always @(posedge clk) begin
    if (case_mode && rst_n && m_axi_rvalid && m_axi_rready) begin
      reach_read[int'(rec_handle(m_axi_rdata[63:0]))] = cycle;
      reach_read[int'(rec_handle(m_axi_rdata[127:64]))] = cycle;
    end
  end

  function automatic void reach_reset();
    reach_accept.delete();
    reach_read.delete();
    reach_left.delete();
    reach_leaves.delete();
  endfunction

  // A compare-and-clear issues only with an entry of the 8-entry output queue kept for it, and
  // the two port registers hold two more records. A case with 16 records ahead of the target in
  // scan order therefore cannot have started the target's compare-and-clear while at most 6
  // records have left. We check that bound 64 cycles after the held op entered, which leaves it
  // time to reach H1 to H3 behind the blocker. The blocker's insert waits for the target's slot,
  // so the held op stays behind it until that compare-and-clear has returned.
  function automatic void reach_check(input string what, input longint entered, input int target);
    int left;
    left = 0;
    foreach (reach_leaves[index]) begin
      if (reach_leaves[index] <= entered + 64) begin
        left++;
      end
    end
    if (entered < 0) begin
      fault($sformatf("%s: the held op never entered", what));
    end else if (left > 6) begin
      fault($sformatf("%s: %0d records left by cycle %0d, so the compare-and-clear of %h may have run before the op was held",
                      what, left, entered + 64, target));
    end else if (!reach_left.exists(target) || reach_left[target] <= entered + 64) begin
      fault($sformatf("%s: the record of %h never left after the op was held", what, target));
    end else begin
      $display("NOTE cycle %0d: %s reached, held op in from cycle %0d, %0d records out by then",
               reach_left[target], what, entered, left);
    end
  endfunction

  // The cancel of 0x50A waits behind the arm of 0x613 while both records of word 0x142 are
  // cleared. The stale refill of 0x702 waits behind the live one of 0x711 while 0x702's
  // near record is cleared.
  function automatic void reach_case(input string name);
    longint blocker;
    longint held;
    if (name == "r2_shared_word") begin
      blocker = reach_accept.exists(12'h613) ? reach_accept[12'h613] : -1;
      held = reach_accept.exists(12'h50A) ? reach_accept[12'h50A] : -1;
      if (blocker < 0 || blocker > held) begin
        fault("r2_shared_word: the arm of 0x613 was not accepted ahead of the cancel of 0x50A");
      end
      reach_check("two passes on word 0x142 behind the cancel of 0x50A", held, 12'h502);
      reach_check("second pass on word 0x142 behind the cancel of 0x50A", held, 12'h506);
    end else if (name == "order_refill") begin
      blocker = reach_read.exists(12'h711) ? reach_read[12'h711] : -1;
      held = reach_read.exists(12'h702) ? reach_read[12'h702] : -1;
      if (blocker < 0 || blocker > held) begin
        fault("order_refill: the refill of 0x711 was not read ahead of the stale one of 0x702");
      end
      reach_check("pass of 0x702 behind its stale refill", held, 12'h702);
    end
  endfunction

  function automatic void case_record(input logic [63:0] record);
    longint early;
    longint late;
    int wrong_time;
    wrong_time = -1;
    if (time_known) begin
      early = now_at(cycle - 16);
      late = now_at(cycle + 16);
    end else if (frozen_known) begin
      early = frozen_now;
      late = frozen_now;
    end else begin
      early = -1;
      late = -1;
    end
    for (int index = 0; index < case_expected.size(); index++) begin
      if (!case_expected_seen[index] && case_expected[index] == record) begin
        if (case_expected_time[index] == 64'hfff_ffff ||
            (case_expected_time[index] >= early && case_expected_time[index] <= late)) begin
          case_expected_seen[index] = 1'b1;
          return;
        end
        wrong_time = index;
      end
    end
    if (wrong_time >= 0) begin
      fault($sformatf("record %h left in microsecond %0d to %0d, expected in %0d", record,
                      early, late, case_expected_time[wrong_time]));
    end else begin
      fault($sformatf("record %h is not among the case's records", record));
    end
  endfunction

  // Items of a microsecond the bench has already been in follow each other at once, as
  // do all items while the counter holds
  task automatic case_wait(input longint microsecond, input longint previous);
    if (!time_known || !enable_state || microsecond == previous) begin
      return;
    end
    wait_until_cycle(tick_at(microsecond) + tick_div / 2);
  endtask

  // Commands offered before enable stay offered, so the wait is bounded and quiet
  task automatic case_settle();
    longint start;
    start = cycle;
    while ((commands.size() > 0 || arm_valid) && cycle < start + 2 * tick_div_cfg + 64) begin
      @(posedge clk);
    end
  endtask

  // A new TICK_DIV ends the microsecond in progress once its count reaches the new value
  task automatic case_divider(input longint issued, input longint old_divider);
    longint microsecond;
    longint started;
    microsecond = now_at(issued);
    started = tick_at(microsecond);
    if (started + tick_div_cfg > cycle + 2) begin
      phase_cycle = started + tick_div_cfg;
      phase_now = microsecond + 1;
      tick_div = tick_div_cfg;
    end else begin
      sync_time();
    end
  endtask

  task automatic case_item(input logic [127:0] item);
    logic [3:0] kind;
    logic [11:0] addr;
    logic [1:0] resp;
    kind = item[127:124];
    addr = item[75:64];
    resp = item[77:76];
    case (kind)
      4'd1: begin
        commands.push_back(item[63:0]);
        if (enable_state) begin
          case_settle();
        end
      end
      4'd2: begin
        logic was_enabled;
        longint issued;
        longint old_divider;
        was_enabled = enable_state;
        issued = cycle;
        old_divider = tick_div_cfg;
        reg_write(addr, item[31:0], resp, item[35:32]);
        if (resp == OKAY && addr == TICK_DIV && enable_state && time_known && tick_div_cfg != old_divider) begin
          case_divider(issued, old_divider);
        end
        if (resp == OKAY && addr == CTRL && item[32] && item[0] && !was_enabled) begin
          sync_time();
        end
      end
      4'd3: begin
        logic [31:0] data;
        reg_read(addr, data, resp);
        if ((data & item[63:32]) != (item[31:0] & item[63:32])) begin
          fault($sformatf("case register %h reads %h, expected %h under mask %h", addr, data, item[31:0], item[63:32]));
        end
      end
      4'd4: begin
        exp_low_until = cycle + 1 + longint'(item[95:64]);
      end
      4'd6: begin
        host_read_latency = item[79:64];
        if (item[83]) begin
          host_write_latency = item[79:64];
        end
        host_reorder = item[80];
        host_interleave = item[80];
        if (item[81]) begin
          pulse_read_error();
        end
        if (item[82]) begin
          pulse_write_error();
        end
      end
      4'd7: begin
        int hold;
        hold = int'(item[95:80]) < 2 ? 2 : int'(item[95:80]);
        if (!item[64]) begin
          commands.delete();
          apply_reset(1'b1, 1'b0, hold);
        end else begin
          apply_reset(1'b0, 1'b1, hold);
        end
      end
      default: begin
        fault($sformatf("case item of kind %0d", kind));
      end
    endcase
  endtask

  task automatic run_case(input string name);
    string path;
    int count;
    logic divider_set;
    logic enable_set;
    logic first_stretch;
    longint previous;
    longint end_time;
    path = {"tests/cases/", name, ".hex"};
    for (int index = 0; index < CASE_ITEMS; index++) begin
      case_items[index] = '0;
    end
    $readmemh(path, case_items);
    count = 0;
    while (count < CASE_ITEMS && case_items[count][127:124] != 4'd0) begin
      count++;
    end
    if (count == 0 || count == CASE_ITEMS) begin
      fault($sformatf("case file %s holds no items or no end", path));
      return;
    end
    end_time = longint'(case_items[count][123:96]);

    case_expected.delete();
    case_expected_time.delete();
    case_expected_seen.delete();
    divider_set = 1'b0;
    enable_set = 1'b0;
    first_stretch = 1'b1;
    for (int index = 0; index < count; index++) begin
      logic [127:0] item;
      item = case_items[index];
      if (item[127:124] == 4'd5) begin
        case_expected.push_back(item[63:0]);
        case_expected_time.push_back(longint'(item[123:96]));
        case_expected_seen.push_back(1'b0);
      end else if (item[127:124] == 4'd7 && !item[64]) begin
        first_stretch = 1'b0;
      end else if (first_stretch && item[123:96] == 0 && item[127:124] == 4'd2 && item[75:64] == TICK_DIV) begin
        divider_set = 1'b1;
      end else if (first_stretch && item[123:96] == 0 && item[127:124] == 4'd2 && item[75:64] == CTRL && item[0]) begin
        enable_set = 1'b1;
      end
    end
    $display("NOTE case %s: %0d items, %0d records expected, ends at microsecond %0d", name, count,
             case_expected.size(), end_time);

    reach_reset();
    case_mode = 1'b1;
    set_host(40, 20, 1'b0, 1'b0, 0);
    if (!divider_set) begin
      reg_write(TICK_DIV, 32'd100);
    end
    previous = -1;
    for (int index = 0; index < count; index++) begin
      logic [127:0] item;
      longint at;
      logic was_enabled;
      item = case_items[index];
      at = longint'(item[123:96]);
      if (item[127:124] == 4'd5) begin
        continue;
      end
      if (at != 0 && !enable_set && !enable_state) begin
        reg_write(CTRL, 32'h1);
        sync_time();
        enable_set = 1'b1;
      end
      case_wait(at, previous);
      was_enabled = enable_state && time_known;
      case_item(item);
      previous = (was_enabled && enable_state && time_known && item[127:124] != 4'd7) ? at : -1;
      if (cycle_limit < cycle + 2000000) begin
        cycle_limit = cycle + 2000000;
      end
    end
    if (time_known && enable_state) begin
      cycle_limit = tick_at(end_time) + 100000;
      wait_until_cycle(tick_at(end_time));
    end else begin
      wait_cycles(400);
    end
    for (int index = 0; index < case_expected.size(); index++) begin
      if (!case_expected_seen[index]) begin
        fault($sformatf("record %h expected in microsecond %0d never left", case_expected[index], case_expected_time[index]));
      end
    end
    reach_case(name);
  endtask

  // Runs

  task automatic test_workload();
    logic [31:0] refills_before;
    logic [31:0] refills_after;
    longint window_start;
    longint window_end;
    longint commands_in_window;
    longint operations;
    longint scaled;
    set_host(60, 30, 1'b1, 1'b1, 10);
    start_slice(16, 14, HOST_BASE);
    calibrate();
    board.configure(1'b0, 1'b0, 1'b1, 0);
    board_on = 1'b1;
    pad_on = 1'b1;
    exp_random_percent = 2;
    generator_on = 1'b1;
    wait_cycles(1800);

    // Fixed window in steady state, three window ticks with refills inside it. Both reads of
    // REFILLS start two cycles into the window's ends, so they count over a window as long.
    @(posedge lite_clk);
    window_start = cycle;
    window_end = window_start + 12000;
    counted_commands = 0;
    count_from = window_start;
    count_to = window_end;
    reg_read(REFILLS, refills_before);
    wait_until_cycle(window_end);
    commands_in_window = counted_commands;
    reg_read(REFILLS, refills_after);
    operations = commands_in_window + longint'(refills_after - refills_before);
    scaled = operations * 10000 / (window_end - window_start);
    $display("NOTE workload: %0d commands and %0d refill inserts in %0d cycles", commands_in_window,
             refills_after - refills_before, window_end - window_start);
    if (refills_after == refills_before) begin
      fault("no refill insert in the measured window");
    end
    $display("FIGURE ops_per_cycle %0d.%04d", scaled / 10000, scaled % 10000);

    wait_cycles(3200);
    generator_on = 1'b0;
    wait_cycles(800);
    finish_checks();
  endtask

  task automatic test_full_slot();
    int group [WAYS];
    int extra;
    longint target;
    longint accepted [WAYS];
    set_host(40, 20, 1'b0, 1'b0, 0);
    start_slice(16, 6, HOST_BASE);
    calibrate();
    board.configure(1'b0, 1'b1, 1'b1, 0);
    board_on = 1'b1;
    pad_on = 1'b1;

    // One arm for each way of a slot, from different banks, accepted back to back
    for (int index = 0; index < WAYS; index++) begin
      group[index] = 12'h010 + 12'h011 * index;
    end
    target = now_at(cycle) + 24;
    wait_until_now(target - 20, 3);
    for (int index = 0; index < WAYS; index++) begin
      send(make_arm(group[index], index[0] ? TYPE_KEEPALIVE : TYPE_RETRANSMIT, 20));
    end
    wait_commands_sent(64);
    for (int index = 0; index < WAYS; index++) begin
      accepted[index] = last_accept[group[index]];
    end
    for (int index = 1; index < WAYS; index++) begin
      if (accepted[index] != accepted[index - 1] + 1) begin
        fault($sformatf("arms into one slot were not accepted back to back (cycles %0d and %0d)", accepted[index - 1], accepted[index]));
      end
    end
    wait_until_now(target + 5);
    check_consecutive(group, target, "different banks");

    // The same from one bank, a word for each arm
    for (int index = 0; index < WAYS; index++) begin
      group[index] = 12'h100 + (index << 4);
    end
    target = now_at(cycle) + 24;
    wait_until_now(target - 20, 3);
    for (int index = 0; index < WAYS; index++) begin
      send(make_arm(group[index], TYPE_RETRANSMIT, 20));
    end
    wait_until_now(target + 5);
    check_consecutive(group, target, "one bank");

    // One arm more than the slot holds
    for (int index = 0; index < WAYS; index++) begin
      group[index] = 12'h204 + 12'h011 * index;
    end
    extra = 12'h204 + 12'h011 * WAYS;
    target = now_at(cycle) + 24;
    wait_until_now(target - 20, 3);
    for (int index = 0; index < WAYS; index++) begin
      send(make_arm(group[index], TYPE_KEEPALIVE, 20));
    end
    send(make_arm(extra, TYPE_RETRANSMIT, 20));
    wait_commands_sent(64);
    wait_cycles(80);
    // With nothing waiting, the slot-full record is on the port within 16 cycles of the accept
    if (leaves[extra] != 1 || rec_status(last_record[extra]) != ST_SLOT_FULL) begin
      fault($sformatf("arm %0d into a slot of %0d ways did not come back at once as slot full", WAYS + 1, WAYS));
    end else if (last_leave[extra] > last_accept[extra] + 17) begin
      fault($sformatf("the slot-full record left %0d cycles after its arm was accepted", last_leave[extra] - last_accept[extra]));
    end
    wait_until_now(target + 5);
    check_consecutive(group, target, "full slot");
    reg_check(SLOT_FULL, 32'd1);

    // Bin of eight records: the ninth and tenth far arms overflow, a re-arm in the bin does not
    target = (now_at(cycle) >> 8) + 2;
    for (int index = 0; index < 10; index++) begin
      send(make_arm(12'h900 + (index << 4) + (index & 3), TYPE_KEEPALIVE,
                    (target << 8) + 40 + index * 9 - now_at(cycle)));
    end
    wait_commands_sent(64);
    wait_cycles(120);
    for (int index = 0; index < 10; index++) begin
      int handle;
      handle = 12'h900 + (index << 4) + (index & 3);
      if (index < 8 && leaves[handle] != 0) begin
        fault($sformatf("far arm %0d into a bin with room came back at once", index));
      end
      if (index >= 8 && (leaves[handle] != 1 || rec_status(last_record[handle]) != ST_BIN_FULL)) begin
        fault($sformatf("far arm %0d into a full bin did not come back as bin full", index));
      end
    end
    send(make_arm(12'h910 + 1, TYPE_RETRANSMIT, (target << 8) + 200 - now_at(cycle)));
    wait_commands_sent(64);
    wait_cycles(120);
    if (leaves[12'h911] != 0) begin
      fault("a re-arm within its own bin came back although it adds no record");
    end
    reg_check(BIN_FULL, 32'd2);
    cycle_limit = tick_at((target << 8) + 256) + 20000;
    wait_until_now((target << 8) + 204);
    for (int index = 0; index < 8; index++) begin
      int handle;
      handle = 12'h900 + (index << 4) + (index & 3);
      if (leaves[handle] != 1) begin
        fault($sformatf("far timer %h did not come back from host memory", handle));
      end
    end
    reg_check(REFILLS, 32'd8);
    farx_same_bin();
    finish_checks();
    ring_phase();
  endtask

  // A re-arm beyond the ring whose deadline bits 13:8 equal the bin of the handle's FAR entry
  // is no re-arm within that bin: it appends to the farthest bin. With that bin filled by eight
  // FARX arms it must come back at once as bin full. Everything happens in one window, away
  // from its prefetch, so the farthest bin stays the same.
  task automatic farx_same_bin();
    longint window;
    int handle;
    window = (now_at(cycle) >> 8) + 1;
    wait_until_now((window << 8) + 64);
    for (int index = 0; index < 8; index++) begin
      send(make_arm(12'ha00 + (index << 4) + (index & 3), TYPE_KEEPALIVE,
                    ((window + 70) << 8) + 10 + index - now_at(cycle)));
    end
    handle = 12'ha83;
    send(make_arm(handle, TYPE_RETRANSMIT, ((window + 3) << 8) + 100 - now_at(cycle)));
    send(make_arm(handle, TYPE_KEEPALIVE, ((window + 67) << 8) + 120 - now_at(cycle)));
    wait_commands_sent(64);
    wait_cycles(120);
    if (now_at(cycle) >> 8 != window) begin
      fault("the FARX arms into the farthest bin took longer than their window");
    end
    for (int index = 0; index < 8; index++) begin
      if (leaves[12'ha00 + (index << 4) + (index & 3)] != 0) begin
        fault($sformatf("FARX arm %0d into the farthest bin came back at once", index));
      end
    end
    if (leaves[handle] != 1 || rec_status(last_record[handle]) != ST_BIN_FULL || rec_type(last_record[handle]) != TYPE_KEEPALIVE) begin
      fault($sformatf("FARX re-arm of %h, whose FAR entry is in the same bin, did not come back as bin full", handle));
    end
    reg_check(BIN_FULL, 32'd3);
  endtask

  // A full slot leaves in as many consecutive cycles as it has ways
  task automatic check_consecutive(input int group [WAYS], input longint target, input string what);
    for (int index = 0; index < WAYS; index++) begin
      if (leaves[group[index]] == 0 || rec_deadline(last_record[group[index]]) != 40'(target)) begin
        fault($sformatf("%s: timer %h due at %0d did not expire", what, group[index], target));
        return;
      end
    end
    for (int index = 0; index < WAYS; index++) begin
      for (int other = 0; other < WAYS; other++) begin
        if (last_leave[group[other]] > last_leave[group[index]] + WAYS - 1) begin
          fault($sformatf("%s: the slot took more than %0d cycles to leave (cycles %0d and %0d)",
                          what, WAYS, last_leave[group[index]], last_leave[group[other]]));
          return;
        end
        if (other != index && last_leave[group[other]] == last_leave[group[index]]) begin
          fault($sformatf("%s: two records left in one cycle", what));
          return;
        end
      end
    end
  endtask

  task automatic test_order_rule();
    int first [12];
    longint target;
    longint last_slot;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    logic [31:0] value;
    set_host(40, 20, 1'b0, 1'b0, 0);
    start_slice(16, 14, HOST_BASE);
    calibrate();
    board.configure(1'b0, 1'b0, 1'b1, 0);
    board_on = 1'b1;
    pad_on = 1'b1;

    // Commands for records held in the output queue, from full slots in a row
    reg_read(DROPPED, dropped_before);
    target = now_at(cycle) + 30;
    last_slot = target + 12 / WAYS - 1;
    wait_until_now(target - 26, 1);
    for (int index = 0; index < 12; index++) begin
      first[index] = 12'h300 + (index << 4) + (index & 3);
      send(make_arm(first[index], TYPE_RETRANSMIT, 26 + index / WAYS));
    end
    wait_commands_sent(64);
    exp_low_until = tick_at(last_slot + 5);
    wait_until_now(last_slot + 3);
    send(make_cancel(first[0]));
    send(make_cancel(first[1]));
    send(make_arm(first[2], TYPE_KEEPALIVE, 40));
    send(make_arm(first[3], TYPE_RETRANSMIT, 41));
    send(make_cancel(first[11]));
    wait_commands_sent(64);
    wait_until_now(last_slot + 18);
    reg_read(DROPPED, dropped_after);
    if (dropped_after - dropped_before < 4 || dropped_after - dropped_before > 5) begin
      fault($sformatf("DROPPED rose by %0d for four queued records overtaken", dropped_after - dropped_before));
    end
    for (int index = 4; index < 11; index++) begin
      if (leaves[first[index]] != 1) begin
        fault($sformatf("queued timer %h left %0d times", first[index], leaves[first[index]]));
      end
    end

    // A command accepted while its record waits at the port
    for (int round = 0; round < 2; round++) begin
      int handle;
      handle = 12'h440 + round;
      target = now_at(cycle) + 6;
      send(make_arm(handle, TYPE_RETRANSMIT, 6));
      wait_commands_sent(64);
      port_kill_handle = handle;
      port_kill_command = round == 0 ? make_cancel(handle) : make_arm(handle, TYPE_KEEPALIVE, 12);
      port_kill_state = 1;
      wait_until_now(target + 4);
      if (port_kill_state != 3) begin
        fault($sformatf("record of handle %h never waited at the port", handle));
      end
      port_kill_state = 0;
      wait_until_now(target + 18);
      if (leaves[handle] != round) begin
        fault($sformatf("handle %h left %0d times after a command met its record at the port", handle, leaves[handle]));
      end
    end

    // Cancels and re-arms at every cycle offset around the tick that makes a timer due
    for (int offset = -6; offset <= 26; offset += 2) begin
      for (int rearm = 0; rearm < 2; rearm++) begin
        int handle;
        handle = 12'h500 + (((offset + 6) / 2) << 4) + (rearm << 2) + ((offset / 2 + rearm) & 3);
        target = now_at(cycle) + 3;
        wait_until_now(target - 2, 4);
        send(make_arm(handle, TYPE_RETRANSMIT, 2));
        send_at(tick_at(target + 1) + offset, rearm ? make_arm(handle, TYPE_KEEPALIVE, 9) : make_cancel(handle));
        wait_cycles(24);
      end
    end
    wait_cycles(20 * tick_div);

    // Slot-full records with a command right behind them
    reg_read(DROPPED, dropped_before);
    target = now_at(cycle) + 30;
    wait_until_now(target - 26, 1);
    for (int index = 0; index < WAYS; index++) begin
      send(make_arm(12'h600 + (index << 4) + index, TYPE_RETRANSMIT, 26));
    end
    send(make_arm(12'h6a0, TYPE_RETRANSMIT, 26));
    send(make_arm(12'h6b1, TYPE_RETRANSMIT, 26));
    send(make_cancel(12'h6a0));
    send(make_arm(12'h6b1, TYPE_KEEPALIVE, 33));
    wait_commands_sent(64);
    wait_until_now(target + 8);
    reg_read(DROPPED, dropped_after);
    if (dropped_after - dropped_before != 2) begin
      fault($sformatf("DROPPED rose by %0d for two slot-full records overtaken at once", dropped_after - dropped_before));
    end
    reg_check(SLOT_FULL, 32'd2);
    wait_cycles(20 * tick_div);

    // Far arms in each cycle around a window tick, into the bin whose prefetch that tick
    // allows. An arm decided before the tick must be staged before the prefetch takes the counts.
    target = ((now_at(cycle) >> 8) + 1) << 8;
    cycle_limit = tick_at(target + 320) + 20000;
    for (int offset = -14; offset <= 2; offset++) begin
      send_at(tick_at(target) + offset, make_arm(12'h700 + 12'h011 * (offset + 14), TYPE_KEEPALIVE, 296));
    end
    wait_commands_sent(64);
    wait_until_now(target + 300);
    for (int offset = -14; offset <= 2; offset++) begin
      if (leaves[12'h700 + 12'h011 * (offset + 14)] != 1) begin
        fault($sformatf("far arm at cycle %0d from the window tick did not come back", offset));
      end
    end
    prefetch_start_sweep();
    finish_checks();
  endtask

  // Far appends spread over bins, offered in two cycles of three
  // Far appends so offered never hold H3, however they spread over the bins, so no pass may wait.
  // Its N arms then take N - 1 + (N - 1) / 2 cycles from the first offer to the last accept when the
  // first offer opens a pair of offered cycles, and one more when it closes one (898 or 899 cycles
  // for 600 arms). The host takes AW and W at once and answers one cycle after the last W beat.
  // The first pass is the 600 arms k with handle 7k modulo 4096, type k modulo 2 and timeout
  // (3 + k modulo 37) x 256 + (k modulo 256) us. The bins of windows cur_w + 3 to cur_w + 39 take
  // appends in turn and close their first batches within a few dozen cycles of each other. The
  // second pass sends 600 arms of new handles over eight bins in turn, windows cur_w + 3 to
  // cur_w + 10. The third sends 16 arms of new handles to each bin of windows cur_w + 3 to
  // cur_w + 65 in turn. These are all the FAR bins but the one whose prefetch the next tick starts,
  // and each closes two batches, which its write bursts must show. The pass starts once the prefetch
  // of window cur_w + 1 has ended, so that pf_w is cur_w + 2 and window cur_w + 65 is FAR.
  // No pass puts two deadlines in one microsecond, but a microsecond can take one from each pass,
  // and the third record then comes back slot full. The scoreboard accepts that only when two
  // timers hold the slot.
  // Once the arms are in, TICK_DIV goes to 16 so that every timer expires within a short run.
  // Long passes over 63, 62 and 48 bins follow, each after a core reset (spread_long_pass).
  localparam int SPREAD_ARMS = 600;
  localparam int SPREAD_BINS = 37;
  localparam int SPREAD_FEW_BINS = 8;
  localparam int SPREAD_ALL_BINS = 63;
  localparam int SPREAD_ALL_ARMS = 16 * SPREAD_ALL_BINS;
  localparam int SPREAD_HANDLES = 2 * SPREAD_ARMS + SPREAD_ALL_ARMS;

  logic   spread_watch = 1'b0;
  int     spread_arms = 0;
  longint spread_first = -1;
  longint spread_last = -1;
  int     spread_waits = 0;
  int     spread_taken = 0;
  int     spread_longest = 0;
  int     spread_run = 0;
  int     spread_low = 0;
  int     spread_first_low = -1;
  logic   spread_bursts_on = 1'b0;
  int     spread_bursts [64];

  // arm_ready is watched from the first offer to the last accept, also in the cycles without an offer
  always @(posedge clk) begin
    if (spread_watch && rst_n && spread_taken < spread_arms && (arm_valid || spread_first >= 0)) begin
      if (spread_first < 0) begin
        spread_first = cycle;
      end
      if (!arm_ready) begin
        spread_low++;
        if (spread_first_low < 0) begin
          spread_first_low = spread_taken;
        end
      end
      if (arm_valid && arm_ready) begin
        spread_taken++;
        spread_last = cycle;
        spread_run = 0;
      end else if (arm_valid) begin
        spread_waits++;
        spread_run++;
        if (spread_run > spread_longest) begin
          spread_longest = spread_run;
        end
      end
    end
    if (spread_bursts_on && rst_n && m_axi_awvalid && m_axi_awready) begin
      spread_bursts[int'(((m_axi_awaddr - cfg_host_base) >> cfg_bin_shift) & 64'h3f)]++;
    end
  end

  // 3511 is the inverse of 7 modulo 4096
  function automatic logic spread_handle(input int handle);
    return (handle * 3511) % HANDLES < SPREAD_HANDLES;
  endfunction

  function automatic longint spread_timeout(input int bin_count, input int k);
    return longint'(3 + k % bin_count) * 256 + longint'(k % 256);
  endfunction

  // One pass of arms over bins in turn, with handles 7k modulo 4096 from k = first
  task automatic spread_pass(input int bin_count, input int arms, input int first, input logic aligned, output longint span);
    longint now;
    spread_first = -1;
    spread_last = -1;
    spread_waits = 0;
    spread_taken = 0;
    spread_longest = 0;
    spread_run = 0;
    spread_low = 0;
    spread_first_low = -1;
    spread_arms = arms;
    spread_watch = 1'b1;
    offer_thirds = 1'b1;
    now = now_at(cycle);
    for (int k = 0; k < arms; k++) begin
      longint timeout;
      if (bin_count == SPREAD_FEW_BINS) begin
        timeout = longint'(3 + k % SPREAD_FEW_BINS) * 256 + longint'(3 * (k / SPREAD_FEW_BINS) + 1);
      end else if (aligned) begin
        // Offsets from the window start, so that the 24 us of the pass keep every deadline in its window
        timeout = (((now >> 8) + 3 + longint'(k % bin_count)) << 8) + longint'(14 * (k / bin_count)) - now;
      end else begin
        timeout = spread_timeout(bin_count, k);
      end
      send(make_arm((7 * (first + k)) % HANDLES, k[0] ? TYPE_KEEPALIVE : TYPE_RETRANSMIT, timeout));
    end
    wait_commands_sent(2 * arms + 2000);
    offer_thirds = 1'b0;

    // Three cancels of idle handles, so that the scoreboard knows when the last arms were decoded
    for (int handle = 1; handle <= 3; handle++) begin
      send(make_cancel(handle));
    end
    wait_commands_sent(64);
    spread_watch = 1'b0;
    span = spread_last - spread_first;
  endtask

  function automatic void spread_verdict(input string what, input longint span);
    longint most;
    most = longint'(spread_arms - 1 + spread_arms / 2);
    $display("NOTE far spread over %s: %0d arms in %0d cycles from the first offer to the last accept (%0.3f a cycle), arm_ready low for %0d cycles, %0d of them with arm_valid high, at most %0d in a row",
             what, spread_taken, span, real'(spread_taken) / real'(span > 0 ? span : 1), spread_low, spread_waits, spread_longest);
    if (spread_low != 0) begin
      $display("NOTE far spread over %s: arm_ready first low after %0d arms", what, spread_first_low);
    end
    if (spread_taken != spread_arms || spread_low != 0 || span > most) begin
      fault($sformatf("far appends over %s, offered in two cycles of three, took %0d cycles for %0d arms with arm_ready low for %0d cycles (at most %0d cycles and never low)",
                      what, span, spread_taken, spread_low, most));
    end
  endfunction

  // Wait for a point well inside a window, so that no window tick falls among the arms
  task automatic spread_window_start();
    if ((now_at(cycle) & 255) > 200) begin
      wait_until_now(((now_at(cycle) >> 8) + 1) << 8, 4);
    end
  endtask

  task automatic test_far_spread();
    longint last_deadline;
    longint issued;
    longint span;
    longint window;
    int closed;
    set_host(40, 0, 1'b0, 1'b0, 0);
    start_slice(64, 12, HOST_BASE);
    calibrate();
    board.configure(1'b0, 1'b0, 1'b1, 0);
    board_on = 1'b1;
    pad_on = 1'b0;
    exp_random_percent = 0;

    // 37 bins in turn
    spread_window_start();
    spread_pass(SPREAD_BINS, SPREAD_ARMS, 0, 1'b0, span);
    spread_verdict("37 bins", span);

    // Eight bins in turn, once the first pass's batches have left the write FIFOs
    wait_cycles(200);
    spread_window_start();
    spread_pass(SPREAD_FEW_BINS, SPREAD_ARMS, SPREAD_ARMS, 1'b0, span);
    spread_verdict("eight bins", span);

    // Every FAR bin in turn, from 8 us into the window. The prefetch that its tick started reads at
    // most a few dozen records here.
    wait_cycles(200);
    spread_window_start();
    if ((now_at(cycle) & 255) < 8) begin
      wait_until_now(((now_at(cycle) >> 8) << 8) + 8);
    end
    window = now_at(cycle) >> 8;
    for (int bin = 0; bin < 64; bin++) begin
      spread_bursts[bin] = 0;
    end
    spread_bursts_on = 1'b1;
    spread_pass(SPREAD_ALL_BINS, SPREAD_ALL_ARMS, 2 * SPREAD_ARMS, 1'b1, span);
    spread_verdict("63 bins", span);

    // Batches closed late in the pass are written as the drains catch up
    for (int quiet = 0; quiet < 64 && cycle < tick_at((window + 1) << 8); quiet = m_axi_awvalid ? 0 : quiet + 1) begin
      @(posedge clk);
    end
    spread_bursts_on = 1'b0;
    if (now_at(cycle) >> 8 != window) begin
      fault("the far appends over 63 bins and their write bursts took longer than their window");
    end
    closed = 0;
    for (int offset = 3; offset <= 65; offset++) begin
      if (spread_bursts[int'((window + offset) & 63)] >= 2) begin
        closed++;
      end
    end
    if (closed != SPREAD_ALL_BINS) begin
      fault($sformatf("only %0d of %0d bins closed two batches during the far appends over 63 bins", closed, SPREAD_ALL_BINS));
    end

    // Every timer expires, at TICK_DIV 16. The tick phase is found again with calibration arms
    // on handles that the test leaves idle, one word for each.
    board_on = 1'b0;
    issued = cycle;
    reg_write(TICK_DIV, 32'd16);
    case_divider(issued, 64);
    for (int index = 0; index < CALIBRATION_ARMS; index++) begin
      int handle;
      handle = -1;
      for (int word = 32'h40 + index; word < 256 && handle < 0; word += 64) begin
        for (int bits = 0; bits < 4 && handle < 0; bits++) begin
          if (!spread_handle((word << 4) | (bits << 2) | (index & 3))) begin
            handle = (word << 4) | (bits << 2) | (index & 3);
          end
        end
      end
      if (handle < 0) begin
        fault($sformatf("no idle handle for calibration arm %0d", index));
      end else begin
        calibration_handles[index] = handle;
      end
    end
    calibration_moved = 1'b1;
    calibrate();
    calibration_moved = 1'b0;
    for (int index = 0; index < CALIBRATION_ARMS; index++) begin
      calibration_handles[index] = 32'hc00 | (index << 4) | (index & 3);
    end
    board_on = 1'b1;
    last_deadline = ((window + 3 + SPREAD_ALL_BINS) << 8) - 1;
    cycle_limit = tick_at(last_deadline + 8) + 20000;
    wait_until_now(last_deadline + 4);
    finish_checks();

    spread_long_pass(SPREAD_ALL_BINS, 16 * SPREAD_ALL_BINS, "63 bins from 2 us");
    spread_long_pass(62, 48 * 62, "62 bins from 2 us");
    spread_long_pass(48, 3000, "48 bins from 2 us");
  endtask

  // Long far-append passes from 2 us into window 1
  // Each pass starts from a core reset, so that every arm is a new handle and the prefetch of
  // window 1 ends long before the first offer. The arms k = 0 to N - 1 have handle 7k modulo 4096,
  // so no two within four share a table word, type k modulo 2 and timeout
  // (3 + k modulo B) x 256 + (k modulo 256) us for B bins, and the first is offered at now = 258.
  // Window 1 holds the whole pass, so no prefetch runs during it. B = 63 visits every FAR window
  // from cur_w + 3 to cur_w + 65 in turn. No record may leave the port, and every record written
  // to host memory must be one arm of the pass, written once. A deadline whose offset passes 255
  // as now moves on belongs to the next window, so each bin's count of records is bounded from
  // the cycle of acceptance, and its write bursts must carry all its full batches.
  logic   long_watch = 1'b0;
  int     long_arms = 0;
  int     long_bins = 1;
  int     long_records = 0;
  int     long_bad = 0;
  logic   long_written [HANDLES];

  always @(posedge clk) begin
    if (long_watch && rst_n && m_axi_wvalid && m_axi_wready) begin
      for (int half = 0; half < 2; half++) begin
        logic [63:0] record;
        int handle;
        int k;
        longint decoded;
        record = m_axi_wdata[64*half +: 64];
        handle = int'(rec_handle(record));
        k = (handle * 3511) % HANDLES;
        decoded = longint'(rec_deadline(record)) - spread_timeout(long_bins, k);
        long_records++;
        if (k >= long_arms || long_written[handle] || rec_status(record) != ST_ON_TIME || record[47:40] != 8'h00 ||
            rec_type(record) != (k[0] ? TYPE_KEEPALIVE : TYPE_RETRANSMIT) ||
            decoded < now_at(last_accept[handle]) || decoded > now_at(last_accept[handle] + 32)) begin
          long_bad++;
          if (long_bad <= 4) begin
            fault($sformatf("record %h written to host memory is no arm of the pass, or written twice", record));
          end
        end
        if (k < long_arms) begin
          long_written[handle] = 1'b1;
        end
      end
    end
  end

  // Deadlines past window + 65 are FARX and go to the farthest bin
  function automatic int long_bin(input longint deadline, input longint window);
    longint target;
    target = deadline >> 8;
    return int'((target > window + 65 ? window + 65 : target) & 63);
  endfunction

  task automatic spread_long_pass(input int bin_count, input int arms, input string what);
    longint span;
    longint window;
    int least [64];
    int most [64];
    int bursts;
    int wrong;
    board_on = 1'b0;
    pad_on = 1'b0;
    commands.delete();
    apply_reset(1'b1, 1'b0, 4);
    set_host(40, 0, 1'b0, 1'b0, 0);
    start_slice(64, 12, HOST_BASE);
    window = 1;
    cycle_limit = tick_at((window + 1) << 8) + 20000;
    for (int handle = 0; handle < HANDLES; handle++) begin
      long_written[handle] = 1'b0;
    end
    for (int bin = 0; bin < 64; bin++) begin
      spread_bursts[bin] = 0;
    end
    long_arms = arms;
    long_bins = bin_count;
    long_records = 0;
    long_bad = 0;
    long_watch = 1'b1;
    spread_bursts_on = 1'b1;
    wait_until_now((window << 8) + 2);
    spread_pass(bin_count, arms, 0, 1'b0, span);
    spread_verdict(what, span);

    // Batches closed late in the pass are written as the drains catch up
    for (int quiet = 0; quiet < 64; quiet = m_axi_awvalid || m_axi_wvalid ? 0 : quiet + 1) begin
      @(posedge clk);
    end
    long_watch = 1'b0;
    spread_bursts_on = 1'b0;
    if (now_at(cycle) >> 8 != window) begin
      fault($sformatf("the far appends over %s and their write bursts took longer than their window", what));
    end

    // Every full batch written, fewer than eight records of a bin left in staging
    for (int bin = 0; bin < 64; bin++) begin
      least[bin] = 0;
      most[bin] = 0;
    end
    for (int k = 0; k < arms; k++) begin
      int handle;
      int early;
      int late;
      handle = (7 * k) % HANDLES;
      early = long_bin(now_at(last_accept[handle]) + spread_timeout(bin_count, k), window);
      late = long_bin(now_at(last_accept[handle] + 32) + spread_timeout(bin_count, k), window);
      most[early]++;
      if (late == early) begin
        least[early]++;
      end else begin
        most[late]++;
      end
    end
    bursts = 0;
    wrong = 0;
    for (int bin = 0; bin < 64; bin++) begin
      bursts += spread_bursts[bin];
      if (8 * spread_bursts[bin] > most[bin] || 8 * spread_bursts[bin] + 8 <= least[bin]) begin
        wrong++;
        if (wrong <= 4) begin
          fault($sformatf("far appends over %s: %0d write bursts to bin %0d, which took %0d to %0d records", what,
                          spread_bursts[bin], bin, least[bin], most[bin]));
        end
      end
    end
    if (long_records != 8 * bursts) begin
      fault($sformatf("far appends over %s: %0d records in %0d write bursts", what, long_records, bursts));
    end
    reg_check(ARMS, 32'(arms));
    reg_check(LATE, 32'h0);
    reg_check(SLOT_FULL, 32'h0);
    reg_check(BIN_FULL, 32'h0);
    $display("NOTE far spread over %s: %0d records written in %0d bursts, %0d left in staging", what,
             long_records, bursts, arms - long_records);
  endtask

  // Prefetch start against the microsecond phase
  longint write_response_cycle = -1;
  longint read_request_cycle = -1;
  logic [63:0] read_request_addr;

  always @(posedge clk) begin
    if (m_axi_bvalid && m_axi_bready) begin
      write_response_cycle <= cycle;
    end
    if (m_axi_arvalid && m_axi_arready) begin
      read_request_cycle <= cycle;
      read_request_addr <= m_axi_araddr;
    end
  end

  // The write response of a bin's only batch is held until the counter is well inside the
  // window before, so that it is the last condition of the bin's prefetch. It is then released
  // at every other cycle of a microsecond. Ordinary ticks are no condition of the start, so the
  // first read burst must follow the response by the same number of cycles in every round.
  // In the last rounds far re-arms within one bin pass H3 in every cycle around the release.
  // They are decided after the window tick, so they are no condition of the start either.
  task automatic prefetch_start_sweep();
    localparam int QUIET_ROUNDS = 8;
    localparam int ROUNDS = QUIET_ROUNDS + 3;
    localparam int STREAM_HANDLES = 7;
    localparam int STREAM_LENGTH = 180;
    longint first_window;
    longint stream_window;
    longint release_cycle;
    longint delay [ROUNDS];
    longint fastest;
    first_window = (now_at(cycle) + 100) >> 8;
    stream_window = first_window + ROUNDS + 8;
    cycle_limit = tick_at((first_window + ROUNDS + 2) << 8) + 20000;
    host_write_hold = 1'b1;
    fastest = -1;

    // Far timers for the stream, seven records of one bin that stay in staging
    for (int index = 0; index < STREAM_HANDLES; index++) begin
      send(make_arm(12'h200 + (index << 4) + (index & 3), TYPE_RETRANSMIT, (stream_window << 8) + 5 - now_at(cycle)));
    end
    wait_commands_sent(64);

    for (int round = 0; round < ROUNDS; round++) begin
      longint target;
      longint phase;
      logic [63:0] expected_addr;
      target = first_window + 2 + round;
      phase = round < QUIET_ROUNDS ? 2 * round : 5 * (round - QUIET_ROUNDS);
      delay[round] = -1;

      // One batch for the bin of the target window
      wait_until_now(((target - 2) << 8) + 128, 1);
      for (int index = 0; index < 8; index++) begin
        send(make_arm(12'h900 + (round << 4) + index, TYPE_KEEPALIVE, 484 + index));
      end
      wait_commands_sent(64);

      if (round >= QUIET_ROUNDS) begin
        wait_until_cycle(tick_at(((target - 1) << 8) + 64) + phase - 30);
        for (int index = 0; index < STREAM_LENGTH; index++) begin
          send(make_arm(12'h200 + ((index % STREAM_HANDLES) << 4) + ((index % STREAM_HANDLES) & 3),
                        index[0] ? TYPE_KEEPALIVE : TYPE_RETRANSMIT,
                        (stream_window << 8) + 10 + (index % 190) - now_at(cycle)));
        end
      end
      wait_until_now(((target - 1) << 8) + 64, phase);
      release_cycle = cycle;
      host_write_hold = 1'b0;
      while (write_response_cycle < release_cycle && cycle < release_cycle + 64) begin
        @(posedge clk);
      end
      host_write_hold = 1'b1;
      if (write_response_cycle < release_cycle) begin
        fault($sformatf("no write response for the batch of window %0d", target));
        continue;
      end
      while (read_request_cycle <= write_response_cycle && cycle < write_response_cycle + 400) begin
        @(posedge clk);
      end
      expected_addr = HOST_BASE + (64'(target[5:0]) << 14);
      if (read_request_cycle <= write_response_cycle) begin
        fault($sformatf("no read burst for window %0d after its write response", target));
      end else if (read_request_addr != expected_addr) begin
        fault($sformatf("read burst at %h after the write response of window %0d, expected %h",
                        read_request_addr, target, expected_addr));
      end else begin
        delay[round] = read_request_cycle - write_response_cycle;
        if (fastest < 0 || delay[round] < fastest) begin
          fastest = delay[round];
        end
      end
    end
    host_write_hold = 1'b0;

    for (int round = 0; round < ROUNDS; round++) begin
      if (delay[round] >= 0 && delay[round] != fastest) begin
        fault($sformatf("read burst of window %0d came %0d cycles after its write response (round %0d), %0d in another round",
                        first_window + 2 + round, delay[round], round, fastest));
      end
    end
    $display("NOTE prefetch start: read burst %0d cycles after the write response in %0d rounds", fastest, ROUNDS);
    wait_until_now(((first_window + ROUNDS + 1) << 8) + 120);
  endtask

  // Depth of the stager's write FIFOs, seen at the ports
  // With write responses held, far appends to one bin fill four write bursts and a fifth batch,
  // which then cannot drain. Every later record of the bin waits in its write FIFO, the two FIFOs
  // fill in turn, and the commit of the next one holds H3 until the arm port stops. The port takes
  // (WRITE_IDS + 1) x 8 + 2 x depth records and the six that the pipeline and the skid buffer
  // hold behind the held one. A STAGER_FIFO_DEPTH one entry away from far_stager's moves that
  // count by two, so it fails here, while the pipeline may differ by one record.
  localparam int BEHIND_LEAST = 5;
  localparam int BEHIND_MOST = 7;

  logic probe_on = 1'b0;
  int   probe_taken = 0;

  always @(posedge clk) begin
    if (probe_on && arm_valid && arm_ready && core_running()) begin
      probe_taken++;
    end
  end

  task automatic stager_depth_probe();
    int offered;
    int behind;
    int idle;
    longint window;
    board_on = 1'b0;
    pad_on = 1'b0;
    set_host(40, 20, 1'b0, 1'b0, 0);
    start_slice(16, 14, HOST_BASE);
    window = (now_at(cycle) >> 8) + 4;
    host_write_hold = 1'b1;
    probe_taken = 0;
    probe_on = 1'b1;
    offered = (WRITE_IDS + 1) * 8 + 2 * STAGER_FIFO_DEPTH + 2 * BEHIND_MOST;
    for (int k = 0; k < offered; k++) begin
      send(make_arm((7 * k) % HANDLES, TYPE_KEEPALIVE, (window << 8) + (k % 256) - now_at(cycle)));
    end
    idle = 0;
    while (idle < 200 && commands.size() > 0) begin
      @(posedge clk);
      idle = arm_ready ? 0 : idle + 1;
    end
    probe_on = 1'b0;
    behind = probe_taken - (WRITE_IDS + 1) * 8 - 2 * STAGER_FIFO_DEPTH;
    $display("NOTE stager write FIFOs: %0d far records taken with the write responses held, %0d beyond %0d batches and two FIFOs of %0d",
             probe_taken, behind, WRITE_IDS + 1, STAGER_FIFO_DEPTH);
    if (behind < BEHIND_LEAST || behind > BEHIND_MOST) begin
      fault($sformatf("the arm port took %0d far records with the write responses held, which does not fit write FIFOs of %0d entries (STAGER_FIFO_DEPTH)",
                      probe_taken, STAGER_FIFO_DEPTH));
    end

    // The held records go with a core reset
    commands.delete();
    host_write_hold = 1'b0;
    apply_reset(1'b1, 1'b0, 4);
  endtask

  // Far re-arm held at commit while a compare-and-clear passes it
  // The re-arm of a near timer waits at H3 for stager room, and a compare-and-clear of the
  // handle 0x40 above it, in another word of the same macro, passes and returns in the cycle
  // before the re-arm commits. The re-arm must still free the way of its old record, so two new
  // timers fit in that slot afterwards. Write responses are held, so four batches of the target
  // bin take every ID and the fifth waits, and the records after it fill the macro-0 FIFO to its
  // depth and leave the macro-1 FIFO one short. The re-arm goes to the first position of a fresh
  // bin, which is in the full FIFO. The responses are released at another cycle from the passing
  // record's tick in each round, and a spare cancel puts the re-arm in the other H3 entry in
  // every other round.
  task automatic test_held_patch();
    localparam int ROUNDS = 16;
    localparam int FAR_RECORDS = (WRITE_IDS + 1) * 8 + 2 * STAGER_FIFO_DEPTH - 1;
    int old_slot [ROUNDS];
    int leaves_before [ROUNDS][2];
    longint due_last;
    longint first_target;
    stager_depth_probe();
    set_host(40, 20, 1'b0, 1'b0, 0);
    start_slice(16, 14, HOST_BASE);
    calibrate();
    board.configure(1'b0, 1'b0, 1'b1, 0);
    board_on = 1'b1;
    pad_on = 1'b1;
    cycle_limit = cycle + ROUNDS * 2400 + 20000;
    due_last = 0;
    first_target = (now_at(cycle) >> 8) + 5;

    for (int round = 0; round < ROUNDS; round++) begin
      int held;
      int passing;
      longint start;
      longint target;
      longint passing_due;
      longint old_due;
      longint release_cycle;
      held = 12'h800 + ((round & 7) << 7) + ((round >> 3) << 4);
      passing = held | 12'h040;
      // The previous round's records have left the write FIFOs
      for (int quiet = 0; quiet < 64; quiet = m_axi_awvalid ? 0 : quiet + 1) begin
        @(posedge clk);
      end
      wait_until_now(now_at(cycle) + 1, 1);
      start = now_at(cycle);
      target = first_target + round;
      old_due = (start + 250) & ~longint'(3);
      passing_due = ((start + 17 + FAR_RECORDS / 16) & ~longint'(3)) + 1;
      old_slot[round] = int'(old_due & 511);
      due_last = old_due;

      // Old slot and passing slot differ in their low bits, so no round fills another's slot
      send(make_arm(held, TYPE_RETRANSMIT, old_due - start));
      send(make_arm(passing, TYPE_RETRANSMIT, passing_due - start));
      wait_commands_sent(64);

      // Far records for the target bin, two a microsecond so that all stay in its window. Rounds
      // four apart share handles, so the later round moves those timers to its own bin.
      host_write_hold = 1'b1;
      for (int index = 0; index < FAR_RECORDS; index++) begin
        send(make_arm(((round % 4) << 9) + index, TYPE_KEEPALIVE, (target << 8) + index / 2 + 2 - start));
      end
      wait_commands_sent(800);
      wait_cycles(100);
      if (round % 2 == 1) begin
        send(make_cancel(12'h7ff));
      end
      send(make_arm(held, TYPE_KEEPALIVE, ((target + 32) << 8) + 3 - start));

      // Release around the passing record's compare-and-clear
      release_cycle = tick_at(passing_due + 1) + (round / 2) - 2;
      wait_until_cycle(release_cycle);
      host_write_hold = 1'b0;
      wait_commands_sent(400);

      // Two new timers in the old slot, once the re-arm is well behind
      wait_cycles(100);
      wait_until_now(now_at(cycle) + 1, 1);
      for (int index = 0; index < 2; index++) begin
        int extra;
        extra = held + 1 + index;
        leaves_before[round][index] = leaves[extra];
        send(make_arm(extra, TYPE_RETRANSMIT, old_due - now_at(cycle)));
      end
      wait_commands_sent(64);
      wait_cycles(200);
    end

    wait_until_now(due_last + 4);
    for (int round = 0; round < ROUNDS; round++) begin
      int held;
      held = 12'h800 + ((round & 7) << 7) + ((round >> 3) << 4);
      for (int index = 0; index < 2; index++) begin
        int extra;
        extra = held + 1 + index;
        if (leaves[extra] != leaves_before[round][index] + 1 || rec_status(last_record[extra]) != ST_ON_TIME) begin
          fault($sformatf("timer %h in slot %0d, left free by the far re-arm of %h, did not expire on time",
                          extra, old_slot[round], held));
        end
      end
    end
    finish_checks();
  endtask

  // Table write queue crowded while compare-and-clears of its macro are due
  // Each round arms a pair of timers of one table macro into one slot and, around the tick that
  // makes the slot due, sends a burst of arms on other words of that macro. The queue then runs
  // near full while the pair's compare-and-clears wait and are forced, with write-backs still
  // arriving. Rounds take the macros in turn and step the burst against the tick by two cycles.
  // Drains and write-backs take two queue entries in turn, so the second pass shifts every burst
  // by one cycle, and the third starts two cycles earlier with the shared word one arm later.
  //
  // One arm of the burst shares its word with the first timer of the pair. Its write-back lands
  // above the two entries that take turns, so the word is still queued when that timer's
  // compare-and-clear is forced. A lost compare-and-clear write would leave the timer's entry
  // naming its old way, so every pair is armed again for its slot one revolution on.
  task automatic test_queue_crowd();
    localparam int ROUNDS = 32;
    localparam int BURST = 12;
    int shift [3];
    int shared [3];
    int pair [ROUNDS][2];
    longint due [ROUNDS];
    longint window;
    longint first_slot;
    shift = '{0, 1, -2};
    shared = '{2, 2, 3};
    set_host(40, 20, 1'b0, 1'b0, 0);
    start_slice(16, 14, HOST_BASE);
    calibrate();
    board.configure(1'b0, 1'b0, 1'b1, 0);
    board_on = 1'b1;
    pad_on = 1'b1;

    for (int pass = 0; pass < 3; pass++) begin
      window = (now_at(cycle) >> 8) + 1;
      cycle_limit = tick_at((window + 3) << 8) + 20000;
      wait_until_now(window << 8, 1);

      for (int round = 0; round < ROUNDS; round++) begin
        int macro;
        int words;
        macro = round % 4;
        words = (round / 4) << 4;
        due[round] = (window << 8) + 4 + 8 * round;
        pair[round][0] = (words << 4) | macro;
        pair[round][1] = ((words + 1) << 4) | macro;

        // Pair, decoded in the microsecond of its send
        wait_until_now(due[round] - 4, 1);
        for (int index = 0; index < 2; index++) begin
          send(make_arm(pair[round][index], TYPE_RETRANSMIT, 4));
        end

        // Burst into the next window, one arm a slot for each round of a pair of rounds. A tick
        // during the burst moves the later arms one slot on together, so no slot takes three.
        wait_until_cycle(tick_at(due[round] + 1) + 2 * (round / 4) - 4 + shift[pass]);
        first_slot = ((window + 1) << 8) + (round / 2) * (BURST + 1);
        for (int index = 0; index < BURST; index++) begin
          int handle;
          handle = index == shared[pass] ? pair[round][0] | (1 << 2) : ((words + 2 + index) << 4) | macro;
          send(make_arm(handle, TYPE_KEEPALIVE, first_slot + index - now_at(cycle)));
        end
      end

      // Every pair again, one revolution on, sent just after a tick
      for (int round = 0; round < ROUNDS; round++) begin
        wait_until_now(((window + 1) << 8) + round, 1);
        for (int index = 0; index < 2; index++) begin
          send(make_arm(pair[round][index], TYPE_RETRANSMIT, due[round] + 512 - now_at(cycle)));
        end
      end
      wait_until_now(due[ROUNDS - 1] + 516);
    end
    finish_checks();
  endtask

  // Closed batches queued in every bin
  // The stager takes a drained batch's host index from the bin's batch count, less the batches
  // closed after it whose eighth records still wait in the macro-1 FIFO, which it counts per bin.
  // Each round holds the write responses and sends full batches to seven bins, one bin after the
  // other. The first bin drains four batches, which take every write ID, and its fifth stays
  // staged, so its next records wait at both FIFO heads. Four more batches of that bin and of each
  // of the six others queue behind them, 112 records a FIFO, so every bin of the round counts four
  // closes. Ten rounds reach every bin of the ring. Once the responses are released, every burst
  // must be its bin's next batch (the AXI4 checker) and carry that batch's records in append order.
  localparam int QUEUED_BATCHES = 4;
  localparam int QUEUED_BINS = 7;
  localparam int QUEUED_ROUNDS = 10;

  logic   queued_watch = 1'b0;
  logic [13:0] queued_expected [64][$];
  int     queued_written [64];
  int     queued_bad = 0;
  logic [63:0] queued_addresses [$];
  logic [63:0] queued_records [$];

  // W beats may come before their address, so bursts are matched once both are in
  always @(posedge clk) begin
    if (queued_watch && rst_n) begin
      if (m_axi_awvalid && m_axi_awready) begin
        queued_addresses.push_back(m_axi_awaddr);
      end
      if (m_axi_wvalid && m_axi_wready) begin
        queued_records.push_back(m_axi_wdata[63:0]);
        queued_records.push_back(m_axi_wdata[127:64]);
      end
      while (queued_addresses.size() > 0 && queued_records.size() >= 8) begin
        logic [63:0] offset;
        int bin;
        int batch;
        offset = queued_addresses.pop_front() - cfg_host_base;
        bin = int'((offset >> cfg_bin_shift) & 64'h3f);
        batch = int'((offset & ((64'd1 << cfg_bin_shift) - 1)) >> 6);
        queued_written[bin]++;
        for (int position = 0; position < 8; position++) begin
          logic [63:0] record;
          int index;
          record = queued_records.pop_front();
          index = 8 * batch + position;
          if (index >= queued_expected[bin].size() || record[63:50] != queued_expected[bin][index]
              || record[49:40] != '0 || record[13:8] != 6'(bin)) begin
            queued_bad++;
            if (queued_bad <= 4) begin
              fault($sformatf("record %h at position %0d of batch %0d of bin %0d is not the record appended there",
                              record, position, batch, bin));
            end
          end
        end
      end
    end
  end

  task automatic test_queued_batches();
    longint window;
    int arms;
    int bursts_before;
    board_on = 1'b0;
    pad_on = 1'b0;
    set_host(40, 0, 1'b0, 1'b0, 0);
    start_slice(64, 12, HOST_BASE);
    cycle_limit = cycle + QUEUED_ROUNDS * 2000 + 20000;

    // The prefetch of window 1 ends at once, so that FAR takes windows 2 to 65, one for each bin
    wait_until_now(8);
    window = now_at(cycle) >> 8;
    for (int bin = 0; bin < 64; bin++) begin
      queued_expected[bin].delete();
      queued_written[bin] = 0;
    end
    queued_addresses.delete();
    queued_records.delete();
    queued_bad = 0;
    queued_watch = 1'b1;
    arms = 0;

    for (int round = 0; round < QUEUED_ROUNDS; round++) begin
      host_write_hold = 1'b1;
      bursts_before = axi_write_bursts;
      for (int slot = 0; slot < QUEUED_BINS; slot++) begin
        longint target;
        int batches;
        target = window + 2 + (QUEUED_BINS * round + slot) % 64;
        batches = slot == 0 ? WRITE_IDS + 1 + QUEUED_BATCHES : QUEUED_BATCHES;
        for (int index = 0; index < 8 * batches; index++) begin
          int handle;
          logic [1:0] timer_type;
          handle = (7 * arms) % HANDLES;
          timer_type = arms[0] ? TYPE_KEEPALIVE : TYPE_RETRANSMIT;
          queued_expected[int'(target & 63)].push_back({12'(handle), timer_type});
          send(make_arm(handle, timer_type, (target << 8) + 128 - now_at(cycle)));
          arms++;
        end
      end
      wait_commands_sent(4000);
      wait_cycles(40);
      if (axi_write_bursts - bursts_before != WRITE_IDS) begin
        fault($sformatf("round %0d: %0d write bursts with the responses held, where the first bin takes every ID and its fifth batch waits",
                        round, axi_write_bursts - bursts_before));
      end
      host_write_hold = 1'b0;
      for (int quiet = 0; quiet < 64; quiet = m_axi_awvalid || m_axi_wvalid ? 0 : quiet + 1) begin
        @(posedge clk);
      end
    end
    queued_watch = 1'b0;

    if (now_at(cycle) >> 8 != window) begin
      fault("the rounds of queued batches ran past their window");
    end
    for (int bin = 0; bin < 64; bin++) begin
      if (8 * queued_written[bin] != queued_expected[bin].size()) begin
        fault($sformatf("bin %0d: %0d batches written of the %0d appended", bin, queued_written[bin],
                        queued_expected[bin].size() / 8));
      end
    end
    if (queued_addresses.size() != 0 || queued_records.size() != 0) begin
      fault($sformatf("%0d write addresses and %0d records without their burst", queued_addresses.size(),
                      queued_records.size()));
    end
    reg_check(ARMS, 32'(arms));
    reg_check(BIN_FULL, 32'h0);
    reg_check(LATE, 32'h0);
    $display("NOTE queued batches: %0d far records in %0d rounds, %0d write bursts, finished at microsecond %0d",
             arms, QUEUED_ROUNDS, axi_write_bursts, now_at(cycle));
  endtask

  task automatic test_far_slow_host();
    longint boundary [6];
    logic [31:0] status;
    set_host(1200, 200, 1'b1, 1'b1, 20);
    start_slice(16, 12, HOST_BASE);
    calibrate();
    board.configure(1'b1, 1'b0, 1'b1, 8000);
    board_on = 1'b1;
    pad_on = 1'b1;
    for (int window = 0; window < 6; window++) begin
      boundary[window] = tick_at(256 * window);
    end
    share_far = 200;
    share_far_rearm = 50;
    share_short = 30;
    share_rearm = 400;
    generator_percent = 25;
    generator_on = 1'b1;
    cycle_limit = boundary[5] + 12000;

    // One read answered with SLVERR during the refill of bin 2
    wait_until_cycle(boundary[1] + 40);
    pulse_read_error();

    // exp_ready low from early in window 1 and across the ticks into windows 2 and 3. The
    // scanner stops near microsecond 300, so the refill of window 3 must wait for slots that
    // are not yet scanned, and its earliest records come back late.
    wait_until_now(300);
    generator_on = 1'b0;
    exp_low_until = boundary[3] + 600;
    wait_until_cycle(boundary[3] + 300);
    reg_read(STATUS, status);
    if (!status[2]) begin
      fault("STATUS does not show the prefetch behind while its refill is held up");
    end
    wait_until_cycle(boundary[5] + 6000);
    if (board.lost_marked == 0) begin
      fault("the read answered with SLVERR held no live record");
    end
    if (board.late == 0) begin
      fault("no refill came back late although exp_ready was held low across two window ticks");
    end
    reg_check(DMA_ERRORS, 32'd1);
    reg_check(STATUS, 32'h2, 32'h2);
    reg_write(STATUS, 32'h2);
    reg_check(STATUS, 32'h0, 32'h2);
    finish_checks();
    $display("NOTE far: %0d on time, %0d late, %0d lost with the failed batch", board.on_time, board.late, board.lost_timers);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] arms_before;
    logic [1:0] resp;
    logic answered;
    int started;
    logic write_done;
    logic [1:0] write_resp;
    logic read_done;
    logic [1:0] read_resp;
    logic [31:0] read_value;
    set_host(400, 40, 1'b1, 1'b0, 0);
    start_slice(16, 12, HOST_BASE);
    calibrate();
    board.configure(1'b0, 1'b0, 1'b1, 0);
    board_on = 1'b1;
    pad_on = 1'b1;
    share_far = 60;
    generator_percent = 60;

    // Traffic, reserved commands and far batches, then a core reset with bursts in flight
    send({2'b11, 2'b00, 12'h123, 48'h0});
    send({OP_ARM, 2'b10, 12'h124, 48'h10});
    for (int index = 0; index < 16; index++) begin
      send(make_arm(12'h800 + (index << 4) + (index & 3), TYPE_RETRANSMIT, 600 - now_at(cycle) + index));
    end
    wait_commands_sent(2000);
    reg_check(BAD_CMDS, 32'd2);
    generator_on = 1'b1;
    wait_until_now(257, 20);
    for (int index = 0; index < 8; index++) begin
      send(make_arm(12'h880 + (index << 4) + (index & 3), TYPE_KEEPALIVE, 800 - now_at(cycle) + index));
    end
    host_stall = 7'd90;
    started = 0;
    while (!(axi_reads_open > 0 && axi_write_beats < 4 * axi_write_bursts && axi_write_beats % 4 != 0) && started < 3000) begin
      @(posedge clk);
      started++;
    end
    if (started >= 3000) begin
      fault("no point with a read open and a write burst half sent");
    end
    $display("NOTE cycle %0d: core reset with %0d reads open and a write at beat %0d", cycle, axi_reads_open, axi_write_beats % 4);
    generator_on = 1'b0;
    while (commands.size() > 1) begin
      void'(commands.pop_back());
    end

    // A register write in flight when the core reset asserts gets SLVERR
    write_done = 1'b0;
    fork
      begin
        logic [31:0] unused;
        logic write_answered;
        lite_access(1'b1, TICK_DIV, 32'h0123, 4'hf, 1, unused, write_resp, write_answered);
        write_done = 1'b1;
      end
    join_none
    while (rst_n) begin
      @(posedge clk);
    end
    board_on = 1'b0;
    pad_on = 1'b0;
    commands.delete();
    while (!write_done && core_reset_edges < 400) begin
      @(posedge clk);
    end
    if (!write_done) begin
      fault("the register write in flight at the core reset got no response in reset");
    end else if (write_resp != SLVERR) begin
      fault($sformatf("the register write in flight at the core reset answered %0d, not SLVERR", write_resp));
    end

    // A read and an arm offered in reset are taken only after it, the arm only once the table is clear
    read_done = 1'b0;
    fork
      begin
        logic read_answered;
        lite_access(1'b0, STATUS, '0, 4'h0, 0, read_value, read_resp, read_answered);
        read_done = 1'b1;
      end
    join_none
    commands.push_back(make_arm(12'h0a4, TYPE_RETRANSMIT, 400));
    wait_cycles(24);
    core_release_asked++;
    while (!rst_n) begin
      @(posedge clk);
    end
    started = 0;
    while (!read_done && started < 800) begin
      @(posedge clk);
      started++;
    end
    if (!read_done) begin
      fault("the read offered in core reset got no response after it");
    end else if (read_resp != OKAY || read_value[0]) begin
      fault($sformatf("STATUS read at the end of the core reset answered %0d with %h", read_resp, read_value));
    end else if (lite_address_cycle > reset_released + 8) begin
      fault($sformatf("the register port took its first access %0d cycles after the core reset ended", lite_address_cycle - reset_released));
    end
    axi.check_settled();
    if (axi_reads_open != 0 || axi_writes_open != 0) begin
      fault("AXI4 bursts outlived the core reset");
    end

    // Registers after a core reset, and the rules while enabled
    reg_write(CTRL, 32'h1);
    reg_check(CTRL, 32'h1);
    reg_check(TICK_DIV, 32'd900, 32'hffff);
    reg_check(BIN_SHIFT, 32'd14, 32'h1f);
    reg_check(HOST_BASE_LO, 32'h0);
    reg_check(HOST_BASE_HI, 32'h0);
    reg_check(STATUS, 32'h0, 32'h2);
    for (logic [11:0] addr = ARMS; addr <= BAD_CMDS; addr += 4) begin
      if (addr != ARMS) begin
        reg_check(addr, 32'h0);
      end
    end
    reg_write(HOST_BASE_LO, 32'h0000_4000, SLVERR);
    reg_write(BIN_SHIFT, 32'd10, SLVERR);
    reg_check(HOST_BASE_LO, 32'h0);
    reg_check(BIN_SHIFT, 32'd14, 32'h1f);
    wait_table_clear();
    wait_commands_sent(400);
    reg_check(ARMS, 32'd1);
    reg_write(CTRL, 32'h0);
    reg_check(NOW_HI, 32'h0, 32'hff);

    // Register rules while disabled
    reg_write(TICK_DIV, 32'd15, SLVERR);
    reg_check(TICK_DIV, 32'd900, 32'hffff);
    reg_write(TICK_DIV, 32'h0000_1111, OKAY, 4'b0001);
    reg_check(TICK_DIV, 32'h0311, 32'hffff);
    reg_write(BIN_SHIFT, 32'd5, SLVERR);
    reg_write(BIN_SHIFT, 32'd17, SLVERR);
    reg_write(HOST_BASE_LO, 32'h1234_567f);
    reg_check(HOST_BASE_LO, 32'h1234_5640);
    reg_write(ARMS, 32'h55);
    reg_check(ARMS, 32'd1);
    reg_write(12'h048, 32'h1, SLVERR);
    reg_read(12'h048, value, SLVERR);
    reg_write(12'hffc, 32'h1, SLVERR);
    reg_read(12'h100, value, SLVERR);
    reg_read(NOW_LO, value);
    reg_read(NOW_LO, arms_before);
    if (value != arms_before) begin
      fault("NOW_LO moves with enable 0");
    end
    pair_turns();

    // Traffic again after the reset, through a window tick
    set_host(60, 30, 1'b1, 1'b1, 10);
    configure_slice(16, 12, HOST_BASE);
    reg_write(CTRL, 32'h1);
    sync_time();
    calibrate();
    board.configure(1'b0, 1'b0, 1'b1, 0);
    board_on = 1'b1;
    pad_on = 1'b1;
    send(make_cancel(12'h0a4));
    generator_on = 1'b1;
    cycle_limit = cycle + 16000;
    wait_until_now(now_at(cycle) + 300);

    // Lite reset alone with a read in flight, then with a write in flight. Each time the
    // next access is offered in reset, so that it starts in the first cycle after it.
    reg_read(ARMS, arms_before);
    lite_access(1'b0, ARMS, '0, 4'h0, 2, value, resp, answered);
    if (answered) begin
      fault("a read in flight at a lite reset was answered");
    end
    read_done = 1'b0;
    fork
      begin
        logic read_answered;
        lite_access(1'b0, CTRL, '0, 4'h0, 0, read_value, read_resp, read_answered);
        read_done = read_answered;
      end
    join_none
    repeat (10) @(posedge lite_clk);
    lite_release_asked++;
    wait_cycles(60);
    if (!read_done || read_resp != OKAY || read_value != 32'h1) begin
      fault($sformatf("CTRL read in the first cycle after a lite reset answered %0d with %h", read_resp, read_value));
    end else if (lite_address_cycle > lite_released + 8) begin
      fault($sformatf("the register port took its first access %0d cycles after the lite reset ended", lite_address_cycle - lite_released));
    end
    reg_check(TICK_DIV, 32'd16, 32'hffff);
    reg_read(ARMS, value);
    if (value <= arms_before) begin
      fault("ARMS stopped counting across a lite reset");
    end
    lite_access(1'b1, TICK_DIV, 32'd16, 4'hf, 2, value, resp, answered);
    if (answered) begin
      fault("a write in flight at a lite reset was answered");
    end
    read_done = 1'b0;
    fork
      begin
        logic [31:0] unused;
        logic write_answered;
        lite_access(1'b1, STATUS, 32'h2, 4'hf, 0, unused, read_resp, write_answered);
        read_done = write_answered;
      end
    join_none
    repeat (6) @(posedge lite_clk);
    lite_release_asked++;
    wait_cycles(60);
    if (!read_done || read_resp != OKAY) begin
      fault($sformatf("STATUS write in the first cycle after a lite reset answered %0d", read_resp));
    end
    reg_check(TICK_DIV, 32'd16, 32'hffff);
    wait_cycles(1200);
    if (host_reads_done == 0) begin
      fault("no refill read after the core reset");
    end
    generator_on = 1'b0;
    wait_cycles(800);
    finish_checks();
    reset_read_sweep();
    reset_port_sweep();
    reset_arm_sweep();
  endtask

  // A write and a read offered together take turns, the write first after a lite reset. The
  // one that waits keeps its valid high while the other is served, and must not be taken early.
  task automatic pair_turns();
    logic [31:0] written [3];
    logic [31:0] old_value [3];
    logic [31:0] rdata;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic write_first;
    logic answered;
    string first_name;
    written = '{32'h0000_1240, 32'h0000_3600, 32'h0000_4a80};
    apply_reset(1'b0, 1'b1, 4);
    reg_read(HOST_BASE_LO, old_value[0]);
    for (int round = 0; round < 3; round++) begin
      if (round == 1) begin
        reg_write(HOST_BASE_LO, 32'h0000_2480);
        old_value[1] = 32'h0000_2480;
      end
      if (round == 2) begin
        old_value[2] = written[1];
      end
      lite_pair(HOST_BASE_LO, written[round], HOST_BASE_LO, bresp, rresp, rdata, write_first, answered);
      if (!answered) begin
        fault($sformatf("paired access %0d got no answer", round));
        continue;
      end
      if (bresp != OKAY || rresp != OKAY) begin
        fault($sformatf("paired access %0d answered %0d to the write and %0d to the read", round, bresp, rresp));
      end
      note_write(HOST_BASE_LO, written[round], 4'hf);
      first_name = write_first ? "write" : "read";
      // After a lite reset the write goes first, and then the one served last waits
      if (write_first != (round == 0)) begin
        fault($sformatf("paired access %0d: the %s went first", round, first_name));
      end
      if (rdata != (write_first ? written[round] : old_value[round])) begin
        fault($sformatf("paired access %0d: the read returned %h with the %s first", round, rdata, first_name));
      end
    end
    reg_check(HOST_BASE_LO, written[2]);
  endtask

  // Far timers in every bin of the ring, at BIN_SHIFT 9 (64 records a bin). A timeout with
  // bit 39 set is taken as 2^39 - 1, so eight such arms fill a batch of the farthest bin, and
  // the write burst shows their deadlines. Bins 57 and 60 are filled up, and once their
  // refill has opened them they take a batch for the next turn of the ring with no bin-full
  // record. Bins 61 and 63 hold six batches each, and the sixth read of bin 61 (ID 5) fails
  // on its first beat, which must still count as an error.
  logic clamp_watch = 1'b0;
  int   clamp_seen = 0;

  function automatic int clamp_handle(input int index);
    return 32'hb00 | (index << 4) | (index & 3);
  endfunction

  function automatic int ring_handle(input int index);
    return (index & 3) | (((index >> 2) / 176) << 2) | (((index >> 2) % 176) << 4);
  endfunction

  always @(posedge clk) begin
    if (clamp_watch && rst_n && m_axi_wvalid && m_axi_wready) begin
      for (int half = 0; half < 2; half++) begin
        logic [63:0] record;
        longint accepted_now;
        longint distance;
        record = m_axi_wdata[64*half +: 64];
        for (int index = 0; index < 8; index++) begin
          if (int'(rec_handle(record)) == clamp_handle(index)) begin
            clamp_seen++;
            accepted_now = now_at(last_accept[clamp_handle(index)]);
            distance = (longint'(rec_deadline(record)) - accepted_now) & 64'hff_ffff_ffff;
            if (distance != (64'd1 << 39) - 1 && distance != (64'd1 << 39)) begin
              fault($sformatf("arm of %h with timeout bit 39 set has deadline %h at microsecond %0d",
                              clamp_handle(index), rec_deadline(record), accepted_now));
            end
          end
        end
      end
    end
    if (host_error_seen && host_read_error_id[4]) begin
      host_read_error_id <= '0;
    end
  end

  task automatic ring_phase();
    longint base_window;
    longint error_window;
    longint window;
    int count;
    int next;
    logic [31:0] value;
    board_on = 1'b0;
    pad_on = 1'b0;
    generator_on = 1'b0;
    commands.delete();
    apply_reset(1'b1, 1'b0, 4);
    set_host(40, 150, 1'b1, 1'b1, 0);
    start_slice(16, 9, HOST_BASE);
    calibrate();
    board.configure(1'b0, 1'b0, 1'b1, 0);
    board_on = 1'b1;
    pad_on = 1'b1;
    exp_random_percent = 0;
    cycle_limit = cycle + 400000;
    wait_until_now(((now_at(cycle) >> 8) + 1) << 8, 4);
    base_window = (now_at(cycle) >> 8) + 2;

    // Clamped arms first, so that they alone fill the farthest bin's first batch
    clamp_watch = 1'b1;
    clamp_seen = 0;
    for (int index = 0; index < 8; index++) begin
      send(make_arm(clamp_handle(index), TYPE_KEEPALIVE, (64'd1 << 39) + 64'(index * 3)));
    end
    wait_commands_sent(400);

    // Bin by bin, each batch sent as one stream
    next = 0;
    error_window = -1;
    for (int position = 0; position < 64; position++) begin
      window = base_window + position;
      count = (window % 64 == 61 || window % 64 == 63) ? 50 :
              (window % 64 == 57 || window % 64 == 60) ? 64 : 9;
      if (window % 64 == 61) begin
        error_window = window;
      end
      for (int index = 0; index < count; index++) begin
        send(make_arm(ring_handle(next), index[0] ? TYPE_KEEPALIVE : TYPE_RETRANSMIT,
                      (window << 8) + 8 + index * 4 - now_at(cycle)));
        next++;
      end
      wait_commands_sent(2000);
    end
    $display("NOTE cycle %0d: %0d far timers over the ring from window %0d, arms done at microsecond %0d",
             cycle, next, base_window, now_at(cycle));
    if (now_at(cycle) >> 8 >= base_window) begin
      fault("the ring's arms took longer than a window");
    end
    wait_cycles(600);
    if (clamp_seen != 8) begin
      fault($sformatf("%0d of the 8 clamped records were written to host memory", clamp_seen));
    end

    // Next turn of bins 57 and 60, after their refills have started
    for (int bin = 57; bin <= 60; bin += 3) begin
      window = error_window - 61 + bin;
      wait_until_now(((window - 1) << 8) + 128);
      for (int index = 0; index < 9; index++) begin
        send(make_arm(ring_handle(next), TYPE_KEEPALIVE, ((window + 64) << 8) + 20 + index * 7 - now_at(cycle)));
        next++;
      end
      wait_commands_sent(400);
    end

    // The read of ID 5 fails once, in the refill of bin 61
    wait_until_now(((error_window - 1) << 8) - 20);
    host_read_error_id = 5'h15;
    wait_until_now((base_window + 64) << 8, 200);
    if (host_read_error_id[4]) begin
      fault("the refill of bin 61 issued no read of ID 5");
    end
    reg_check(DMA_ERRORS, 32'd1);
    reg_check(STATUS, 32'h2, 32'h2);
    clamp_watch = 1'b0;
    finish_checks();
    $display("NOTE ring: %0d on time, %0d late, %0d lost with the failed batch, %0d still armed",
             board.on_time, board.late, board.lost_timers, board.open_timers);
  endtask

  // Register reads that meet the start of a core reset: each is answered SLVERR with 0, or
  // OKAY with TICK_DIV before (16) or after the reset (900)
  task automatic reset_read_sweep();
    board_on = 1'b0;
    pad_on = 1'b0;
    generator_on = 1'b0;
    commands.delete();
    for (int delay = 0; delay < 12; delay++) begin
      logic done;
      logic [31:0] value;
      logic [1:0] resp;
      int served;
      int waited;
      done = 1'b0;
      served = lite_served;
      fork
        begin
          logic answered;
          lite_access(1'b0, TICK_DIV, '0, 4'h0, 0, value, resp, answered);
          done = 1'b1;
        end
      join_none
      while (lite_served == served) begin
        @(posedge clk);
      end
      repeat (delay) @(posedge clk);
      core_reset_asked++;
      while (rst_n) begin
        @(posedge clk);
      end
      wait_cycles(12);
      core_release_asked++;
      waited = 0;
      while (!done && waited < 800) begin
        @(posedge clk);
        waited++;
      end
      if (!done) begin
        fault($sformatf("read %0d cycles before a core reset got no response", delay));
      end else if (!((resp == SLVERR && value == 32'h0) ||
                     (resp == OKAY && (value == 32'd16 || value == 32'd900)))) begin
        fault($sformatf("TICK_DIV read %0d cycles before a core reset answered %0d with %h", delay, resp, value));
      end
      wait_table_clear();
      reg_write(TICK_DIV, 32'd16);
    end
  endtask

  // Register port around short core resets
  // When rst_n is first sampled low at edge E and first sampled high again at edge H, the core is in
  // reset from E + 2 up to and including H + 1, and the port's readies must be low at every lite_clk
  // edge in that span. An access whose last handshake falls from E to the end of the reset ends in
  // SLVERR with no effect. One taken earlier completes normally, and one offered across the reset is
  // taken at the second lite_clk edge after the last low sample and served normally. A TICK_DIV write
  // or read is offered at each edge from 7 cycles before the first edge in reset to 4 cycles after
  // the last, for resets of 2 to 5 cycles, so the reset falls at both phases of lite_clk. A write
  // whose address and data handshakes fall on both sides of the reset also ends in SLVERR with no
  // effect.
  localparam logic [31:0] SWEEP_WRITTEN = 32'h2c;
  localparam logic [31:0] SWEEP_BEFORE = 32'h40;
  localparam int SWEEP_SHOWN = 30;

  logic   lite_parity;
  longint sweep_aw = -1;
  longint sweep_w = -1;
  longint sweep_ar = -1;
  longint sweep_answer = -1;
  int     sweep_answers = 0;
  int     sweep_ready_edges = 0;
  int     sweep_reset_handshakes = 0;
  logic   sweep_pending = 1'b0;

  always @(posedge lite_clk) begin
    lite_parity = cycle[0];
    if (port_watch) begin
      if (core_in_reset() && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
        sweep_ready_edges++;
      end
      if (core_in_reset() &&
          ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready) || (s_axil_arvalid && s_axil_arready))) begin
        sweep_reset_handshakes++;
      end
      if (s_axil_awvalid && s_axil_awready) begin
        sweep_aw = cycle;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        sweep_w = cycle;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        sweep_ar = cycle;
      end
      if ((s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready)) begin
        sweep_answer = cycle;
        sweep_answers++;
      end
    end
  end

  // Faults of one access around a reset whose edges in reset are first_in to last_in, with TICK_DIV
  // at value_before until then. The text is empty when the port did right.
  function automatic string reset_port_verdict(input logic write, input longint offered, input longint first_in,
                                               input longint last_in, input logic [31:0] value_before,
                                               input logic [31:0] written, input logic [1:0] resp,
                                               input logic [31:0] data, input logic [31:0] value);
    string found;
    longint taken;
    longint started;
    longint reopened;
    found = "";
    if (sweep_ready_edges != 0) begin
      found = {found, $sformatf(", ready high at %0d edges in reset", sweep_ready_edges)};
    end
    if (sweep_reset_handshakes != 0) begin
      found = {found, $sformatf(", %0d handshakes in reset", sweep_reset_handshakes)};
    end
    if (sweep_answers != 1 || sweep_pending) begin
      found = {found, $sformatf(", %0d responses", sweep_answers + int'(sweep_pending))};
    end
    if (write) begin
      taken = sweep_aw > sweep_w ? sweep_aw : sweep_w;
      started = sweep_aw < sweep_w ? sweep_aw : sweep_w;
    end else begin
      taken = sweep_ar;
      started = sweep_ar;
    end

    // The last low sample is last_in - 2, and lite_clk edges fall at the parity of offered
    reopened = last_in + 2 - ((last_in - offered) & 1);
    if (started > last_in) begin
      if (started < reopened) begin
        found = {found, $sformatf(", taken %0d cycles before the port takes accesses again", reopened - started)};
      end
      if (offered <= last_in && taken != reopened) begin
        found = {found, $sformatf(", taken %0d cycles after the port takes accesses again", taken - reopened)};
      end
      if (resp != OKAY || (write && value != written) || (!write && data != 32'd900)) begin
        found = {found, $sformatf(", taken after the reset and answered %0d", resp)};
      end
    end else if (taken < first_in - 2) begin
      if (resp != OKAY) begin
        found = {found, $sformatf(", taken before the reset and answered %0d", resp)};
      end
      if (write && value != 32'd900) begin
        found = {found, ", a write taken before the reset took effect after it"};
      end
      if (!write && data != value_before) begin
        found = {found, ", taken before the reset and answered with a wrong value"};
      end
    end else if (taken <= last_in) begin
      if (resp != SLVERR || (write && value != 32'd900) || (!write && data != 32'h0)) begin
        found = {found, $sformatf(", taken from the first low sample to the end of the reset and answered %0d with an effect or a value", resp)};
      end
    end else if (resp != SLVERR || value != 32'd900) begin
      found = {found, $sformatf(", address and data handshakes on both sides of the reset and answered %0d with an effect or a value", resp)};
    end
    return found;
  endfunction

  // One access whose valid is first seen at the edge offered, around a reset of length edges in
  // reset from first_in. With shown set, the outcome is printed even when it is right.
  task automatic reset_port_step(input logic write, input int length, input longint offered, input longint first_in,
                                 inout int wrong, input longint second_offered = 0, input logic data_first = 1'b0,
                                 input logic [31:0] value_before = SWEEP_BEFORE, input logic [31:0] written = SWEEP_WRITTEN,
                                 input logic shown = 1'b0);
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] resp;
    logic answered;
    longint last_in;
    string kind;
    string found;
    string outcome;
    kind = "read";
    if (write) begin
      kind = "write";
    end
    last_in = first_in + length - 1;
    if (second_offered > 0) begin
      kind = $sformatf("write with %s from edge %0d", data_first ? "address" : "data", second_offered - first_in);
    end
    sweep_aw = -1;
    sweep_w = -1;
    sweep_ar = -1;
    sweep_answer = -1;
    sweep_answers = 0;
    sweep_ready_edges = 0;
    sweep_reset_handshakes = 0;
    core_pulse_length = length;
    core_pulse_at = first_in - 3;
    lite_access(write, TICK_DIV, written, 4'hf, 0, data, resp, answered, offered - 2,
                second_offered > 0 ? second_offered - 2 : 0, data_first);
    wait_until_cycle(second_offered > last_in ? second_offered + 2 : last_in + 2);
    core_pulse_at = -1;
    wait_cycles(16);
    sweep_pending = s_axil_bvalid || s_axil_rvalid;
    value = '0;
    outcome = "no response";
    found = "";
    if (answered) begin
      port_watch = 1'b0;
      reg_read(TICK_DIV, value);
      port_watch = 1'b1;
      found = reset_port_verdict(write, offered, first_in, last_in, value_before, written, resp, data, value);
      outcome = $sformatf("taken at %0d, answered %0d at %0d with %h, TICK_DIV then %h",
                          (write ? (sweep_aw > sweep_w ? sweep_aw : sweep_w) : sweep_ar) - first_in, resp,
                          sweep_answer - first_in, data, value);
    end
    if (!answered || found != "") begin
      wrong++;
      if (wrong <= SWEEP_SHOWN) begin
        fault($sformatf("TICK_DIV %s offered at edge %0d of a %0d-cycle core reset (edges 0 to %0d in reset): %s%s", kind,
                        offered - first_in, length, length - 1, outcome, found));
      end
    end else if (shown) begin
      $display("NOTE register port: TICK_DIV %s offered at edge %0d of a %0d-cycle core reset (edges 0 to %0d in reset): %s",
               kind, offered - first_in, length, length - 1, outcome);
    end
  endtask

  task automatic reset_port_sweep();
    int steps;
    int wrong;
    board_on = 1'b0;
    pad_on = 1'b0;
    generator_on = 1'b0;
    commands.delete();
    cycle_limit = cycle + 80000;
    port_watch = 1'b1;
    steps = 0;
    wrong = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int length = 2; length <= 5; length++) begin
        for (int lead = -7; lead <= length + 3; lead++) begin
          longint offered;
          if (pass == 1) begin
            reg_write(TICK_DIV, SWEEP_BEFORE);
          end
          wait_cycles(4);
          offered = cycle + 12;
          if (offered[0] != lite_parity) begin
            offered++;
          end
          reset_port_step(pass == 0, length, offered, offered - lead, wrong);
          steps++;
        end
      end
    end

    // Writes with the address or the data offered before the reset and the other after it
    for (int order = 0; order < 2; order++) begin
      for (int length = 2; length <= 5; length++) begin
        for (int lead = -7; lead <= -3; lead++) begin
          longint offered;
          longint second_offered;
          wait_cycles(4);
          offered = cycle + 12;
          if (offered[0] != lite_parity) begin
            offered++;
          end
          second_offered = offered - lead + length + 4;
          second_offered += (second_offered - offered) & 1;
          reset_port_step(1'b1, length, offered, offered - lead, wrong, second_offered, order == 1);
          steps++;
        end
      end
    end

    // An access seen at a lite_clk edge with rst_n first sampled low at the clk edge after it: a
    // write of 0x3a, AW and W together, before a reset 4 edges long, and a read before one 2 edges
    // long, with TICK_DIV 16 and enable set. The port takes it at the next lite_clk edge, where the
    // core is not yet in reset, and answers SLVERR. The same access seen one lite_clk edge later
    // waits and is taken exactly at the edge where the port takes accesses again.
    for (int write = 1; write >= 0; write--) begin
      for (int later = 0; later < 2; later++) begin
        longint offered;
        reg_write(TICK_DIV, 32'd16);
        reg_write(CTRL, 32'h1);
        wait_cycles(4);
        offered = cycle + 12;
        if (offered[0] != lite_parity) begin
          offered++;
        end
        reset_port_step(write == 1, write == 1 ? 4 : 2, offered + 2 * later, offered + 3, wrong, 0, 1'b0,
                        32'd16, 32'h3a, 1'b1);
        steps++;
      end
    end
    port_watch = 1'b0;
    $display("NOTE register port: %0d accesses offered around core resets, %0d served wrongly", steps, wrong);
    if (wrong > SWEEP_SHOWN) begin
      fault($sformatf("%0d more accesses around core resets served wrongly", wrong - SWEEP_SHOWN));
    end
  endtask

  // Arm port around short core resets
  // The engine offers an arm in every cycle, with random handles below 0xc00 and timeouts of 100
  // to 400 us, at TICK_DIV 16. When rst_n is first sampled low at edge E and first sampled high
  // again at edge H, the core is in reset from E + 2 up to and including H + 1, and arm_ready must
  // be low at each of those edges, so that no arm is taken there. Resets of 2 to 5 edges are
  // applied with E on both phases of lite_clk. The arm at the port then stays there until
  // arm_ready returns after the table clear and the enable write, and its timer must expire on time.
  logic   arm_stream_on = 1'b0;
  logic   arm_sweep_on = 1'b0;
  int     arm_sweep_ready_edges = 0;
  int     arm_sweep_taken = 0;
  logic   held_arm_on = 1'b0;
  logic [63:0] held_arm = '0;
  longint held_arm_accepted = -1;
  longint held_arm_left = -1;
  logic [63:0] held_arm_record = '0;

  function automatic logic [63:0] stream_arm();
    int handle;
    handle = random_range(0, 32'hbff);
    while (held_arm_on && handle == int'(cmd_handle(held_arm))) begin
      handle = random_range(0, 32'hbff);
    end
    return make_arm(handle, random_range(0, 1) == 1 ? TYPE_KEEPALIVE : TYPE_RETRANSMIT, random_range(100, 400));
  endfunction

  always @(posedge clk) begin
    if (arm_sweep_on && core_in_reset()) begin
      if (arm_ready) begin
        arm_sweep_ready_edges++;
      end
      if (arm_ready && arm_valid) begin
        arm_sweep_taken++;
      end
    end
  end

  task automatic reset_arm_step(input int length, input int parity, inout int wrong);
    longint first_low;
    longint offered;
    longint answered;
    longint waited;
    string found;
    arm_sweep_ready_edges = 0;
    arm_sweep_taken = 0;
    first_low = cycle + 8;
    if (first_low % 2 != parity) begin
      first_low++;
    end
    core_pulse_length = length;
    core_pulse_at = first_low - 1;
    wait_until_cycle(first_low + 1);
    held_arm = commands[0];
    held_arm_on = 1'b1;
    held_arm_accepted = -1;
    held_arm_left = -1;
    arm_stream_on = 1'b0;
    board_on = 1'b0;
    wait_until_cycle(first_low + length + 2);
    core_pulse_at = -1;

    // Table clear and enable, with the arm still offered
    wait_table_clear();
    configure_slice(16, 12, HOST_BASE);
    offered = cycle;
    reg_write(CTRL, 32'h1);
    answered = lite_answered;
    waited = 0;
    while (held_arm_accepted < 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end

    // The scoreboard takes the arm once the tick phase is known again
    sync_time();
    calibrate();
    if (held_arm_accepted >= 0) begin
      board.enter(held_arm_accepted, held_arm, held_arm_accepted + 8);
      board_on = 1'b1;
      while (held_arm_left < 0 && cycle < tick_at(now_at(held_arm_accepted) + longint'(cmd_timeout(held_arm)) + 2) + 200) begin
        @(posedge clk);
      end
    end
    board_on = 1'b1;

    found = "";
    if (arm_sweep_ready_edges != 0) begin
      found = {found, $sformatf(", arm_ready high at %0d edges in reset", arm_sweep_ready_edges)};
    end
    if (arm_sweep_taken != 0) begin
      found = {found, $sformatf(", %0d arms taken in reset", arm_sweep_taken)};
    end
    if (held_arm_accepted < 0) begin
      found = {found, ", the waiting arm was not taken after the enable write"};
    end else if (held_arm_accepted <= offered) begin
      found = {found, $sformatf(", the waiting arm was taken %0d cycles before the enable write", offered - held_arm_accepted)};
    end else if (held_arm_accepted > answered + 64) begin
      found = {found, $sformatf(", the waiting arm was taken %0d cycles after the enable write's response", held_arm_accepted - answered)};
    end else if (held_arm_left < 0 || rec_status(held_arm_record) != ST_ON_TIME) begin
      found = {found, ", its timer did not expire on time"};
    end
    held_arm_on = 1'b0;
    if (found != "") begin
      wrong++;
      fault($sformatf("arm %h offered across a %0d-edge core reset, rst_n first low at edge %0d%s", held_arm, length,
                      first_low, found));
    end else begin
      $display("NOTE arm port: %0d-edge core reset, rst_n first low at edge %0d: arm %h taken at cycle %0d (enable write offered at %0d, answered at %0d), expired at cycle %0d",
               length, first_low, held_arm, held_arm_accepted, offered, answered, held_arm_left);
    end
  endtask

  task automatic reset_arm_sweep();
    int wrong;
    board_on = 1'b0;
    pad_on = 1'b0;
    generator_on = 1'b0;
    commands.delete();
    apply_reset(1'b1, 1'b0, 4);
    set_host(40, 20, 1'b0, 1'b0, 0);
    start_slice(16, 12, HOST_BASE);
    calibrate();
    board.configure(1'b0, 1'b0, 1'b1, 0);
    board_on = 1'b1;
    cycle_limit = cycle + 120000;
    arm_sweep_on = 1'b1;
    wrong = 0;
    for (int length = 2; length <= 5; length++) begin
      for (int parity = 0; parity < 2; parity++) begin
        arm_stream_on = 1'b1;
        wait_cycles(300);
        reset_arm_step(length, parity, wrong);
      end
    end
    arm_stream_on = 1'b0;
    arm_sweep_on = 1'b0;
    $display("NOTE arm port: 8 core resets in a stream of arms, %0d served wrongly", wrong);
    finish_checks();
  endtask

  // End of every scoreboard run
  logic [31:0] latest_value;

  task automatic finish_checks();
    generator_on = 1'b0;
    wait_commands_sent(2000);
    wait_cycles(200);
    board.final_check(cycle);
    axi.check_settled();
    reg_check(ARMS, 32'(arms_sent));
    reg_check(CANCELS, 32'(cancels_sent));
    reg_check(BAD_CMDS, 32'(bad_sent));
    counter_check(EXPIRED, "EXPIRED", on_time_seen, 8);
    reg_read(LATE, latest_value);
    if (int'(latest_value) < late_seen) begin
      fault($sformatf("LATE reads %0d below the %0d late records seen", latest_value, late_seen));
    end
    reg_read(SLOT_FULL, latest_value);
    if (int'(latest_value) < slot_full_seen) begin
      fault($sformatf("SLOT_FULL reads %0d below the %0d slot-full records seen", latest_value, slot_full_seen));
    end
    reg_read(BIN_FULL, latest_value);
    if (int'(latest_value) < bin_full_seen) begin
      fault($sformatf("BIN_FULL reads %0d below the %0d bin-full records seen", latest_value, bin_full_seen));
    end
    $display("NOTE scoreboard: %0d arms, %0d cancels, %0d on time, %0d late, %0d slot full, %0d bin full, %0d still armed",
             board.arms, board.cancels, board.on_time, board.late, board.slot_full, board.bin_full, board.open_timers);
  endtask

  task automatic end_run();
    int total;
    total = faults + board.faults + axi_faults + host_faults;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d faults (bench %0d, scoreboard %0d, AXI4 %0d, host memory %0d)", total, faults,
               board.faults, axi_faults, host_faults);
    end
    $finish;
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (give_up || board.faults >= MOST_FAULTS) begin
      $display("NOTE cycle %0d: stopped after too many faults", cycle);
      end_run();
    end
    if (cycle > cycle_limit) begin
      fault($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
      end_run();
    end
  end

  initial begin
    int seed;
    for (int index = 0; index < CALIBRATION_ARMS; index++) begin
      calibration_handles[index] = 32'hc00 | (index << 4) | (index & 3);
    end
    for (int handle = 0; handle < HANDLES; handle++) begin
      last_accept[handle] = -1;
      last_leave[handle] = -1;
      last_record[handle] = '0;
      leaves[handle] = 0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      far_count[bank] = 0;
      recent_far_count[bank] = 0;
      recent_word[bank][0] = -1;
      recent_word[bank][1] = -1;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'h9e37_79b9 + 32'h1;
      host_seed = 32'(seed) * 32'h85eb_ca6b + 32'h3;
    end
    for (int handle = 0; handle < HANDLES; handle++) begin
      retransmit_timeout[handle] = random_range(100, 250);
    end
    // Traffic mix of the generator, for reproducing a failure with other shares
    void'($value$plusargs("share_far=%d", share_far));
    void'($value$plusargs("share_far_rearm=%d", share_far_rearm));
    void'($value$plusargs("share_short=%d", share_short));
    void'($value$plusargs("share_rearm=%d", share_rearm));
    void'($value$plusargs("fast_words=%d", fast_words));
    if ($test$plusargs("mixed")) begin
      mixed_timeouts = 1'b1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    // Both resets low at start, outputs checked at their reset values
    repeat (20) @(posedge clk);
    core_release_asked++;
    lite_release_asked++;
    while (!rst_n || !lite_rst_n) begin
      @(posedge clk);
    end

    run_started = 1'b1;
  end

  // One process for each run keeps each coroutine of a size that compiles quickly
  logic run_started = 1'b0;

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "full_slot") begin
      test_full_slot();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      test_resets();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "far_slow_host") begin
      test_far_slow_host();
      end_run();
    end
  end

  initial begin
    string case_names;
    wait (run_started);
    if (test_name == "order_rule") begin
      test_order_rule();
      if ($value$plusargs("case=%s", case_names)) begin
        run_case_list(case_names, 1'b1);
      end
      end_run();
    end
  end

  // Several cases, separated by commas, run one after another with both resets between.
  // The names held_patch, queue_crowd, far_spread and queued_batches stand for the directed tests
  // of those names, not for files.
  task automatic run_case_list(input string names, input logic after_run);
    int first;
    first = 0;
    for (int position = 0; position <= names.len() && names.len() > 0; position++) begin
      if (position == names.len() || names.getc(position) == ",") begin
        if (first > 0 || after_run) begin
          case_mode = 1'b0;
          board_on = 1'b0;
          pad_on = 1'b0;
          apply_reset(1'b1, 1'b1, 8);
        end
        if (names.substr(first, position - 1) == "held_patch") begin
          test_held_patch();
        end else if (names.substr(first, position - 1) == "queue_crowd") begin
          test_queue_crowd();
        end else if (names.substr(first, position - 1) == "far_spread") begin
          test_far_spread();
        end else if (names.substr(first, position - 1) == "queued_batches") begin
          test_queued_batches();
        end else begin
          run_case(names.substr(first, position - 1));
        end
        first = position + 1;
      end
    end
  endtask

  // A case run is named +test=case +case=NAME, or +test=NAME for a file tests/cases/NAME.hex.
  // The order_rule run takes +case=NAME for cases after its own checks.
  initial begin
    string case_name;
    wait (run_started);
    if (!(test_name inside {"workload", "full_slot", "resets", "far_slow_host", "order_rule"})) begin
      case_name = test_name;
      if (test_name == "case" && !$value$plusargs("case=%s", case_name)) begin
        fault("+test=case needs +case=NAME");
        case_name = "";
      end
      run_case_list(case_name, 1'b0);
      end_run();
    end
  end

endmodule
