// Top-level testbench of the edge-update engine

module eue_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import eue_tb_env_pkg::*;

  eue_tb_if bus ();

  eue_top dut (
    .clk         (bus.clk),
    .rst_n       (bus.rst_n),
    .nl_valid    (bus.nl_valid),
    .nl_ready    (bus.nl_ready),
    .nl_index    (bus.nl_index),
    .nl_data     (bus.nl_data),
    .rs_valid    (bus.rs_valid),
    .rs_ready    (bus.rs_ready),
    .rs_index    (bus.rs_index),
    .rs_data     (bus.rs_data),
    .el_valid    (bus.el_valid),
    .el_ready    (bus.el_ready),
    .el_data     (bus.el_data),
    .ed_valid    (bus.ed_valid),
    .ed_ready    (bus.ed_ready),
    .ed_data     (bus.ed_data),
    .pclk        (bus.pclk),
    .presetn     (bus.presetn),
    .apb_psel    (bus.apb_psel),
    .apb_penable (bus.apb_penable),
    .apb_pwrite  (bus.apb_pwrite),
    .apb_paddr   (bus.apb_paddr),
    .apb_pwdata  (bus.apb_pwdata),
    .apb_prdata  (bus.apb_prdata),
    .apb_pready  (bus.apb_pready),
    .apb_pslverr (bus.apb_pslverr),
    .scan_en     (bus.scan_en),
    .scan_in     (bus.scan_in),
    .scan_out    (bus.scan_out)
  );

  // Clocks stay in the module so that the simulators order their edges as for any clock pin
  initial begin : clocks
    string test_name;
    int    seed;
    real   period_ns;
    test_name = "workload";
    seed = 1;
    period_ns = 1.25;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    bus.core_half_ns = period_ns / 2.0;
    bus.apb_half_ns = 5.0;
    bus.pclk_stretch_ns = 0.0;

    // Odd phase of pclk, moved by the seed in the reset and random runs
    bus.pclk_offset_ns = 3.37;
    if (test_name == "reset_apb" || test_name == "random" || test_name == "reset_both") begin
      bus.pclk_offset_ns = 3.37 + real'(seed % 13) * 0.53;
    end

    bus.clk = 1'b0;
    bus.pclk = 1'b0;
    fork
      forever begin
        #(bus.core_half_ns);
        bus.clk = 1'b1;
        #(bus.core_half_ns);
        bus.clk = 1'b0;
      end
      begin
        #(bus.pclk_offset_ns);
        forever begin
          bus.pclk = 1'b1;
          #(bus.apb_half_ns);
          bus.pclk = 1'b0;

          // Stretch one low phase on request to move pclk against clk
          #(bus.apb_half_ns + bus.pclk_stretch_ns);
          bus.pclk_stretch_ns = 0.0;
        end
      end
    join
  end

  eue_tb_env env;

  initial begin
    env = new(bus);
    env.run();
  end

endmodule

// Clock-gate watch on the kit's gate cell
// The sign-off runs simulate the kit's own model of the gate cell, which has
// none of the checks of tb/models/ICGx1_ASAP7_75t_R.sv, so the same two rules
// are bound here to the cell of each eue_clock_gate (u_icg). The watch judges
// only while no gate model of the testbench has joined gate_count, so that no
// gate is judged twice, and it leaves out gates that synthesis adds.
module eue_tb_gate_watch (
  input logic clk,
  input logic test_enable,
  input logic gclk
);

  import eue_macro_watch_pkg::*;

  bit judged;
  bit crossing;
  bit pulsed;

  // Leave out the gates of the APB crossing, which ignore both resets
  initial begin
    judged = has_text($sformatf("%m"), "u_icg");
    crossing = has_text($sformatf("%m"), "u_bridge") || has_text($sformatf("%m"), "u_apb");
    pulsed = 1'b0;
  end

  always @(posedge gclk) begin
    pulsed = 1'b1;
  end

  // Judge each cycle at the falling edge, after the gated edge has come or not
  always @(negedge clk) begin
    if (judged && gate_count == 0) begin
      if (at_rest && pulsed && test_enable !== 1'b1) begin
        watch_failed($sformatf("%m: gated clock pulsed at rest"));
      end
      if (core_gates_open && !pulsed && !crossing) begin
        watch_failed($sformatf("%m: gated clock stopped in a core reset"));
      end
    end
    pulsed = 1'b0;
  end

endmodule

bind ICGx1_ASAP7_75t_R eue_tb_gate_watch u_tb_gate_watch (
  .clk         (CLK),
  .test_enable (SE),
  .gclk        (GCLK)
);
