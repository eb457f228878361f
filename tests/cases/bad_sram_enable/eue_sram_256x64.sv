// SRAM 256x64 enabled in every cycle

module eue_sram_256x64 (
  input  logic          clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          ce,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          we,
  input  logic [7:0]   addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
