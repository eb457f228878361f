// Macro watch state

`ifndef EUE_MACRO_WATCH_PKG
`define EUE_MACRO_WATCH_PKG

package eue_macro_watch_pkg;

  // Kinds of SRAM macro
  localparam int KIND_SUM    = 0;
  localparam int KIND_STATE  = 1;
  localparam int KIND_LIST   = 2;
  localparam int KIND_WEIGHT = 3;
  localparam int KINDS       = 4;

  // Set by the testbench
  bit          at_rest = 1'b0;
  bit          core_gates_open = 1'b0;

  // Kept by the macro and cell models
  int          gate_count = 0;
  int          sram_count [KINDS];
  int unsigned sram_enables [KINDS][16];

  // Number each SRAM within its kind
  function automatic int join_sram(input int kind);
    sram_count[kind]++;
    return sram_count[kind] - 1;
  endfunction

  function automatic bit has_text(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Fail the run from a model, outside the run's class
  function automatic void watch_failed(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

endpackage

`endif
