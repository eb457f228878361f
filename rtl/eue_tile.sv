// Edge tile

module eue_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        start,
  input  logic [1:0]  iteration,
  input  logic [9:0]  edge_count,
  output logic        busy,
  output logic        stall,
  output logic        gq_valid,
  input  logic        gq_ready,
  output logic [9:0]  gq_node,
  output logic [1:0]  gq_tag,
  input  logic        gr_valid,
  output logic        gr_ready,
  input  logic [63:0] gr_data,
  input  logic [1:0]  gr_tag,
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [2:0]  fill_op,
  input  logic [8:0]  fill_addr,
  input  logic [31:0] fill_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data,
  output logic        msg_valid,
  input  logic        msg_ready,
  output logic [9:0]  msg_node,
  output logic [63:0] msg_data,
  output logic        msg_last
);

  logic         reset_n;
  logic         start_pin;
  logic [1:0]   iteration_pin;
  logic [9:0]   edge_count_pin;
  logic         fill_valid_pin;
  logic [43:0]  fill_beat_pin;
  logic         fill_ready_seen;
  logic         fill_taken;
  logic         command_valid;
  logic         command_ready;
  logic [43:0]  command;
  logic [2:0]   command_op;
  logic [8:0]   command_addr;
  logic [31:0]  command_data;
  logic         fill_quiet;
  logic         fill_idle;
  logic         list_write;
  logic         fill_state_write;
  logic         fill_state_read;
  logic [63:0]  fill_state_data;
  logic         weight_write;
  logic         weight_macro;
  logic [6:0]   weight_row;
  logic [63:0]  weight_write_data;
  logic         config_write;
  logic [3:0]   config_slot;
  logic [31:0]  config_read_data;
  logic [63:0]  state_read_data;
  logic         pass_go;
  logic         running;
  logic [9:0]   edge_total;
  logic         param_read;
  logic [6:0]   param_row;
  logic         bias_shift;
  logic         scale_load;
  logic         step_valid;
  logic         step_layer2;
  logic [4:0]   step_count;
  logic         step_first;
  logic         step_last;
  logic         step_entry;
  logic [6:0]   step_row;
  logic [1:0]   operand_ready;
  logic [7:0]   operand_byte;
  logic         credit_available;
  logic         credit_take;
  logic         writeback_busy;
  logic         writeback_done;
  logic [2:0]   writeback_count;
  logic         marker_sent;
  logic         fetch_read;
  logic [8:0]   fetch_slot;
  logic         receiver_write;
  logic [1:0]   receiver_index;
  logic [9:0]   receiver_node;
  logic [127:0] weight_read_data;
  logic [511:0] bias_layer1;
  logic [255:0] bias_layer2;
  logic [15:0]  multiplier1;
  logic [4:0]   shift1;
  logic [15:0]  multiplier2;
  logic [4:0]   shift2;
  logic [511:0] accumulator;
  logic [3:0]   capture;
  logic [3:0]   capture_layer2;
  logic         result_valid;
  logic         result_layer2;
  logic [3:0]   result_index;
  logic [6:0]   result_value;
  logic         unused_inputs;

  // Register the reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched in the layout
  assign scan_out = 4'd0;
  assign unused_inputs = ^scan_in;

  // Register the inputs at the pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_pin <= 1'b0;
      fill_valid_pin <= 1'b0;
    end else begin
      start_pin <= start;
      fill_valid_pin <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    iteration_pin <= iteration;
    edge_count_pin <= edge_count;
    fill_beat_pin <= {fill_op, fill_addr, fill_data};
  end

  // Fill bus input
  // The pin register holds a beat for one cycle before the FIFO, so the
  // beat counts only if fill_ready was high when it was captured.
  always_ff @(posedge clk) begin
    fill_ready_seen <= fill_ready;
  end

  assign fill_taken = fill_valid_pin & fill_ready_seen;

  eue_fifo #(
    .WIDTH            (44),
    .DEPTH            (3),
    .REGISTERED_INPUT (1'b1)
  ) u_fill_fifo (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (fill_taken),
    .in_ready  (fill_ready),
    .in_data   (fill_beat_pin),
    .out_valid (command_valid),
    .out_ready (command_ready),
    .out_data  (command)
  );

  assign command_op = command[43:41];
  assign command_addr = command[40:32];
  assign command_data = command[31:0];
  assign fill_idle = ~fill_taken & ~command_valid & fill_quiet;

  eue_tile_fill u_fill (
    .clk               (clk),
    .rst_n             (reset_n),
    .enable            (~running),
    .command_valid     (command_valid),
    .command_ready     (command_ready),
    .command_op        (command_op),
    .command_addr      (command_addr),
    .command_data      (command_data),
    .quiet             (fill_quiet),
    .list_write        (list_write),
    .state_write       (fill_state_write),
    .state_read        (fill_state_read),
    .state_write_data  (fill_state_data),
    .state_read_data   (state_read_data),
    .weight_write      (weight_write),
    .weight_macro      (weight_macro),
    .weight_row        (weight_row),
    .weight_write_data (weight_write_data),
    .config_write      (config_write),
    .config_slot       (config_slot),
    .config_read_data  (config_read_data),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .rsp_data          (rsp_data)
  );

  // Pass control
  eue_tile_control u_control (
    .clk              (clk),
    .rst_n            (reset_n),
    .start            (start_pin),
    .iteration        (iteration_pin),
    .edge_count       (edge_count_pin),
    .busy             (busy),
    .stall            (stall),
    .fill_idle        (fill_idle),
    .pass_go          (pass_go),
    .running          (running),
    .edge_total       (edge_total),
    .param_read       (param_read),
    .param_row        (param_row),
    .bias_shift       (bias_shift),
    .scale_load       (scale_load),
    .step_valid       (step_valid),
    .step_layer2      (step_layer2),
    .step_count       (step_count),
    .step_first       (step_first),
    .step_last        (step_last),
    .step_entry       (step_entry),
    .step_row         (step_row),
    .operand_ready    (operand_ready),
    .credit_available (credit_available),
    .credit_take      (credit_take),
    .hidden_done      (result_valid & ~result_layer2 & (result_index == 4'd15)),
    .writeback_done   (writeback_done),
    .marker_sent      (marker_sent)
  );

  // Edge fetch and gathers
  eue_tile_fetch u_fetch (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .pass_go         (pass_go),
    .running         (running),
    .edge_total      (edge_total),
    .list_write      (list_write),
    .list_slot       (command_addr),
    .list_data       (command_data[19:0]),
    .state_read      (fetch_read),
    .state_slot      (fetch_slot),
    .state_busy      (writeback_busy),
    .state_read_data (state_read_data),
    .receiver_write  (receiver_write),
    .receiver_index  (receiver_index),
    .receiver_node   (receiver_node),
    .writeback_count (writeback_count),
    .gq_valid        (gq_valid),
    .gq_ready        (gq_ready),
    .gq_node         (gq_node),
    .gq_tag          (gq_tag),
    .gr_valid        (gr_valid),
    .gr_ready        (gr_ready),
    .gr_data         (gr_data),
    .gr_tag          (gr_tag),
    .step_valid      (step_valid),
    .step_layer2     (step_layer2),
    .step_count      (step_count),
    .step_entry      (step_entry),
    .operand_byte    (operand_byte),
    .operand_ready   (operand_ready)
  );

  // Biases and scales
  eue_tile_params u_params (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .weight_read_data (weight_read_data),
    .bias_shift       (bias_shift),
    .scale_load       (scale_load),
    .config_write     (config_write),
    .bias_layer1      (bias_layer1),
    .bias_layer2      (bias_layer2),
    .multiplier1      (multiplier1),
    .shift1           (shift1),
    .multiplier2      (multiplier2),
    .shift2           (shift2)
  );

  // MAC array
  eue_tile_array u_array (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .weight_write      (weight_write),
    .weight_macro      (weight_macro),
    .weight_row        (weight_row),
    .weight_write_data (weight_write_data),
    .param_read        (param_read),
    .param_row         (param_row),
    .step_valid        (step_valid),
    .step_layer2       (step_layer2),
    .step_count        (step_count[2:0]),
    .step_first        (step_first),
    .step_last         (step_last),
    .step_row          (step_row),
    .operand_byte      (operand_byte),
    .hidden_write      (result_valid & ~result_layer2),
    .hidden_index      (result_index),
    .hidden_value      (result_value),
    .bias_layer1       (bias_layer1),
    .bias_layer2       (bias_layer2),
    .weight_read_data  (weight_read_data),
    .accumulator       (accumulator),
    .capture           (capture),
    .capture_layer2    (capture_layer2)
  );

  // Requantization
  eue_tile_requant u_requant (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .accumulator    (accumulator),
    .capture        (capture),
    .capture_layer2 (capture_layer2),
    .multiplier1    (multiplier1),
    .shift1         (shift1),
    .multiplier2    (multiplier2),
    .shift2         (shift2),
    .result_valid   (result_valid),
    .result_layer2  (result_layer2),
    .result_index   (result_index),
    .result_value   (result_value)
  );

  // Write-back and messages
  eue_tile_writeback u_writeback (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .pass_go          (pass_go),
    .edge_total       (edge_total),
    .result_valid     (result_valid),
    .result_layer2    (result_layer2),
    .result_index     (result_index),
    .result_value     (result_value),
    .fetch_read       (fetch_read),
    .fetch_slot       (fetch_slot),
    .receiver_write   (receiver_write),
    .receiver_index   (receiver_index),
    .receiver_node    (receiver_node),
    .fill_write       (fill_state_write),
    .fill_read        (fill_state_read),
    .fill_slot        (command_addr),
    .fill_data        (fill_state_data),
    .state_read_data  (state_read_data),
    .writeback_busy   (writeback_busy),
    .writeback_done   (writeback_done),
    .writeback_count  (writeback_count),
    .credit_take      (credit_take),
    .credit_available (credit_available),
    .marker_sent      (marker_sent),
    .config_slot      (config_slot),
    .config_read_data (config_read_data),
    .msg_valid        (msg_valid),
    .msg_ready        (msg_ready),
    .msg_node         (msg_node),
    .msg_data         (msg_data),
    .msg_last         (msg_last)
  );

endmodule
