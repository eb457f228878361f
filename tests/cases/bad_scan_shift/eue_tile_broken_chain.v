// Small stitched netlist with a broken chain

module eue_tile(clk, test_clk, scan_en, scan_in, scan_out);
  input clk;
  input test_clk;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire q_0_0;
  wire q_0_1;
  wire q_0_2;
  wire q_1_0;
  wire q_1_1;
  wire q_1_2;
  wire q_2_0;
  wire q_2_1;
  wire q_2_2;
  wire q_3_0;
  wire q_3_1;
  wire q_3_2;
  SDFHx1_ASAP7_75t_R flop_0_0 (.CLK(clk), .D(1'b0), .QN(q_0_0), .SE(scan_en), .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_R flop_0_1 (.CLK(clk), .D(1'b0), .QN(q_0_1), .SE(scan_en), .SI(q_0_0));
  SDFHx1_ASAP7_75t_R flop_0_2 (.CLK(clk), .D(1'b0), .QN(q_0_2), .SE(scan_en), .SI(q_0_1));
  BUFx2_ASAP7_75t_R out_buffer_0 (.A(q_0_2), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R flop_1_0 (.CLK(clk), .D(1'b0), .QN(q_1_0), .SE(scan_en), .SI(scan_in[1]));
  SDFHx1_ASAP7_75t_R flop_1_1 (.CLK(clk), .D(1'b0), .QN(q_1_1), .SE(1'b0), .SI(q_1_0));
  SDFHx1_ASAP7_75t_R flop_1_2 (.CLK(clk), .D(1'b0), .QN(q_1_2), .SE(scan_en), .SI(q_1_1));
  BUFx2_ASAP7_75t_R out_buffer_1 (.A(q_1_2), .Y(scan_out[1]));
  SDFHx1_ASAP7_75t_R flop_2_0 (.CLK(clk), .D(1'b0), .QN(q_2_0), .SE(scan_en), .SI(scan_in[2]));
  SDFHx1_ASAP7_75t_R flop_2_1 (.CLK(clk), .D(1'b0), .QN(q_2_1), .SE(scan_en), .SI(q_2_0));
  SDFHx1_ASAP7_75t_R flop_2_2 (.CLK(test_clk), .D(1'b0), .QN(q_2_2), .SE(scan_en), .SI(q_2_1));
  BUFx2_ASAP7_75t_R out_buffer_2 (.A(q_2_2), .Y(scan_out[2]));
  SDFHx1_ASAP7_75t_R flop_3_0 (.CLK(clk), .D(1'b0), .QN(q_3_0), .SE(scan_en), .SI(scan_in[3]));
  SDFHx1_ASAP7_75t_R flop_3_1 (.CLK(clk), .D(1'b0), .QN(q_3_1), .SE(scan_en), .SI(q_3_0));
  SDFHx1_ASAP7_75t_R flop_3_2 (.CLK(clk), .D(1'b0), .QN(q_3_2), .SE(scan_en), .SI(q_3_1));
  BUFx2_ASAP7_75t_R out_buffer_3 (.A(q_3_2), .Y(scan_out[3]));
endmodule
