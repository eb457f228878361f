// Aggregator readout stage with its clock gate always open

module eue_agg_readout (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             readout_active,
  input  logic             issue,
  input  logic [9:0]       issue_index,
  input  logic [3:0][127:0] bank_word,
  output logic             inflight,
  output logic             space,
  output logic             ro_valid,
  input  logic             ro_ready,
  output logic [9:0]       ro_index,
  output logic [127:0]     ro_data
);

  logic       stage_clock;
  logic [9:0] inflight_index;

  // Clock the stage only during a readout, which ends with it empty
  eue_clock_gate u_gate (
    .clk          (clk),
    .enable       (1'b1),
    .reset_active (~reset_n),
    .test_enable  (scan_en),
    .gclk         (stage_clock)
  );

  // Follow each read to the cycle in which its word leaves the macro
  always_ff @(posedge stage_clock) begin
    if (!reset_n) begin
      inflight <= 1'b0;
    end else begin
      inflight <= issue;
    end
  end

  always_ff @(posedge stage_clock) begin
    inflight_index <= issue_index;
  end

  eue_link_out #(
    .WIDTH (138)
  ) u_link (
    .clk       (stage_clock),
    .rst_n     (reset_n),
    .in_valid  (inflight),
    .in_ready  (space),
    .in_data   ({inflight_index, bank_word[inflight_index[1:0]]}),
    .out_valid (ro_valid),
    .out_ready (ro_ready),
    .out_data  ({ro_index, ro_data})
  );

endmodule
