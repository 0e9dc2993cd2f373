// Wheel crossbar: one write and one read a cycle go from the request register to
// the bank that the slot selects, and read data comes back through an OR tree
// into the scanner register. Every bank path has the same registers, so a read
// sees every write that entered the request register in an earlier cycle, and
// a read takes 4 + EXTRA_STAGE edges from the request register to the scanner
// register whichever bank it goes to. EXTRA_STAGE is 0, 1 or 2: 1 adds a register
// per group of four banks on the request side, and 2 adds one on the return side too.
module wheel_crossbar
  import timer_pkg::*;
#(
  parameter int WHEEL_BANKS = 16,
  parameter int EXTRA_STAGE = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              xb_wr_valid,
  input  logic [SLOT_W-1:0] xb_wr_slot,
  input  logic [1:0]        xb_wr_way,
  input  logic [REC_W-1:0]  xb_wr_record,
  input  logic              sc_rd_valid,
  input  logic [SLOT_W-1:0] sc_rd_slot,
  input  logic [1:0]        sc_rd_way,
  output logic              xb_rd_valid,
  output logic [REC_W-1:0]  xb_rd_data
);

  localparam int BANK_W = (WHEEL_BANKS == 16) ? 4 : 3;
  localparam int GROUPS = WHEEL_BANKS / 4;
  localparam int ADDRESS_W = 7;

  logic [ADDRESS_W-1:0]                  slot_write_address;
  logic [ADDRESS_W-1:0]                  slot_read_address;
  logic [WHEEL_BANKS-1:0]                request_write_select;
  logic [ADDRESS_W-1:0]                  request_write_address;
  logic [REC_W-1:0]                      request_write_data;
  logic [WHEEL_BANKS-1:0]                request_read_select;
  logic [ADDRESS_W-1:0]                  request_read_address;
  logic                                  request_write_clk;
  logic [WHEEL_BANKS-1:0]                bank_write_enable;
  logic [WHEEL_BANKS-1:0][ADDRESS_W-1:0] bank_write_address;
  logic [WHEEL_BANKS-1:0][REC_W-1:0]     bank_write_data;
  logic [WHEEL_BANKS-1:0]                bank_read_enable;
  logic [WHEEL_BANKS-1:0][ADDRESS_W-1:0] bank_read_address;
  logic [WHEEL_BANKS-1:0]                bank_read_valid;
  logic [WHEEL_BANKS-1:0][REC_W-1:0]     bank_read_data;
  logic [GROUPS-1:0]                     group_return_valid;
  logic [GROUPS-1:0][REC_W-1:0]          group_return_data;
  logic                                  return_valid;
  logic [REC_W-1:0]                      return_data;
  logic                                  scanner_clk;

  function automatic logic [WHEEL_BANKS-1:0] bank_select(input logic valid,
                                                         input logic [BANK_W-1:0] bank);
    logic [WHEEL_BANKS-1:0] select;
    select = '0;
    select[bank] = valid;
    return select;
  endfunction

  // Bank address, slot bits above the bank number and the way
  if (WHEEL_BANKS == 16) begin : address_16
    assign slot_write_address = {xb_wr_slot[SLOT_W-1:4], xb_wr_way};
    assign slot_read_address = {sc_rd_slot[SLOT_W-1:4], sc_rd_way};
  end else begin : address_8
    assign slot_write_address = {xb_wr_slot[SLOT_W-1:3], xb_wr_way[0]};
    assign slot_read_address = {sc_rd_slot[SLOT_W-1:3], sc_rd_way[0]};

    // Way bit 1 is 0 with two ways
    always_ff @(posedge clk) begin
      if (rst_n && xb_wr_valid) begin
        assert (!xb_wr_way[1]);
      end
      if (rst_n && sc_rd_valid) begin
        assert (!sc_rd_way[1]);
      end
    end
  end

  // Request register, bank decoded to one-hot. A write and a read of one address
  // captured at the same edge reach the macro together, and the read returns the
  // old word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_write_select <= '0;
      request_read_select <= '0;
    end else begin
      request_write_select <= bank_select(xb_wr_valid, xb_wr_slot[BANK_W-1:0]);
      request_read_select <= bank_select(sc_rd_valid, sc_rd_slot[BANK_W-1:0]);
    end
  end

  clock_gate u_request_write_gate (
    .clk       (clk),
    .enable    (xb_wr_valid),
    .scan_en   (scan_en),
    .gated_clk (request_write_clk)
  );

  always_ff @(posedge request_write_clk) begin
    request_write_address <= slot_write_address;
    request_write_data <= xb_wr_record;
  end

  always_ff @(posedge clk) begin
    if (sc_rd_valid) begin
      request_read_address <= slot_read_address;
    end
  end

  // Groups of four banks
  for (genvar group = 0; group < GROUPS; group++) begin : group_stage
    logic [3:0]           write_select;
    logic [ADDRESS_W-1:0] write_address;
    logic [REC_W-1:0]     write_data;
    logic [3:0]           read_select;
    logic [ADDRESS_W-1:0] read_address;
    logic                 member_valid;
    logic [REC_W-1:0]     member_data;

    // Request side
    if (EXTRA_STAGE >= 1) begin : request_stage
      logic [3:0]           group_write_select;
      logic [ADDRESS_W-1:0] group_write_address;
      logic [REC_W-1:0]     group_write_data;
      logic [3:0]           group_read_select;
      logic [ADDRESS_W-1:0] group_read_address;
      logic                 group_write_clk;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          group_write_select <= '0;
          group_read_select <= '0;
        end else begin
          group_write_select <= request_write_select[group * 4 +: 4];
          group_read_select <= request_read_select[group * 4 +: 4];
        end
      end

      clock_gate u_write_gate (
        .clk       (clk),
        .enable    (|request_write_select[group * 4 +: 4]),
        .scan_en   (scan_en),
        .gated_clk (group_write_clk)
      );

      always_ff @(posedge group_write_clk) begin
        group_write_address <= request_write_address;
        group_write_data <= request_write_data;
      end

      always_ff @(posedge clk) begin
        if (|request_read_select[group * 4 +: 4]) begin
          group_read_address <= request_read_address;
        end
      end

      assign write_select = group_write_select;
      assign write_address = group_write_address;
      assign write_data = group_write_data;
      assign read_select = group_read_select;
      assign read_address = group_read_address;
    end else begin : request_wires
      assign write_select = request_write_select[group * 4 +: 4];
      assign write_address = request_write_address;
      assign write_data = request_write_data;
      assign read_select = request_read_select[group * 4 +: 4];
      assign read_address = request_read_address;
    end

    for (genvar member = 0; member < 4; member++) begin : member_ports
      assign bank_write_enable[group * 4 + member] = write_select[member];
      assign bank_write_address[group * 4 + member] = write_address;
      assign bank_write_data[group * 4 + member] = write_data;
      assign bank_read_enable[group * 4 + member] = read_select[member];
      assign bank_read_address[group * 4 + member] = read_address;
    end

    // Return side
    always_comb begin
      member_valid = 1'b0;
      member_data = '0;
      for (int member = 0; member < 4; member++) begin
        member_valid = member_valid | bank_read_valid[group * 4 + member];
        member_data = member_data | bank_read_data[group * 4 + member];
      end
    end

    if (EXTRA_STAGE >= 2) begin : return_stage
      logic             group_return_valid_q;
      logic [REC_W-1:0] group_return_data_q;
      logic             group_return_clk;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          group_return_valid_q <= 1'b0;
        end else begin
          group_return_valid_q <= member_valid;
        end
      end

      clock_gate u_return_gate (
        .clk       (clk),
        .enable    (member_valid),
        .scan_en   (scan_en),
        .gated_clk (group_return_clk)
      );

      always_ff @(posedge group_return_clk) begin
        group_return_data_q <= member_data;
      end

      assign group_return_valid[group] = group_return_valid_q;
      assign group_return_data[group] = group_return_data_q & {REC_W{group_return_valid_q}};
    end else begin : return_wires
      assign group_return_valid[group] = member_valid;
      assign group_return_data[group] = member_data;
    end
  end

  // Banks
  wheel_bank u_bank [WHEEL_BANKS-1:0] (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_valid    (bank_read_valid),
    .read_data     (bank_read_data)
  );

  // Scanner register
  always_comb begin
    return_valid = 1'b0;
    return_data = '0;
    for (int group = 0; group < GROUPS; group++) begin
      return_valid = return_valid | group_return_valid[group];
      return_data = return_data | group_return_data[group];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_rd_valid <= 1'b0;
    end else begin
      xb_rd_valid <= return_valid;
    end
  end

  clock_gate u_scanner_gate (
    .clk       (clk),
    .enable    (return_valid),
    .scan_en   (scan_en),
    .gated_clk (scanner_clk)
  );

  always_ff @(posedge scanner_clk) begin
    xb_rd_data <= return_data;
  end

endmodule
