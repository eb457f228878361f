// Fill bus of one tile

module eue_top_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        broadcast_valid,
  input  logic [2:0]  broadcast_op,
  input  logic [8:0]  broadcast_address,
  input  logic [31:0] broadcast_data,
  output logic        broadcast_taken,
  input  logic        drain_valid,
  input  logic [8:0]  drain_address,
  output logic        drain_taken,
  input  logic        load_valid,
  input  logic [2:0]  load_op,
  input  logic [8:0]  load_address,
  input  logic [31:0] load_data,
  output logic        load_taken,
  output logic        idle,
  output logic        fill_valid,
  input  logic        fill_ready,
  output logic [2:0]  fill_op,
  output logic [8:0]  fill_addr,
  output logic [31:0] fill_data,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [31:0] rsp_data,
  output logic        response_valid,
  input  logic        response_pop,
  output logic [31:0] response_data
);

  localparam logic [2:0] FILL_STATE_READ = 3'd6;

  logic        stage_ready;
  logic        stage_valid;
  logic [43:0] stage_data;
  logic        stage_clk;

  // Pick one source, the broadcast first
  always_comb begin
    if (broadcast_valid) begin
      stage_data = {broadcast_op, broadcast_address, broadcast_data};
    end else if (drain_valid) begin
      stage_data = {FILL_STATE_READ, drain_address, 32'b0};
    end else begin
      stage_data = {load_op, load_address, load_data};
    end
  end

  assign stage_valid = broadcast_valid | drain_valid | load_valid;
  assign broadcast_taken = broadcast_valid & stage_ready;
  assign drain_taken = drain_valid & ~broadcast_valid & stage_ready;
  assign load_taken = load_valid & ~broadcast_valid & ~drain_valid & stage_ready;

  // Drive the bus through a two-entry stage
  // Every slot and weight word fits in nine bits, so the top address bit is
  // tied low rather than registered.
  eue_clock_gate u_stage_gate (
    .clk          (clk),
    .enable       (stage_valid | fill_valid),
    .reset_active (~rst_n),
    .test_enable  (scan_en),
    .gclk         (stage_clk)
  );

  eue_link_out #(
    .WIDTH (44)
  ) u_stage (
    .clk       (stage_clk),
    .rst_n     (rst_n),
    .in_valid  (stage_valid),
    .in_ready  (stage_ready),
    .in_data   (stage_data),
    .out_valid (fill_valid),
    .out_ready (fill_ready),
    .out_data  ({fill_op, fill_addr, fill_data})
  );

  assign idle = ~fill_valid & stage_ready;

  // Take read data into a small queue
  eue_fifo #(
    .WIDTH (32),
    .DEPTH (2)
  ) u_response (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rsp_valid),
    .in_ready  (rsp_ready),
    .in_data   (rsp_data),
    .out_valid (response_valid),
    .out_ready (response_pop),
    .out_data  (response_data)
  );

endmodule
