// SRAM clock-gate watch

`ifndef EUE_MACRO_WATCH_PKG
`include "tb/models/eue_macro_watch_pkg.sv"
`endif

module eue_sram_gate_watch (
  input logic clk,
  input logic test_enable,
  input logic enable,
  input logic gclk
);

  import eue_macro_watch_pkg::*;

  bit started;
  bit enabled;
  int falls;

  initial begin
    started = 1'b0;
    falls = 0;
  end

  // Count the falls of the SRAM clock, which must come with the fall of clk
  always @(negedge gclk) begin
    if (clk !== 1'b0) begin
      watch_failed($sformatf("SRAM gate watch %m: SRAM clock fell while clk was high"));
    end
    falls++;
  end

  // Take the enable that the gate holds through the low phase
  always @(negedge clk) begin
    enabled = (enable | test_enable) === 1'b1;
  end

  // Judge each low phase at the next rising edge. A fall at rest is a fall
  // without an enable, since the SRAM enables are low there. The first edge
  // ends a partial cycle, which is not judged.
  always @(posedge clk) begin
    if (started) begin
      if (falls != 0 && !enabled && at_rest) begin
        watch_failed($sformatf("SRAM gate watch %m: SRAM clock fell without an enable at rest"));
      end else if (falls != 0 && !enabled) begin
        watch_failed($sformatf("SRAM gate watch %m: SRAM clock fell without an enable"));
      end else if (falls == 0 && enabled) begin
        watch_failed($sformatf("SRAM gate watch %m: SRAM clock did not fall for an enable"));
      end
    end
    started = 1'b1;
    falls = 0;
  end

endmodule
