module eue_tile (clk,
    fill_valid,
    busy);
 input clk;
 input fill_valid;
 output busy;

 wire _1_;
 wire clknet_0_clk;
 wire gated_clk;
 wire net1;

 BUFx12f_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_R \u_fill.u_gate.u_icg  (.ENA(fill_valid),
    .GCLK(gated_clk),
    .SE(1'b0),
    .CLK(clknet_0_clk));
 SDFHx1_ASAP7_75t_R \u_fill.count[0]$_DFF_P_  (.CLK(gated_clk),
    .D(_1_),
    .QN(net1),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_control.busy$_DFF_P_  (.CLK(clknet_0_clk),
    .D(net1),
    .QN(busy),
    .SE(1'b0),
    .SI(1'b0));
 INVx1_ASAP7_75t_R _2_ (.A(net1),
    .Y(_1_));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule
