// Aggregator message input

module eue_agg_input (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        hold_next,
  input  logic        msg_valid,
  output logic        msg_ready,
  input  logic [9:0]  msg_node,
  input  logic [55:0] msg_features,
  input  logic        msg_last,
  input  logic        pop,
  output logic        head_valid,
  output logic [9:0]  head_node,
  output logic [55:0] head_features,
  output logic        head_last
);

  logic       push;
  logic [2:0] occupancy;
  logic [2:0] occupancy_next;
  logic       fifo_clock;
  logic       fifo_space;

  assign push = msg_valid & msg_ready;
  assign occupancy_next = occupancy + {2'b00, push} - {2'b00, pop};

  // Count entries here as well, because msg_ready must also fall for a
  // command and the FIFO's own ready cannot be held low
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupancy <= '0;
      msg_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      msg_ready <= ~hold_next & (occupancy_next != 3'd4);
    end
  end

  // Clock the FIFO only while a beat is offered or held. Its own ready also
  // opens the gate, since that register is still low after a reset and would
  // drop the first beat.
  eue_clock_gate u_gate (
    .clk          (clk),
    .enable       (msg_valid | head_valid | ~fifo_space),
    .reset_active (~reset_n),
    .test_enable  (scan_en),
    .gclk         (fifo_clock)
  );

  eue_fifo #(
    .WIDTH (67),
    .DEPTH (4)
  ) u_fifo (
    .clk       (fifo_clock),
    .rst_n     (reset_n),
    .in_valid  (push),
    .in_ready  (fifo_space),
    .in_data   ({msg_last, msg_node, msg_features}),
    .out_valid (head_valid),
    .out_ready (pop),
    .out_data  ({head_last, head_node, head_features})
  );

endmodule
