// Multiply-accumulate lane

module eue_tile_lane (
  input  logic        clk,
  input  logic [7:0]  weight,
  input  logic [7:0]  activation,
  input  logic        first,
  input  logic        layer2,
  input  logic [31:0] bias_layer1,
  input  logic [31:0] bias_layer2,
  output logic [31:0] accumulator
);

  logic signed [15:0] product;
  logic        [31:0] base;

  // Multiply the byte pair
  always_ff @(posedge clk) begin
    product <= $signed(weight) * $signed(activation);
  end

  // Start from the bias on the first input of a layer
  always_comb begin
    if (!first) begin
      base = accumulator;
    end else if (layer2) begin
      base = bias_layer2;
    end else begin
      base = bias_layer1;
    end
  end

  // Accumulate with wrap
  always_ff @(posedge clk) begin
    accumulator <= base + 32'(product);
  end

endmodule
