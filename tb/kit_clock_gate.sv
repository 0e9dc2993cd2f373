// Stand-in for the kit's clock gate in unit benches; signoff's bench takes the cell from Liberty
module ICGx1_ASAP7_75t_L (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);

  // Latch open while CLK is low, as the cell's statetable gives
  reg enable_latch;
  /* verilator lint_off LATCH */
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
