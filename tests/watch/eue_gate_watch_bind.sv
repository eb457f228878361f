// Binds of the clock-gate watch

// Bind to the gate cells, which stay instances in every build. The mutants
// check flattens the design, so the wrapper eue_clock_gate is gone there.
bind ICGx1_ASAP7_75t_R eue_gate_watch u_gate_watch (
  .clk         (CLK),
  .test_enable (SE),
  .gclk        (GCLK)
);
