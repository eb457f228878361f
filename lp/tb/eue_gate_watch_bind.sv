// Binds of the clock-gate watches

// Bind to the gate cells and SRAM macros, which stay instances in every build.
// The mutants check flattens the design, so the wrappers eue_clock_gate and
// eue_sram_clock_gate are gone there.

// Gate cell of each eue_clock_gate
bind ICGx1_ASAP7_75t_R eue_gate_watch u_gate_watch (
  .clk         (CLK),
  .test_enable (SE),
  .gclk        (GCLK)
);

// SRAM clock of each eue_sram_clock_gate, at the macro. The gate's clk and
// test_enable are the bench's clk and scan_en.
bind fakeram7_128x64 eue_sram_gate_watch u_sram_gate_watch (
  .clk         (eue_tb.bus.clk),
  .test_enable (eue_tb.bus.scan_en),
  .enable      (ce_in),
  .gclk        (clk)
);

bind fakeram7_256x32 eue_sram_gate_watch u_sram_gate_watch (
  .clk         (eue_tb.bus.clk),
  .test_enable (eue_tb.bus.scan_en),
  .enable      (ce_in),
  .gclk        (clk)
);

bind fakeram_256x64 eue_sram_gate_watch u_sram_gate_watch (
  .clk         (eue_tb.bus.clk),
  .test_enable (eue_tb.bus.scan_en),
  .enable      (ce_in),
  .gclk        (clk)
);

bind fakeram_256x128 eue_sram_gate_watch u_sram_gate_watch (
  .clk         (eue_tb.bus.clk),
  .test_enable (eue_tb.bus.scan_en),
  .enable      (ce_in),
  .gclk        (clk)
);
