// MAC array

module eue_tile_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         weight_write,
  input  logic         weight_macro,
  input  logic [6:0]   weight_row,
  input  logic [63:0]  weight_write_data,
  input  logic         param_read,
  input  logic [6:0]   param_row,
  input  logic         step_valid,
  input  logic         step_layer2,
  input  logic [2:0]   step_count,
  input  logic         step_first,
  input  logic         step_last,
  input  logic [6:0]   step_row,
  input  logic [7:0]   operand_byte,
  input  logic         hidden_write,
  input  logic [3:0]   hidden_index,
  input  logic [6:0]   hidden_value,
  input  logic [511:0] bias_layer1,
  input  logic [255:0] bias_layer2,
  output logic [127:0] weight_read_data,
  output logic [511:0] accumulator,
  output logic [3:0]   capture,
  output logic [3:0]   capture_layer2
);

  logic [7:1]  stage_valid;
  logic [7:1]  stage_layer2;
  logic [6:1]  stage_first;
  logic [7:1]  stage_last;
  logic [2:0]  count_s1;
  logic [2:0]  count_s2;
  logic [2:0]  count_s3;
  logic [6:0]  row_s1;
  logic [6:0]  row_s2;
  logic        macro0_enable;
  logic        macro1_enable;
  logic [6:0]  macro0_address;
  logic [6:0]  macro1_address;
  logic [63:0] macro0_data;
  logic [63:0] macro1_data;
  logic [3:0]  group_enable;
  logic [3:0]  group_clk;
  logic [7:0]  activation0;
  logic [7:0]  activation1;
  logic [7:0]  activation2;
  logic [7:0]  activation3;
  logic [31:0] weight0;
  logic [31:0] weight1;
  logic [31:0] weight2;
  logic [31:0] weight3;
  logic [7:0]  group_activation [4];
  logic [31:0] group_weight [4];
  logic [31:0] weight1_stage;
  logic [31:0] weight3_stage;
  logic [6:0]  hidden [16];

  // Step the control one stage a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], step_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_layer2 <= {stage_layer2[6:1], step_layer2};
    stage_first <= {stage_first[5:1], step_first};
    stage_last <= {stage_last[6:1], step_last};
    count_s1 <= step_count;
    count_s2 <= count_s1;
    count_s3 <= count_s2;
    row_s1 <= step_row;
    row_s2 <= row_s1;
  end

  // Weight macros
  // Lanes 8 to 15 read their row two cycles after lanes 0 to 7, which is
  // when the activation reaches group 2.
  assign macro0_enable = (weight_write & ~weight_macro) | param_read | step_valid;
  assign macro1_enable = (weight_write & weight_macro) | param_read | stage_valid[2];

  always_comb begin
    if (weight_write) begin
      macro0_address = weight_row;
      macro1_address = weight_row;
    end else if (param_read) begin
      macro0_address = param_row;
      macro1_address = param_row;
    end else begin
      macro0_address = step_row;
      macro1_address = row_s2;
    end
  end

  eue_sram_128x64 u_weight0 (
    .clk   (clk),
    .ce    (macro0_enable),
    .we    (weight_write & ~weight_macro),
    .addr  (macro0_address),
    .wdata (weight_write_data),
    .rdata (macro0_data)
  );

  eue_sram_128x64 u_weight1 (
    .clk   (clk),
    .ce    (macro1_enable),
    .we    (weight_write & weight_macro),
    .addr  (macro1_address),
    .wdata (weight_write_data),
    .rdata (macro1_data)
  );

  assign weight_read_data = {macro1_data, macro0_data};

  // Group clock gates
  for (genvar group = 0; group < 4; group++) begin : g_gate
    assign group_enable[group] = stage_valid[group + 1] | stage_valid[group + 2] | stage_valid[group + 3];

    eue_clock_gate u_group_gate (
      .clk          (clk),
      .enable       (group_enable[group]),
      .reset_active (~rst_n),
      .test_enable  (scan_en),
      .gclk         (group_clk[group])
    );
  end

  // Feed the row
  // In layer 2 group 2 takes the second hidden byte instead of the byte
  // from group 1.
  always_ff @(posedge group_clk[0]) begin
    activation0 <= stage_layer2[1] ? {1'b0, hidden[{1'b0, count_s1}]} : operand_byte;
    weight0 <= macro0_data[31:0];
    weight1_stage <= macro0_data[63:32];
  end

  always_ff @(posedge group_clk[1]) begin
    activation1 <= activation0;
    weight1 <= weight1_stage;
  end

  always_ff @(posedge group_clk[2]) begin
    activation2 <= stage_layer2[3] ? {1'b0, hidden[{1'b1, count_s3}]} : activation1;
    weight2 <= macro1_data[31:0];
    weight3_stage <= macro1_data[63:32];
  end

  always_ff @(posedge group_clk[3]) begin
    activation3 <= activation2;
    weight3 <= weight3_stage;
  end

  assign group_activation = '{activation0, activation1, activation2, activation3};
  assign group_weight = '{weight0, weight1, weight2, weight3};

  // Lanes
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    localparam int GROUP = lane / 4;

    logic [31:0] lane_bias2;

    if (lane < 8) begin : g_bias2
      assign lane_bias2 = bias_layer2[32*lane +: 32];
    end else begin : g_zero
      assign lane_bias2 = '0;
    end

    eue_tile_lane u_lane (
      .clk         (group_clk[GROUP]),
      .weight      (group_weight[GROUP][8*(lane%4) +: 8]),
      .activation  (group_activation[GROUP]),
      .first       (stage_first[GROUP + 3]),
      .layer2      (stage_layer2[GROUP + 3]),
      .bias_layer1 (bias_layer1[32*lane +: 32]),
      .bias_layer2 (lane_bias2),
      .accumulator (accumulator[32*lane +: 32])
    );
  end

  // Flag each group's final sum
  for (genvar group = 0; group < 4; group++) begin : g_capture
    assign capture[group] = stage_valid[group + 4] & stage_last[group + 4];
    assign capture_layer2[group] = stage_layer2[group + 4];
  end

  // Hidden activations
  always_ff @(posedge clk) begin
    if (hidden_write) begin
      hidden[hidden_index] <= hidden_value;
    end
  end

endmodule
