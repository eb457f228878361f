// Top stand-in with an unreset ready

module eue_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         nl_valid,
  output logic         nl_ready,
  input  logic [9:0]   nl_index,
  input  logic [63:0]  nl_data,
  output logic         rs_valid,
  input  logic         rs_ready,
  output logic [9:0]   rs_index,
  output logic [127:0] rs_data,
  input  logic         el_valid,
  output logic         el_ready,
  input  logic [83:0]  el_data,
  output logic         ed_valid,
  input  logic         ed_ready,
  output logic [63:0]  ed_data,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  logic edge_ready;

  // Answer every access at once, with BRIDGE and STATUS done set
  assign apb_pready = 1'b1;
  assign apb_pslverr = 1'b0;
  assign apb_prdata = 32'h0000_0011;
  assign nl_ready = 1'b1;
  assign rs_valid = 1'b0;
  assign rs_index = '0;
  assign rs_data = '0;
  assign ed_valid = 1'b0;
  assign ed_data = '0;
  assign scan_out = scan_in;

  // Leave the edge-load ready out of reset
  always_ff @(posedge clk) begin
    if (el_valid) begin
      edge_ready <= 1'b1;
    end
  end
  assign el_ready = edge_ready;

endmodule
