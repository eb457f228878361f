// Clock-gate watch

`ifndef EUE_MACRO_WATCH_PKG
`include "tb/models/eue_macro_watch_pkg.sv"
`endif

module eue_gate_watch (
  input logic clk,
  input logic test_enable,
  input logic gclk
);

  import eue_macro_watch_pkg::*;

  bit pulsed;
  bit crossing;

  // Leave out the gates of the APB crossing, which ignore both resets
  initial begin
    crossing = has_text($sformatf("%m"), "u_bridge") || has_text($sformatf("%m"), "u_apb");
    pulsed = 1'b0;
  end

  always @(posedge gclk) begin
    pulsed = 1'b1;
  end

  // Judge each cycle at the falling edge of clk, after the gated edge has come or not
  always @(negedge clk) begin
    if (at_rest && pulsed && test_enable !== 1'b1) begin
      watch_failed($sformatf("gate watch %m: gated clock pulsed at rest"));
    end
    if (core_gates_open && !pulsed && !crossing) begin
      watch_failed($sformatf("gate watch %m: gated clock stopped in a core reset"));
    end
    pulsed = 1'b0;
  end

endmodule
