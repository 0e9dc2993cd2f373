// AXI4-Lite register port on lite_clk. We take one access at a time (AW and W in either order) and
// pass it to csr_regs by flipping lreq_toggle, holding the request fields until lack_toggle matches.
// The response leaves through a skid buffer, and the next access is taken once it has gone. While the
// core is in reset nothing is accepted, and an access caught by that reset ends in SLVERR.
module csr_lite (
  input  logic        lite_clk,
  input  logic        lite_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  // Address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        lreq_toggle,
  output logic        lreq_write,
  output logic [11:2] lreq_addr,
  output logic [31:0] lreq_wdata,
  output logic [3:0]  lreq_wstrb,
  output logic        lite_in_reset,
  input  logic        lack_toggle,
  input  logic [31:0] lack_rdata,
  input  logic        lack_slverr,
  input  logic        core_reset_n,
  input  logic        core_reset_pin_n
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic aw_taken;
  logic w_taken;
  logic aborted;
  logic read_turn;
  logic awready;
  logic wready;
  logic arready;
  logic response_valid;
  logic response_error;
  logic [31:0] response_data;

  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic aw_done;
  logic w_done;
  logic b_push;
  logic b_room;
  logic r_push;
  logic r_room;
  logic response_taken;
  logic port_empty;
  logic core_in_reset;
  logic port_open;

  // Core reset
  // The core is in reset at this edge when its registered reset is low. The core enters reset two
  // clk edges after rst_n is first sampled low at the pin, so a ready set now from rst_n at the pin
  // is low at the next lite_clk edge whenever the core is in reset there.
  assign core_in_reset = !core_reset_n;
  assign port_open = core_reset_pin_n;

  assign s_axil_awready = awready;
  assign s_axil_wready = wready;
  assign s_axil_arready = arready;

  assign aw_fire = s_axil_awvalid && awready;
  assign w_fire = s_axil_wvalid && wready;
  assign ar_fire = s_axil_arvalid && arready;
  assign aw_done = aw_taken || aw_fire;
  assign w_done = w_taken || w_fire;

  // Response skids
  assign b_push = response_valid && lreq_write;
  assign r_push = response_valid && !lreq_write;
  assign response_taken = lreq_write ? b_room : r_room;
  assign port_empty = !s_axil_bvalid && !s_axil_rvalid;

  skid_buffer #(
    .WIDTH(2)
  ) u_b_skid (
    .clk(lite_clk),
    .rst_n(lite_rst_n),
    .in_valid(b_push),
    .in_ready(b_room),
    .in_data(response_error ? RESP_SLVERR : RESP_OKAY),
    .out_valid(s_axil_bvalid),
    .out_ready(s_axil_bready),
    .out_data(s_axil_bresp)
  );

  skid_buffer #(
    .WIDTH(34)
  ) u_r_skid (
    .clk(lite_clk),
    .rst_n(lite_rst_n),
    .in_valid(r_push),
    .in_ready(r_room),
    .in_data({response_error ? RESP_SLVERR : RESP_OKAY, response_data}),
    .out_valid(s_axil_rvalid),
    .out_ready(s_axil_rready),
    .out_data({s_axil_rresp, s_axil_rdata})
  );

  // Reset seen by csr_regs
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      lite_in_reset <= 1'b1;
    end else begin
      lite_in_reset <= 1'b0;
    end
  end

  // Access sequence
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      state <= IDLE;
      aw_taken <= 1'b0;
      w_taken <= 1'b0;
      aborted <= 1'b0;
      read_turn <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_data <= '0;
      lreq_toggle <= 1'b0;
      lreq_write <= 1'b0;
      lreq_addr <= '0;
      lreq_wdata <= '0;
      lreq_wstrb <= '0;
    end else begin
      case (state)
        IDLE: begin
          aw_taken <= 1'b0;
          w_taken <= 1'b0;
          aborted <= 1'b0;
          if (port_open) begin
            if ((s_axil_awvalid || s_axil_wvalid) && !(s_axil_arvalid && read_turn)) begin
              state <= WRITE;
              lreq_write <= 1'b1;
              awready <= 1'b1;
              wready <= 1'b1;
              read_turn <= 1'b1;
            end else if (s_axil_arvalid) begin
              state <= READ;
              lreq_write <= 1'b0;
              arready <= 1'b1;
              read_turn <= 1'b0;
            end
          end
        end

        WRITE: begin
          if (aw_fire) begin
            lreq_addr <= s_axil_awaddr[11:2];
            aw_taken <= 1'b1;
          end
          if (w_fire) begin
            lreq_wdata <= s_axil_wdata;
            lreq_wstrb <= s_axil_wstrb;
            w_taken <= 1'b1;
          end
          awready <= !aw_done && port_open;
          wready <= !w_done && port_open;
          if (core_in_reset && (aw_done || w_done)) begin
            aborted <= 1'b1;
          end
          if (aw_done && w_done) begin
            if (aborted || core_in_reset) begin
              state <= RESPOND;
              response_valid <= 1'b1;
              response_error <= 1'b1;
              response_data <= '0;
            end else begin
              state <= WAIT;
              lreq_toggle <= !lreq_toggle;
            end
          end else if (!port_open && !aw_done && !w_done) begin
            state <= IDLE;
          end
        end

        READ: begin
          arready <= 1'b0;
          if (ar_fire) begin
            lreq_addr <= s_axil_araddr[11:2];
            if (core_in_reset) begin
              state <= RESPOND;
              response_valid <= 1'b1;
              response_error <= 1'b1;
              response_data <= '0;
            end else begin
              state <= WAIT;
              lreq_toggle <= !lreq_toggle;
            end
          end else if (!port_open) begin
            state <= IDLE;
          end else begin
            arready <= 1'b1;
          end
        end

        WAIT: begin
          if (core_in_reset) begin
            state <= RESPOND;
            response_valid <= 1'b1;
            response_error <= 1'b1;
            response_data <= '0;
          end else if (lack_toggle == lreq_toggle) begin
            state <= RESPOND;
            response_valid <= 1'b1;
            response_error <= lack_slverr;
            response_data <= lack_rdata;
          end
        end

        RESPOND: begin
          if (response_valid && response_taken) begin
            response_valid <= 1'b0;
          end
          if (!response_valid && port_empty) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // A core reset clears lack_toggle, so we clear our side to match. rst_n is low for at least two
      // clk cycles, so the core is in reset at one lite_clk edge or more, and the toggles agree when
      // csr_regs leaves reset.
      if (core_in_reset) begin
        lreq_toggle <= 1'b0;
      end
    end
  end

endmodule
