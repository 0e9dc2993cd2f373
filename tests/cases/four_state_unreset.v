// Two port flops: arm_ready is cleared by rst_n, exp_valid has no reset and feeds itself back
module timer_slice (clk, rst_n, lite_clk, lite_rst_n, scan_en, arm_valid, arm_ready, exp_valid);
  input clk;
  input rst_n;
  input lite_clk;
  input lite_rst_n;
  input scan_en;
  input arm_valid;
  output arm_ready;
  output exp_valid;
  wire ready_next;

  NAND2x1_ASAP7_75t_L ready_gate (.A(rst_n), .B(arm_valid), .Y(ready_next));
  SDFHx1_ASAP7_75t_L ready_flop (.CLK(clk), .D(ready_next), .SE(scan_en), .SI(1'b0), .QN(arm_ready));
  SDFHx1_ASAP7_75t_L valid_flop (.CLK(clk), .D(exp_valid), .SE(scan_en), .SI(arm_ready), .QN(exp_valid));
endmodule
