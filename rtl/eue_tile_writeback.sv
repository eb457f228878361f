// Write-back stage

module eue_tile_writeback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_go,
  input  logic [9:0]  edge_total,
  input  logic        result_valid,
  input  logic        result_layer2,
  input  logic [3:0]  result_index,
  input  logic [6:0]  result_value,
  input  logic        fetch_read,
  input  logic [8:0]  fetch_slot,
  input  logic        receiver_write,
  input  logic [1:0]  receiver_index,
  input  logic [9:0]  receiver_node,
  input  logic        fill_write,
  input  logic        fill_read,
  input  logic [8:0]  fill_slot,
  input  logic [63:0] fill_data,
  output logic [63:0] state_read_data,
  output logic        writeback_busy,
  output logic        writeback_done,
  output logic [2:0]  writeback_count,
  input  logic        credit_take,
  output logic        credit_available,
  output logic        marker_sent,
  input  logic [3:0]  config_slot,
  output logic [31:0] config_read_data,
  output logic        msg_valid,
  input  logic        msg_ready,
  output logic [9:0]  msg_node,
  output logic [63:0] msg_data,
  output logic        msg_last
);

  localparam logic [31:0] CAPS = 32'h0000_0110;

  logic        state_clk;
  logic [55:0] new_state;
  logic [63:0] new_state_word;
  logic        write_now;
  logic [9:0]  edge_done;
  logic [9:0]  receiver [4];
  logic [1:0]  state_enable;
  logic [1:0]  state_write;
  logic [7:0]  state_address;
  logic [63:0] state_write_data;
  logic [63:0] state_word [2];
  logic        read_bank;
  logic        marker_pending;
  logic        marker_push;
  logic [2:0]  reserved;
  logic [2:0]  held;
  logic        message_push;
  logic        message_pop;
  logic [66:0] message_entry;
  logic        message_valid;
  logic        link_ready;
  logic [66:0] message;
  logic [63:0] message_word;
  logic        unused_message_ready;

  // Collect the new state
  // The eight outputs of layer 2 arrive on consecutive cycles, so they
  // shift in without load enables.
  eue_clock_gate u_state_gate (
    .clk          (clk),
    .enable       (result_valid & result_layer2),
    .reset_active (~rst_n),
    .test_enable  (scan_en),
    .gclk         (state_clk)
  );

  always_ff @(posedge state_clk) begin
    new_state <= {result_value, new_state[55:7]};
  end

  for (genvar feature = 0; feature < 8; feature++) begin : g_word
    assign new_state_word[8*feature +: 8] = {1'b0, new_state[7*feature +: 7]};
  end

  // Write back in edge order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_now <= 1'b0;
    end else begin
      write_now <= result_valid & result_layer2 & (result_index == 4'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_go) begin
      edge_done <= '0;
    end else if (write_now) begin
      edge_done <= edge_done + 1'b1;
    end
  end

  assign writeback_busy = write_now;
  assign writeback_done = write_now & (edge_done + 1'b1 == edge_total);
  assign writeback_count = edge_done[2:0];

  // Receiver ring
  always_ff @(posedge clk) begin
    if (receiver_write) begin
      receiver[receiver_index] <= receiver_node;
    end
  end

  // Edge-state macros
  // The pass owns the port while it runs, and write-back goes before the
  // fetch, which waits a cycle.
  always_comb begin
    if (write_now) begin
      state_address = edge_done[7:0];
      state_write_data = new_state_word;
    end else if (fetch_read) begin
      state_address = fetch_slot[7:0];
      state_write_data = fill_data;
    end else begin
      state_address = fill_slot[7:0];
      state_write_data = fill_data;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_state
    assign state_write[bank] = (write_now & (edge_done[8] == bank[0])) | (fill_write & (fill_slot[8] == bank[0]));
    assign state_enable[bank] = state_write[bank] | (fetch_read & (fetch_slot[8] == bank[0])) | (fill_read & (fill_slot[8] == bank[0]));

    eue_sram_256x64 u_state (
      .clk   (clk),
      .ce    (state_enable[bank]),
      .we    (state_write[bank]),
      .addr  (state_address),
      .wdata (state_write_data),
      .rdata (state_word[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (fetch_read) begin
      read_bank <= fetch_slot[8];
    end else if (fill_read) begin
      read_bank <= fill_slot[8];
    end
  end

  assign state_read_data = read_bank ? state_word[1] : state_word[0];

  // End marker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_pending <= 1'b0;
    end else if ((pass_go && edge_total == '0) || writeback_done) begin
      marker_pending <= 1'b1;
    end else if (marker_push) begin
      marker_pending <= 1'b0;
    end
  end

  assign marker_push = marker_pending & credit_available & ~write_now;
  assign marker_sent = marker_push;

  // Message credits
  // The array reserves a FIFO entry when it commits to an edge's layer 2,
  // and the write-back drops the reservation as it pushes, so a write-back
  // never finds the FIFO full.
  assign message_push = write_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      held <= '0;
    end else begin
      reserved <= reserved + {2'd0, credit_take} - {2'd0, write_now};
      held <= held + {2'd0, message_push | marker_push} - {2'd0, message_pop};
    end
  end

  assign credit_available = (reserved + held) < 3'd4;

  // Message FIFO and port
  assign message_entry = {marker_push, receiver[edge_done[1:0]], new_state};

  eue_fifo #(
    .WIDTH (67),
    .DEPTH (4)
  ) u_message_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (message_push | marker_push),
    .in_ready  (unused_message_ready),
    .in_data   (message_entry),
    .out_valid (message_valid),
    .out_ready (link_ready),
    .out_data  (message)
  );

  assign message_pop = message_valid & link_ready;

  for (genvar feature = 0; feature < 8; feature++) begin : g_message
    assign message_word[8*feature +: 8] = {1'b0, message[7*feature +: 7]};
  end

  eue_link_out #(
    .WIDTH (75)
  ) u_message_link (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (message_valid),
    .in_ready  (link_ready),
    .in_data   ({message[66], message[65:56], message_word}),
    .out_valid (msg_valid),
    .out_ready (msg_ready),
    .out_data  ({msg_last, msg_node, msg_data})
  );

  // Decode the configuration window
  assign config_read_data = (config_slot == 4'd0) ? CAPS : 32'd0;

endmodule
