// Biases and requantization settings

module eue_tile_params (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] weight_read_data,
  input  logic         bias_shift,
  input  logic         scale_load,
  input  logic         config_write,
  output logic [511:0] bias_layer1,
  output logic [255:0] bias_layer2,
  output logic [15:0]  multiplier1,
  output logic [4:0]   shift1,
  output logic [15:0]  multiplier2,
  output logic [4:0]   shift2
);

  logic [127:0] bias_row [6];
  logic         bias_clk;
  logic         config_clk;

  // Bias rows
  eue_clock_gate u_bias_gate (
    .clk          (clk),
    .enable       (bias_shift),
    .reset_active (~rst_n),
    .test_enable  (scan_en),
    .gclk         (bias_clk)
  );

  // Rows 0 to 5 arrive in order, so a shift puts each row in place
  // without a load enable.
  always_ff @(posedge bias_clk) begin
    bias_row[5] <= weight_read_data;
    for (int row = 0; row < 5; row++) begin
      bias_row[row] <= bias_row[row + 1];
    end
  end

  assign bias_layer1 = {bias_row[3], bias_row[2], bias_row[1], bias_row[0]};
  assign bias_layer2 = {bias_row[5], bias_row[4]};

  // Configuration registers
  // A write of the configuration window also opens this gate, so that a
  // register of the window can be clocked from the same leaf.
  eue_clock_gate u_config_gate (
    .clk          (clk),
    .enable       (scale_load | config_write),
    .reset_active (~rst_n),
    .test_enable  (scan_en),
    .gclk         (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (scale_load) begin
      multiplier1 <= weight_read_data[15:0];
      shift1 <= weight_read_data[36:32];
      multiplier2 <= weight_read_data[79:64];
      shift2 <= weight_read_data[100:96];
    end
  end

endmodule
