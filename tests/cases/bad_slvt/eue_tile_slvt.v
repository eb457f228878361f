// Netlist with half its cells in SLVT

module eue_tile(a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R g3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L g4 (.A(n3), .Y(y));
endmodule
