// Clock gate

module eue_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic test_enable,
  output logic gclk
);

  // Open the gate during reset so that synchronous resets reach every flop
  logic open;

  assign open = enable | reset_active;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
