// Wheel bank: one two-port macro between its own input and output registers,
// which are placed in the bank's pin channel. A request is registered here one
// edge after the crossbar's request register, the macro takes it at the next
// edge, and read data is registered at the edge after that. The read result is
// zero outside its valid cycle, so the crossbar merges the banks with a plain OR.
module wheel_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic        read_valid,
  output logic [63:0] read_data
);

  logic        input_write_enable;
  logic [6:0]  input_write_address;
  logic [63:0] input_write_data;
  logic        input_read_enable;
  logic [6:0]  input_read_address;
  logic        read_issued;
  logic        output_valid;
  logic [63:0] output_data;
  logic [63:0] macro_read_data;
  logic        write_clk;
  logic        output_clk;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_write_enable <= 1'b0;
      input_read_enable <= 1'b0;
    end else begin
      input_write_enable <= write_enable;
      input_read_enable <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      input_read_address <= read_address;
    end
  end

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    input_write_address <= write_address;
    input_write_data <= write_data;
  end

  // Macro
  sram_2p_128x64 u_sram (
    .clk           (clk),
    .read_enable   (input_read_enable),
    .read_address  (input_read_address),
    .read_data     (macro_read_data),
    .write_enable  (input_write_enable),
    .write_address (input_write_address),
    .write_data    (input_write_data)
  );

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      read_issued <= input_read_enable;
      output_valid <= read_issued;
    end
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= macro_read_data;
  end

  assign read_valid = output_valid;
  assign read_data = output_data & {64{output_valid}};

endmodule
