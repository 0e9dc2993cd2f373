// Control, status and counter registers on clk. A request from csr_lite is seen when lreq_toggle
// differs from lack_toggle, and is done in that cycle: the write lands, the read data and the error
// flag are registered and lack_toggle follows. Requests are ignored while either side is in reset,
// and the counters and configuration registers sit behind their own clock gates.
module csr_regs
  import timer_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                lreq_toggle,
  input  logic                lreq_write,
  input  logic [11:2]         lreq_addr,
  input  logic [31:0]         lreq_wdata,
  input  logic [3:0]          lreq_wstrb,
  input  logic                lite_in_reset,
  output logic                lack_toggle,
  output logic [31:0]         lack_rdata,
  output logic                lack_slverr,

  output logic                cfg_enable,
  output logic [15:0]         cfg_tick_div,
  output logic [4:0]          cfg_bin_shift,
  output logic [63:6]         cfg_host_base,

  input  logic                table_clear_done,
  input  logic [TIME_W-1:0]   now,
  input  logic                pf_behind,

  input  logic                cnt_arm,
  input  logic                cnt_cancel,
  input  logic                cnt_bad_cmd,
  input  logic [1:0]          cnt_expired,
  input  logic [1:0]          cnt_dropped,
  input  logic                cnt_late,
  input  logic                cnt_slot_full,
  input  logic                cnt_bin_full,
  input  logic                cnt_refill,
  input  logic                dma_error_pulse,
  input  logic                cnt_dma_error
);

  // Word addresses
  localparam logic [11:2] ADDR_CTRL = 10'h000;
  localparam logic [11:2] ADDR_STATUS = 10'h001;
  localparam logic [11:2] ADDR_TICK_DIV = 10'h002;
  localparam logic [11:2] ADDR_BIN_SHIFT = 10'h003;
  localparam logic [11:2] ADDR_HOST_BASE_LO = 10'h004;
  localparam logic [11:2] ADDR_HOST_BASE_HI = 10'h005;
  localparam logic [11:2] ADDR_NOW_LO = 10'h006;
  localparam logic [11:2] ADDR_NOW_HI = 10'h007;
  localparam logic [11:2] ADDR_FIRST_COUNTER = 10'h008;

  // Counter order follows the register map from ARMS to BAD_CMDS
  localparam int COUNTERS = 10;
  localparam int ARMS = 0;
  localparam int CANCELS = 1;
  localparam int EXPIRED = 2;
  localparam int LATE = 3;
  localparam int SLOT_FULL = 4;
  localparam int BIN_FULL = 5;
  localparam int REFILLS = 6;
  localparam int DMA_ERRORS = 7;
  localparam int DROPPED = 8;
  localparam int BAD_CMDS = 9;

  localparam logic [15:0] TICK_DIV_RESET = 16'd900;
  localparam logic [15:0] TICK_DIV_MIN = 16'd16;
  localparam logic [4:0] BIN_SHIFT_RESET = 5'd14;
  localparam logic [4:0] BIN_SHIFT_MIN = 5'd6;
  localparam logic [4:0] BIN_SHIFT_MAX = 5'd16;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value,
                                              input logic [31:0] data,
                                              input logic [3:0] strobe);
    logic [31:0] merged;
    for (int i = 0; i < 4; i++) begin
      merged[8*i +: 8] = strobe[i] ? data[8*i +: 8] : old_value[8*i +: 8];
    end
    return merged;
  endfunction

  logic dma_error;
  logic [7:0] now_high;
  logic [25:0] host_base_low;
  logic [31:0] host_base_high;
  logic [1:0] increment [COUNTERS];
  logic [COUNTERS-1:0][31:0] counter;

  logic request;
  logic write_request;
  logic read_request;
  logic counter_selected;
  logic [3:0] counter_index;
  logic [15:0] tick_div_value;
  logic [4:0] bin_shift_value;
  logic [25:0] host_low_value;
  logic [31:0] host_high_value;
  logic tick_div_valid;
  logic bin_shift_valid;
  logic write_ctrl;
  logic write_status;
  logic write_tick_div;
  logic write_bin_shift;
  logic write_host_low;
  logic write_host_high;
  logic write_error;
  logic read_error;
  logic [31:0] read_data;
  logic tick_div_clk;
  logic bin_shift_clk;
  logic host_low_clk;
  logic host_high_clk;
  logic [COUNTERS-1:0] counter_enable;
  logic [COUNTERS-1:0] counter_clk;

  assign cfg_host_base = {host_base_high, host_base_low};

  // Request decode
  assign request = (lreq_toggle != lack_toggle) && !lite_in_reset;
  assign write_request = request && lreq_write;
  assign read_request = request && !lreq_write;
  assign counter_selected = lreq_addr >= ADDR_FIRST_COUNTER && lreq_addr < ADDR_FIRST_COUNTER + 10'(COUNTERS);
  assign counter_index = 4'(lreq_addr - ADDR_FIRST_COUNTER);

  // Write values and checks
  // Bits above a register's field are dropped, and the checks apply to the field after the byte merge.
  assign tick_div_value = 16'(merge_bytes({16'h0000, cfg_tick_div}, lreq_wdata, lreq_wstrb));
  assign bin_shift_value = 5'(merge_bytes({27'h0, cfg_bin_shift}, lreq_wdata, lreq_wstrb));
  assign host_low_value = 26'(merge_bytes({host_base_low, 6'h00}, lreq_wdata, lreq_wstrb) >> 6);
  assign host_high_value = merge_bytes(host_base_high, lreq_wdata, lreq_wstrb);
  assign tick_div_valid = tick_div_value >= TICK_DIV_MIN;
  assign bin_shift_valid = bin_shift_value >= BIN_SHIFT_MIN && bin_shift_value <= BIN_SHIFT_MAX;

  always_comb begin
    write_ctrl = 1'b0;
    write_status = 1'b0;
    write_tick_div = 1'b0;
    write_bin_shift = 1'b0;
    write_host_low = 1'b0;
    write_host_high = 1'b0;
    write_error = 1'b0;
    case (lreq_addr)
      ADDR_CTRL: begin
        write_ctrl = write_request;
      end
      ADDR_STATUS: begin
        write_status = write_request;
      end
      ADDR_TICK_DIV: begin
        write_tick_div = write_request && tick_div_valid;
        write_error = !tick_div_valid;
      end
      ADDR_BIN_SHIFT: begin
        write_bin_shift = write_request && bin_shift_valid && !cfg_enable;
        write_error = !bin_shift_valid || cfg_enable;
      end
      ADDR_HOST_BASE_LO: begin
        write_host_low = write_request && !cfg_enable;
        write_error = cfg_enable;
      end
      ADDR_HOST_BASE_HI: begin
        write_host_high = write_request && !cfg_enable;
        write_error = cfg_enable;
      end
      default: begin
        write_error = !counter_selected && lreq_addr != ADDR_NOW_LO && lreq_addr != ADDR_NOW_HI;
      end
    endcase
  end

  // Read mux
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (lreq_addr)
      ADDR_CTRL: begin
        read_data = {31'h0, cfg_enable};
      end
      ADDR_STATUS: begin
        read_data = {29'h0, pf_behind, dma_error, table_clear_done};
      end
      ADDR_TICK_DIV: begin
        read_data = {16'h0000, cfg_tick_div};
      end
      ADDR_BIN_SHIFT: begin
        read_data = {27'h0, cfg_bin_shift};
      end
      ADDR_HOST_BASE_LO: begin
        read_data = {host_base_low, 6'h00};
      end
      ADDR_HOST_BASE_HI: begin
        read_data = host_base_high;
      end
      ADDR_NOW_LO: begin
        read_data = now[31:0];
      end
      ADDR_NOW_HI: begin
        read_data = {24'h000000, now_high};
      end
      default: begin
        if (counter_selected) begin
          read_data = counter[counter_index];
        end else begin
          read_error = 1'b1;
        end
      end
    endcase
  end

  // Handshake, control and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lack_toggle <= 1'b0;
      lack_rdata <= '0;
      lack_slverr <= 1'b0;
      cfg_enable <= 1'b0;
      dma_error <= 1'b0;
      now_high <= '0;
    end else begin
      if (lite_in_reset) begin
        lack_toggle <= 1'b0;
      end else if (request) begin
        lack_toggle <= lreq_toggle;
        lack_rdata <= read_request ? read_data : 32'h0;
        lack_slverr <= lreq_write ? write_error : read_error;
      end

      if (write_ctrl && lreq_wstrb[0]) begin
        cfg_enable <= lreq_wdata[0];
      end

      // A new error wins over a clear in the same cycle
      if (dma_error_pulse) begin
        dma_error <= 1'b1;
      end else if (write_status && lreq_wstrb[0] && lreq_wdata[1]) begin
        dma_error <= 1'b0;
      end

      if (read_request && lreq_addr == ADDR_NOW_LO) begin
        now_high <= now[39:32];
      end
    end
  end

  // Configuration registers
  clock_gate u_tick_div_gate (
    .clk(clk),
    .enable(write_tick_div || !rst_n),
    .scan_en(scan_en),
    .gated_clk(tick_div_clk)
  );

  always_ff @(posedge tick_div_clk) begin
    if (!rst_n) begin
      cfg_tick_div <= TICK_DIV_RESET;
    end else begin
      cfg_tick_div <= tick_div_value;
    end
  end

  clock_gate u_bin_shift_gate (
    .clk(clk),
    .enable(write_bin_shift || !rst_n),
    .scan_en(scan_en),
    .gated_clk(bin_shift_clk)
  );

  always_ff @(posedge bin_shift_clk) begin
    if (!rst_n) begin
      cfg_bin_shift <= BIN_SHIFT_RESET;
    end else begin
      cfg_bin_shift <= bin_shift_value;
    end
  end

  clock_gate u_host_low_gate (
    .clk(clk),
    .enable(write_host_low || !rst_n),
    .scan_en(scan_en),
    .gated_clk(host_low_clk)
  );

  always_ff @(posedge host_low_clk) begin
    if (!rst_n) begin
      host_base_low <= '0;
    end else begin
      host_base_low <= host_low_value;
    end
  end

  clock_gate u_host_high_gate (
    .clk(clk),
    .enable(write_host_high || !rst_n),
    .scan_en(scan_en),
    .gated_clk(host_high_clk)
  );

  always_ff @(posedge host_high_clk) begin
    if (!rst_n) begin
      host_base_high <= '0;
    end else begin
      host_base_high <= host_high_value;
    end
  end

  // Count inputs
  // They are registered first, so each counter gate is enabled from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment[i] <= '0;
      end
    end else begin
      increment[ARMS] <= {1'b0, cnt_arm};
      increment[CANCELS] <= {1'b0, cnt_cancel};
      increment[EXPIRED] <= cnt_expired;
      increment[LATE] <= {1'b0, cnt_late};
      increment[SLOT_FULL] <= {1'b0, cnt_slot_full};
      increment[BIN_FULL] <= {1'b0, cnt_bin_full};
      increment[REFILLS] <= {1'b0, cnt_refill};
      increment[DMA_ERRORS] <= {1'b0, cnt_dma_error};
      increment[DROPPED] <= cnt_dropped;
      increment[BAD_CMDS] <= {1'b0, cnt_bad_cmd};
    end
  end

  // Counters
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [31:0] count;

    assign counter_enable[i] = increment[i] != 2'b00 || !rst_n;
    assign counter[i] = count;

    clock_gate u_gate (
      .clk(clk),
      .enable(counter_enable[i]),
      .scan_en(scan_en),
      .gated_clk(counter_clk[i])
    );

    always_ff @(posedge counter_clk[i]) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 32'(increment[i]);
      end
    end
  end

endmodule
