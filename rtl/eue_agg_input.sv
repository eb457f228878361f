// Aggregator message input

module eue_agg_input (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        hold_next,
  input  logic        beat_valid,
  input  logic [9:0]  beat_node,
  input  logic [55:0] beat_features,
  input  logic        beat_last,
  output logic        msg_ready,
  output logic        arriving,
  input  logic        pop,
  output logic        head_valid,
  output logic [9:0]  head_node,
  output logic [55:0] head_features,
  output logic        head_last
);

  logic ready_seen;
  logic fifo_clock;

  // Take the beat in the pin register only if msg_ready was high when it
  // was captured, since the sender holds a refused beat for another cycle
  always_ff @(posedge clk) begin
    ready_seen <= msg_ready;
  end

  assign arriving = beat_valid & ready_seen;

  // Clock the FIFO while a beat arrives or waits, and while its ready
  // register disagrees with the hold: high during a command, or low outside
  // one, as it is after a reset.
  eue_clock_gate u_gate (
    .clk          (clk),
    .enable       (arriving | head_valid | (msg_ready == hold_next)),
    .reset_active (~reset_n),
    .test_enable  (scan_en),
    .gclk         (fifo_clock)
  );

  eue_fifo #(
    .WIDTH            (67),
    .DEPTH            (4),
    .REGISTERED_INPUT (1'b1)
  ) u_fifo (
    .clk       (fifo_clock),
    .rst_n     (reset_n),
    .hold      (hold_next),
    .in_valid  (arriving),
    .in_ready  (msg_ready),
    .in_data   ({beat_last, beat_node, beat_features}),
    .out_valid (head_valid),
    .out_ready (pop),
    .out_data  ({head_last, head_node, head_features})
  );

endmodule
