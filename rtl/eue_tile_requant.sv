// Requantization

module eue_tile_requant (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [511:0] accumulator,
  input  logic [3:0]   capture,
  input  logic [3:0]   capture_layer2,
  input  logic [15:0]  multiplier1,
  input  logic [4:0]   shift1,
  input  logic [15:0]  multiplier2,
  input  logic [4:0]   shift2,
  output logic         result_valid,
  output logic         result_layer2,
  output logic [3:0]   result_index,
  output logic [6:0]   result_value
);

  logic [127:0] layer1_group [4];
  logic [127:0] layer2_group [4];
  logic         layer1_waiting;
  logic         layer2_waiting;
  logic         layer1_request;
  logic         layer2_request;
  logic         start_layer1;
  logic         start_layer2;
  logic         job_valid;
  logic         job_layer2;
  logic [3:0]   job_index;
  logic         job_end;
  logic [31:0]  layer1_sum;
  logic [31:0]  layer2_low;
  logic [31:0]  layer2_high;
  logic [31:0]  sum;
  logic         stage_enable;
  logic         stage_clk;
  logic         stage0_valid;
  logic         stage0_layer2;
  logic [3:0]   stage0_index;
  logic [30:0]  stage0_value;
  logic [15:0]  stage0_multiplier;
  logic [4:0]   stage0_shift;
  logic         stage1_valid;
  logic         stage1_layer2;
  logic [3:0]   stage1_index;
  logic [4:0]   stage1_shift;
  logic [38:0]  stage1_low;
  logic [38:0]  stage1_high;
  logic [47:0]  round_bit;
  logic         stage2_valid;
  logic         stage2_layer2;
  logic [3:0]   stage2_index;
  logic [4:0]   stage2_shift;
  logic [47:0]  stage2_sum;
  logic [47:0]  shifted;

  // Hold each group's sums until their turn
  for (genvar group = 0; group < 4; group++) begin : g_result
    logic         layer1_clk;
    logic         layer2_clk;
    logic [127:0] layer1_words;
    logic [127:0] layer2_words;

    eue_clock_gate u_layer1_gate (
      .clk          (clk),
      .enable       (capture[group] & ~capture_layer2[group]),
      .reset_active (~rst_n),
      .test_enable  (scan_en),
      .gclk         (layer1_clk)
    );

    eue_clock_gate u_layer2_gate (
      .clk          (clk),
      .enable       (capture[group] & capture_layer2[group]),
      .reset_active (~rst_n),
      .test_enable  (scan_en),
      .gclk         (layer2_clk)
    );

    always_ff @(posedge layer1_clk) begin
      layer1_words <= accumulator[128*group +: 128];
    end

    always_ff @(posedge layer2_clk) begin
      layer2_words <= accumulator[128*group +: 128];
    end

    assign layer1_group[group] = layer1_words;
    assign layer2_group[group] = layer2_words;
  end

  // Schedule the jobs
  // A layer-1 job starts as soon as group 0 has its sums, and a layer-2
  // job once group 3 has them.
  assign layer1_request = layer1_waiting | (capture[0] & ~capture_layer2[0]);
  assign layer2_request = layer2_waiting | (capture[3] & capture_layer2[3]);
  assign job_end = job_layer2 ? (job_index == 4'd7) : (job_index == 4'd15);
  assign start_layer1 = (~job_valid | job_end) & layer1_request;
  assign start_layer2 = (~job_valid | job_end) & ~layer1_request & layer2_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer1_waiting <= 1'b0;
      layer2_waiting <= 1'b0;
      job_valid <= 1'b0;
    end else begin
      layer1_waiting <= layer1_request & ~start_layer1;
      layer2_waiting <= layer2_request & ~start_layer2;
      if (start_layer1 || start_layer2) begin
        job_valid <= 1'b1;
      end else if (job_end) begin
        job_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_layer1 || start_layer2) begin
      job_layer2 <= start_layer2;
      job_index <= '0;
    end else if (job_valid) begin
      job_index <= job_index + 1'b1;
    end
  end

  // Pipeline gate and valid bits
  assign stage_enable = job_valid | stage0_valid | stage1_valid | stage2_valid;

  eue_clock_gate u_stage_gate (
    .clk          (clk),
    .enable       (stage_enable),
    .reset_active (~rst_n),
    .test_enable  (scan_en),
    .gclk         (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      stage0_valid <= job_valid;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      result_valid <= stage2_valid;
    end
  end

  // Pick the sum and clip at zero
  // Output k of layer 2 is the sum of lanes k and k + 8.
  assign layer1_sum = layer1_group[job_index[3:2]][32*job_index[1:0] +: 32];
  assign layer2_low = layer2_group[{1'b0, job_index[2]}][32*job_index[1:0] +: 32];
  assign layer2_high = layer2_group[{1'b1, job_index[2]}][32*job_index[1:0] +: 32];
  assign sum = job_layer2 ? layer2_low + layer2_high : layer1_sum;

  always_ff @(posedge stage_clk) begin
    stage0_layer2 <= job_layer2;
    stage0_index <= job_index;
    stage0_value <= sum[31] ? '0 : sum[30:0];
    stage0_multiplier <= job_layer2 ? multiplier2 : multiplier1;
    stage0_shift <= job_layer2 ? shift2 : shift1;
  end

  // Multiply by both bytes of M
  always_ff @(posedge stage_clk) begin
    stage1_layer2 <= stage0_layer2;
    stage1_index <= stage0_index;
    stage1_shift <= stage0_shift;
    stage1_low <= 39'(stage0_value) * 39'(stage0_multiplier[7:0]);
    stage1_high <= 39'(stage0_value) * 39'(stage0_multiplier[15:8]);
  end

  // Add the halves and the rounding bit
  assign round_bit = (stage1_shift == 5'd0) ? '0 : 48'd1 << (stage1_shift - 5'd1);

  always_ff @(posedge stage_clk) begin
    stage2_layer2 <= stage1_layer2;
    stage2_index <= stage1_index;
    stage2_shift <= stage1_shift;
    stage2_sum <= 48'(stage1_low) + {1'b0, stage1_high, 8'd0} + round_bit;
  end

  // Shift and clamp to 127
  assign shifted = stage2_sum >> stage2_shift;

  always_ff @(posedge stage_clk) begin
    result_layer2 <= stage2_layer2;
    result_index <= stage2_index;
    result_value <= (|shifted[47:7]) ? 7'd127 : shifted[6:0];
  end

endmodule
