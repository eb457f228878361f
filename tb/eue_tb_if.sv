// Testbench pins of the edge-update engine

interface eue_tb_if;

  timeunit 1ns;
  timeprecision 1ps;

  // Clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  real  core_half_ns;
  real  apb_half_ns;
  real  pclk_offset_ns;
  real  pclk_stretch_ns;

  // Node-state load and receiver-sum readout
  logic         nl_valid;
  logic         nl_ready;
  logic [9:0]   nl_index;
  logic [63:0]  nl_data;
  logic         rs_valid;
  logic         rs_ready;
  logic [9:0]   rs_index;
  logic [127:0] rs_data;

  // Edge load and edge-state drain
  logic         el_valid;
  logic         el_ready;
  logic [83:0]  el_data;
  logic         ed_valid;
  logic         ed_ready;
  logic [63:0]  ed_data;

  // APB
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // Scan
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  // Count the clock edges that see each reset pin low, and those since it rose
  int core_reset_ticks;
  int core_release_ticks;
  int core_last_reset;
  int apb_reset_ticks;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_reset_ticks <= core_reset_ticks + 1;
      core_last_reset <= core_reset_ticks + 1;
      core_release_ticks <= 0;
    end else begin
      core_reset_ticks <= 0;
      if (core_release_ticks < 100) begin
        core_release_ticks <= core_release_ticks + 1;
      end
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      apb_reset_ticks <= apb_reset_ticks + 1;
    end else begin
      apb_reset_ticks <= 0;
    end
  end

endinterface
