// Behavioural model of fakeram_256x64

// Read the watch package where a file list leaves it out
`ifndef EUE_MACRO_WATCH_PKG
`include "tb/models/eue_macro_watch_pkg.sv"
`endif

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  import eue_macro_watch_pkg::*;

  logic [63:0] mem [256];

  // Write replaces the word, and a read returns the word held before the edge
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

  // Count the enables for the testbench, sampled at the falling edge, which
  // holds the value that the macro takes at the next rising edge
  int enable_index;

  initial begin
    enable_index = join_sram(KIND_STATE);
  end

  always @(negedge clk) begin
    if (ce_in === 1'b1) begin
      sram_enables[KIND_STATE][enable_index]++;
      if (at_rest) begin
        watch_failed($sformatf("%m: SRAM enabled while the block was at rest"));
      end
    end
  end

endmodule
