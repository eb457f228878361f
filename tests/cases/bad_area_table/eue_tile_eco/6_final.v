module eue_tile (clk,
    scan_en,
    start,
    busy);
 input clk;
 input scan_en;
 input start;
 output busy;

 wire _00011_;
 wire _00012_;
 wire clknet_leaf_0_clk;
 wire net1;
 wire net2;

 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_1 ();
 FILLER_ASAP7_75t_R FILLER_0_0 ();
 BUFx12f_ASAP7_75t_R clkbuf_leaf_0_clk (.A(clk),
    .Y(clknet_leaf_0_clk));
 HB1xp67_ASAP7_75t_R port_hold1 (.A(start),
    .Y(net1));
 SDFHx1_ASAP7_75t_R \start_pin$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_00011_),
    .D(net1),
    .SE(scan_en),
    .SI(net2));
 INVx1_ASAP7_75t_SRAM \u_requant.sign_invert  (.A(_00011_),
    .Y(_00012_));
 SDFHx1_ASAP7_75t_R \u_requant.sign_reg$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(net2),
    .D(_00012_),
    .SE(scan_en),
    .SI(_00011_));
 BUFx2_ASAP7_75t_R port_buffer1 (.A(net2),
    .Y(busy));
endmodule
