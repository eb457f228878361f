// Behavioural model of the integrated clock gate

// Read the watch package where a file list leaves it out
`ifndef EUE_MACRO_WATCH_PKG
`include "tb/models/eue_macro_watch_pkg.sv"
`endif

/* verilator lint_off SYNCASYNCNET */
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  import eue_macro_watch_pkg::*;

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

  // Watch the gated clock for the testbench
  bit pulsed;
  bit crossing;

  // Leave out the gates of the APB crossing, which ignore both resets
  initial begin
    crossing = has_text($sformatf("%m"), "u_bridge") || has_text($sformatf("%m"), "u_apb");
    pulsed = 1'b0;
    gate_count++;
  end

  always @(posedge GCLK) begin
    pulsed = 1'b1;
  end

  // Judge each cycle at the falling edge, after the gated edge has come or not
  always @(negedge CLK) begin
    if (at_rest && pulsed && SE !== 1'b1) begin
      watch_failed($sformatf("%m: gated clock toggled while the block was at rest"));
    end
    if (core_gates_open && !pulsed && !crossing) begin
      watch_failed($sformatf("%m: clock gate closed while the core reset was held"));
    end
    pulsed = 1'b0;
  end

endmodule
