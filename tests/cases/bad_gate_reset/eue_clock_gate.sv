// Clock gate that ignores reset

module eue_clock_gate (
  input  logic clk,
  input  logic enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic reset_active,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic test_enable,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
