// Clock-gate and SRAM watches

// Watch every clock gate and SRAM of the design at its cell
bind ICGx1_ASAP7_75t_R eue_tb_gate_watch u_gate_watch (
  .clock       (CLK),
  .gated       (GCLK),
  .test_enable (SE)
);

bind fakeram_256x128 eue_tb_sram_watch #(.KIND(eue_tb_pkg::KIND_SUM)) u_sram_watch (
  .clock  (clk),
  .enable (ce_in)
);

bind fakeram_256x64 eue_tb_sram_watch #(.KIND(eue_tb_pkg::KIND_STATE)) u_sram_watch (
  .clock  (clk),
  .enable (ce_in)
);

bind fakeram7_256x32 eue_tb_sram_watch #(.KIND(eue_tb_pkg::KIND_LIST)) u_sram_watch (
  .clock  (clk),
  .enable (ce_in)
);

bind fakeram7_128x64 eue_tb_sram_watch #(.KIND(eue_tb_pkg::KIND_WEIGHT)) u_sram_watch (
  .clock  (clk),
  .enable (ce_in)
);

// Gated clock of one clock-gate cell

module eue_tb_gate_watch (
  input logic clock,
  input logic gated,
  input logic test_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  import eue_tb_pkg::*;

  bit pulsed;
  bit crossing;

  // The gates of the APB crossing ignore both resets
  initial begin
    crossing = has_text($sformatf("%m"), "u_bridge") || has_text($sformatf("%m"), "u_apb");
    pulsed = 1'b0;
    gate_count++;
  end

  always @(posedge gated) begin
    pulsed = 1'b1;
  end

  // Judge each cycle at the falling edge, after the gated edge has come or not
  always @(negedge clock) begin
    if (at_rest && pulsed && test_enable !== 1'b1) begin
      watch_failed($sformatf("%m: gated clock toggled while the block was at rest"));
    end
    if (core_gates_open && !pulsed && !crossing) begin
      watch_failed($sformatf("%m: clock gate closed while the core reset was held"));
    end
    pulsed = 1'b0;
  end

endmodule

// Enable of one SRAM macro

module eue_tb_sram_watch #(
  parameter int KIND = 0
) (
  input logic clock,
  input logic enable
);

  timeunit 1ns;
  timeprecision 1ps;

  import eue_tb_pkg::*;

  int index;

  initial begin
    index = join_sram(KIND);
  end

  // Sample the enable at the falling edge, which holds the value that the
  // macro takes at the next rising edge
  always @(negedge clock) begin
    if (enable === 1'b1) begin
      sram_enables[KIND][index]++;
      if (at_rest) begin
        watch_failed($sformatf("%m: SRAM enabled while the block was at rest"));
      end
    end
  end

endmodule
