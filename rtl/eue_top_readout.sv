// Receiver-sum readout

module eue_top_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         readout_start,
  input  logic [10:0]  node_count,
  output logic         readout_running,
  input  logic         ro_valid,
  output logic         ro_ready,
  input  logic [9:0]   ro_index,
  input  logic [127:0] ro_data,
  output logic         rs_valid,
  input  logic         rs_ready,
  output logic [9:0]   rs_index,
  output logic [127:0] rs_data
);

  logic         readout_clk;
  logic [10:0]  remaining;
  logic         queue_valid;
  logic [137:0] queue_data;
  logic         stage_ready;
  logic         push;
  logic         finished;

  eue_clock_gate u_readout_gate (
    .clk          (clk),
    .enable       (readout_start | readout_running | ro_valid),
    .reset_active (~rst_n),
    .test_enable  (scan_en),
    .gclk         (readout_clk)
  );

  // Register the stream from the aggregator
  eue_fifo #(
    .WIDTH (138),
    .DEPTH (2)
  ) u_input (
    .clk       (readout_clk),
    .rst_n     (rst_n),
    .in_valid  (ro_valid),
    .in_ready  (ro_ready),
    .in_data   ({ro_index, ro_data}),
    .out_valid (queue_valid),
    .out_ready (stage_ready),
    .out_data  (queue_data)
  );

  // Drive the pins through a two-entry stage
  assign push = queue_valid & stage_ready;

  eue_link_out #(
    .WIDTH (138)
  ) u_output (
    .clk       (readout_clk),
    .rst_n     (rst_n),
    .in_valid  (queue_valid),
    .in_ready  (stage_ready),
    .in_data   (queue_data),
    .out_valid (rs_valid),
    .out_ready (rs_ready),
    .out_data  ({rs_index, rs_data})
  );

  // Count the sums until the last one has left the pins
  assign finished = (remaining == 11'd0) & ~queue_valid & ~rs_valid & stage_ready;

  always_ff @(posedge readout_clk) begin
    if (!rst_n) begin
      readout_running <= 1'b0;
      remaining <= '0;
    end else if (readout_start) begin
      readout_running <= 1'b1;
      remaining <= node_count;
    end else begin
      if (push) begin
        remaining <= remaining - 11'd1;
      end
      if (readout_running && finished) begin
        readout_running <= 1'b0;
      end
    end
  end

endmodule
