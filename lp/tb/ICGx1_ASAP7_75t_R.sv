// Clock-gate cell without the watch

// The bad builds of the gate watch take this model in place of the bench's,
// as the sign-off command's benches take the kit's cell, so that only the
// gate watch judges the gates.
/* verilator lint_off SYNCASYNCNET */
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
