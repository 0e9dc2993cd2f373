// Eight two-flop scan chains; the second flop of chain 3 takes scan_in[3] and skips the first
module timer_slice (clk, lite_clk, scan_en, scan_in, scan_out);
  input clk;
  input lite_clk;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire [7:0] link;

  SDFHx1_ASAP7_75t_L first0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(link[0]));
  SDFHx1_ASAP7_75t_L second0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L first1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(link[1]));
  SDFHx1_ASAP7_75t_L second1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_L first2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(link[2]));
  SDFHx1_ASAP7_75t_L second2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_L first3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(link[3]));
  SDFHx1_ASAP7_75t_L second3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_L first4 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(link[4]));
  SDFHx1_ASAP7_75t_L second4 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L first5 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(link[5]));
  SDFHx1_ASAP7_75t_L second5 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_L first6 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(link[6]));
  SDFHx1_ASAP7_75t_L second6 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_L first7 (.CLK(lite_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(link[7]));
  SDFHx1_ASAP7_75t_L second7 (.CLK(lite_clk), .D(1'b0), .SE(scan_en), .SI(link[7]), .QN(scan_out[7]));
endmodule
