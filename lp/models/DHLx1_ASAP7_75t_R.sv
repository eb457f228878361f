// Behavioural model of the high-transparent latch

/* verilator lint_off SYNCASYNCNET */
module DHLx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  // Follow D while CLK is high. An event list stands in for always_latch, as
  // in the clock-gate model, so that the latch updates with the flops.
  always @(CLK or D) begin
    if (CLK) begin
      Q <= D;
    end
  end

endmodule
