// Two-entry skid buffer with registered in_ready, out_valid and out_data
module skid_buffer #(
  parameter int WIDTH = 64,
  parameter logic [WIDTH-1:0] RESET_MASK = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_accept;
  logic             out_free;
  logic             skid_valid_next;

  // in_ready is low in reset and while the skid entry is full, so an accepted
  // input never finds the entry taken.
  assign in_accept = in_valid && in_ready;
  assign out_free = !out_valid || out_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (out_free) begin
      skid_valid_next = 1'b0;
    end else if (in_accept) begin
      skid_valid_next = 1'b1;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || in_accept;
      end
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // Data. Bits in RESET_MASK are control qualified by out_valid (such as a last flag) and
  // clear in reset; the others hold, so they need no reset logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= out_data & ~RESET_MASK;
    end else if (out_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (in_accept) begin
        out_data <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && in_accept) begin
      skid_data <= in_data;
    end
  end

endmodule
