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
