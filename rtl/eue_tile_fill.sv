// Fill bus decoder

module eue_tile_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        command_valid,
  output logic        command_ready,
  input  logic [2:0]  command_op,
  input  logic [8:0]  command_addr,
  input  logic [31:0] command_data,
  output logic        quiet,
  output logic        list_write,
  output logic        state_write,
  output logic        state_read,
  output logic [63:0] state_write_data,
  input  logic [63:0] state_read_data,
  output logic        weight_write,
  output logic        weight_macro,
  output logic [6:0]  weight_row,
  output logic [63:0] weight_write_data,
  output logic        config_write,
  output logic [3:0]  config_slot,
  input  logic [31:0] config_read_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data
);

  localparam logic [2:0] OP_EDGE_LIST = 3'd0;
  localparam logic [2:0] OP_STATE_LO = 3'd1;
  localparam logic [2:0] OP_STATE_HI = 3'd2;
  localparam logic [2:0] OP_WEIGHT = 3'd3;
  localparam logic [2:0] OP_CFG_WRITE = 3'd4;
  localparam logic [2:0] OP_CFG_READ = 3'd5;
  localparam logic [2:0] OP_STATE_READ = 3'd6;

  logic        is_read;
  logic        response_free;
  logic        take;
  logic [31:0] state_low;
  logic [31:0] weight_even;
  logic        read_done;
  logic        read_state;
  logic        high_pending;
  logic [31:0] high_word;
  logic        response_ready;
  logic        response_valid;
  logic [31:0] response_word;

  // Take an operation
  // A read waits until the response path is empty, so its first beat
  // always finds room in the output stage.
  assign is_read = (command_op == OP_CFG_READ) | (command_op == OP_STATE_READ);
  assign response_free = ~read_done & ~high_pending & response_ready;
  assign command_ready = enable & (~is_read | response_free);
  assign take = command_valid & command_ready;
  assign quiet = ~read_done & ~high_pending;

  // Decode writes
  assign list_write = take & (command_op == OP_EDGE_LIST);
  assign state_write = take & (command_op == OP_STATE_HI);
  assign state_read = take & (command_op == OP_STATE_READ);
  assign state_write_data = {command_data, state_low};
  assign weight_write = take & (command_op == OP_WEIGHT) & command_addr[0];
  assign weight_macro = command_addr[1];
  assign weight_row = command_addr[8:2];
  assign weight_write_data = {command_data, weight_even};
  assign config_write = take & (command_op == OP_CFG_WRITE);

  // Hold the low halves
  always_ff @(posedge clk) begin
    if (take && command_op == OP_STATE_LO) begin
      state_low <= command_data;
    end
    if (take && command_op == OP_WEIGHT && !command_addr[0]) begin
      weight_even <= command_data;
    end
  end

  // Return read data, low word first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      read_done <= take & is_read;
      if (read_done && read_state) begin
        high_pending <= 1'b1;
      end else if (response_ready) begin
        high_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && is_read) begin
      read_state <= command_op == OP_STATE_READ;
      config_slot <= command_addr[3:0];
    end
    if (read_done) begin
      high_word <= state_read_data[63:32];
    end
  end

  assign response_valid = read_done | high_pending;

  always_comb begin
    if (!read_done) begin
      response_word = high_word;
    end else if (read_state) begin
      response_word = state_read_data[31:0];
    end else begin
      response_word = config_read_data;
    end
  end

  eue_link_out #(
    .WIDTH (32)
  ) u_rsp_link (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (response_valid),
    .in_ready  (response_ready),
    .in_data   (response_word),
    .out_valid (rsp_valid),
    .out_ready (rsp_ready),
    .out_data  (rsp_data)
  );

endmodule
