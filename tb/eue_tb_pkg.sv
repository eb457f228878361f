// Testbench constants and arithmetic

package eue_tb_pkg;

  // Register addresses
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_BRIDGE       = 12'h004;
  localparam logic [11:0] ADDR_EDGE_COUNT   = 12'h008;
  localparam logic [11:0] ADDR_NODE_COUNT   = 12'h00C;
  localparam logic [11:0] ADDR_COMMAND      = 12'h010;
  localparam logic [11:0] ADDR_STATUS       = 12'h014;
  localparam logic [11:0] ADDR_PASS_CYCLES  = 12'h018;
  localparam logic [11:0] ADDR_STALL_CYCLES = 12'h01C;
  localparam logic [11:0] ADDR_LOAD_COUNT   = 12'h020;
  localparam logic [11:0] ADDR_TILE_WINDOW  = 12'h100;
  localparam logic [11:0] ADDR_WEIGHTS      = 12'h800;

  localparam logic [31:0] ID_VALUE   = 32'h4555_4531;
  localparam logic [31:0] CAPS_VALUE = 32'h0000_0110;

  // Command codes
  localparam logic [2:0] OP_START   = 3'd1;
  localparam logic [2:0] OP_CLEAR   = 3'd2;
  localparam logic [2:0] OP_READOUT = 3'd3;
  localparam logic [2:0] OP_DRAIN   = 3'd4;

  // Status bits
  localparam int STATUS_PASS    = 0;
  localparam int STATUS_CLEAR   = 1;
  localparam int STATUS_READOUT = 2;
  localparam int STATUS_DRAIN   = 3;
  localparam int STATUS_DONE    = 4;

  localparam int MAX_NODES = 1024;
  localparam int MAX_EDGES = 2048;
  localparam int WEIGHT_WORDS = 512;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES  = 4;
  localparam int APB_WAIT_AFTER_RESET = 16;

  // Clock gates and SRAMs at rest
  localparam int CLOCK_GATES = 121;
  localparam int REST_SETTLE = 16;
  localparam int REST_CYCLES = 32;

  // Step a xorshift generator and return 32 bits
  function automatic logic [31:0] next_random(inout logic [63:0] state);
    logic [63:0] value;
    value = state;
    if (value == 64'd0) begin
      value = 64'h9E37_79B9_7F4A_7C15;
    end
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    state = value;
    return value[63:32] ^ value[31:0];
  endfunction

  // Draw an integer from low to high inclusive
  function automatic int random_range(inout logic [63:0] state, input int low, input int high);
    logic [31:0] draw;
    draw = next_random(state);
    return low + int'(draw % 32'(high - low + 1));
  endfunction

  function automatic logic [63:0] random_64(inout logic [63:0] state);
    logic [31:0] upper;
    logic [31:0] lower;
    upper = next_random(state);
    lower = next_random(state);
    return {upper, lower};
  endfunction

  // Requantize a layer sum into 0 to 127
  function automatic logic [7:0] requant(input logic [31:0] sum, input logic [15:0] multiplier,
                                         input logic [4:0] shift);
    logic [47:0] product;
    logic [47:0] rounded;
    if (sum[31]) begin
      return 8'd0;
    end
    product = 48'(sum) * 48'(multiplier);
    rounded = product;
    if (shift != 5'd0) begin
      rounded = (product + (48'd1 << (shift - 5'd1))) >> shift;
    end
    if (rounded > 48'd127) begin
      return 8'd127;
    end
    return rounded[7:0];
  endfunction

  // Add a message to a receiver sum, saturating each feature
  function automatic logic [127:0] add_message(input logic [127:0] sum, input logic [63:0] message);
    logic [127:0] result;
    int total;
    for (int feature = 0; feature < 8; feature++) begin
      total = int'(signed'(sum[16*feature +: 16])) + int'(signed'(message[8*feature +: 8]));
      if (total > 32767) begin
        total = 32767;
      end
      if (total < -32768) begin
        total = -32768;
      end
      result[16*feature +: 16] = total[15:0];
    end
    return result;
  endfunction

endpackage
