// Aggregator partition

module eue_agg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic [3:0]   msg_valid,
  output logic [3:0]   msg_ready,
  input  logic [39:0]  msg_node,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] msg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   msg_last,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_op,
  input  logic [10:0]  cmd_count,
  output logic         busy,
  output logic         pass_done,
  output logic         ro_valid,
  input  logic         ro_ready,
  output logic [9:0]   ro_index,
  output logic [127:0] ro_data
);

  logic                reset_n;
  logic [3:0]          msg_valid_pin;
  logic [3:0][9:0]     msg_node_pin;
  logic [3:0][55:0]    msg_features_pin;
  logic [3:0]          msg_last_pin;
  logic                cmd_valid_pin;
  logic                cmd_op_pin;
  logic [10:0]         cmd_count_pin;
  logic [3:0]          arriving;
  logic                read_slot;
  logic                hold_next;
  logic [3:0]          head_valid;
  logic [3:0]          head_last;
  logic [3:0][9:0]     head_node;
  logic [3:0][55:0]    head_features;
  logic [3:0]          pop;
  logic [3:0]          marker_pop;
  logic [3:0]          grant_valid;
  logic [3:0][7:0]     grant_row;
  logic [3:0][55:0]    grant_features;
  logic                zero_load;
  logic                clear_write;
  logic [3:0]          command_read;
  logic [7:0]          command_row;
  logic [3:0]          bank_active;
  logic [3:0][127:0]   bank_word;
  logic                readout_active;
  logic                issue;
  logic [9:0]          issue_index;
  logic                ro_space;
  logic                ro_inflight;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Register the partition reset once
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the inputs at the pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      msg_valid_pin <= '0;
      cmd_valid_pin <= 1'b0;
    end else begin
      msg_valid_pin <= msg_valid;
      cmd_valid_pin <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_op_pin <= cmd_op;
    cmd_count_pin <= cmd_count;
  end

  // Input FIFOs, one a tile. Bit 7 of each feature is dropped, because every
  // feature of a message is 0 to 127.
  for (genvar tile = 0; tile < 4; tile++) begin : g_input
    logic [55:0] features;

    for (genvar lane = 0; lane < 8; lane++) begin : g_feature
      assign features[7*lane +: 7] = msg_data[64*tile + 8*lane +: 7];
    end

    always_ff @(posedge clk) begin
      msg_node_pin[tile] <= msg_node[10*tile +: 10];
      msg_features_pin[tile] <= features;
      msg_last_pin[tile] <= msg_last[tile];
    end

    eue_agg_input u_input (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .hold_next     (hold_next),
      .beat_valid    (msg_valid_pin[tile]),
      .beat_node     (msg_node_pin[tile]),
      .beat_features (msg_features_pin[tile]),
      .beat_last     (msg_last_pin[tile]),
      .msg_ready     (msg_ready[tile]),
      .arriving      (arriving[tile]),
      .pop           (pop[tile]),
      .head_valid    (head_valid[tile]),
      .head_node     (head_node[tile]),
      .head_features (head_features[tile]),
      .head_last     (head_last[tile])
    );
  end

  eue_agg_crossbar u_crossbar (
    .clk            (clk),
    .reset_n        (reset_n),
    .read_slot      (read_slot),
    .head_valid     (head_valid),
    .head_last      (head_last),
    .head_node      (head_node),
    .head_features  (head_features),
    .pop            (pop),
    .marker_pop     (marker_pop),
    .grant_valid    (grant_valid),
    .grant_row      (grant_row),
    .grant_features (grant_features)
  );

  // Sum banks, bank = node[1:0] and row = node[9:2]
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    eue_agg_bank u_bank (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .read_slot      (read_slot),
      .grant_valid    (grant_valid[bank]),
      .grant_row      (grant_row[bank]),
      .grant_features (grant_features[bank]),
      .zero_load      (zero_load),
      .clear_write    (clear_write),
      .command_read   (command_read[bank]),
      .command_row    (command_row),
      .active         (bank_active[bank]),
      .read_word      (bank_word[bank])
    );
  end

  eue_agg_control u_control (
    .clk            (clk),
    .reset_n        (reset_n),
    .cmd_valid      (cmd_valid_pin),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op_pin),
    .cmd_count      (cmd_count_pin),
    .busy           (busy),
    .pass_done      (pass_done),
    .arriving       (arriving),
    .head_valid     (head_valid),
    .marker_pop     (marker_pop),
    .bank_active    (bank_active),
    .ro_valid       (ro_valid),
    .ro_space       (ro_space),
    .ro_inflight    (ro_inflight),
    .read_slot      (read_slot),
    .hold_next      (hold_next),
    .zero_load      (zero_load),
    .clear_write    (clear_write),
    .command_read   (command_read),
    .command_row    (command_row),
    .readout_active (readout_active),
    .issue          (issue),
    .issue_index    (issue_index)
  );

  eue_agg_readout u_readout (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .readout_active (readout_active),
    .issue          (issue),
    .issue_index    (issue_index),
    .bank_word      (bank_word),
    .inflight       (ro_inflight),
    .space          (ro_space),
    .ro_valid       (ro_valid),
    .ro_ready       (ro_ready),
    .ro_index       (ro_index),
    .ro_data        (ro_data)
  );

endmodule
