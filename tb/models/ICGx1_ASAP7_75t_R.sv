// Behavioural model of the integrated clock gate

/* verilator lint_off SYNCASYNCNET */
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Latch the enable while the clock is low. An event list stands in for
  // always_latch, which some simulators open ahead of the flops on the same
  // edge, so that those flops would take the new enable.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
