// Edge fetch and gathers

module eue_tile_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_go,
  input  logic        running,
  input  logic [9:0]  edge_total,
  input  logic        list_write,
  input  logic [8:0]  list_slot,
  input  logic [19:0] list_data,
  output logic        state_read,
  output logic [8:0]  state_slot,
  input  logic        state_busy,
  input  logic [63:0] state_read_data,
  output logic        receiver_write,
  output logic [1:0]  receiver_index,
  output logic [9:0]  receiver_node,
  input  logic [2:0]  writeback_count,
  output logic        gq_valid,
  input  logic        gq_ready,
  output logic [9:0]  gq_node,
  output logic [1:0]  gq_tag,
  input  logic        gr_valid,
  output logic        gr_ready,
  input  logic [63:0] gr_data,
  input  logic [1:0]  gr_tag,
  input  logic        step_valid,
  input  logic        step_layer2,
  input  logic [4:0]  step_count,
  input  logic        step_entry,
  output logic [7:0]  operand_byte,
  output logic [1:0]  operand_ready
);

  logic [9:0]  fetch_edge;
  logic [1:0]  entry_open;
  logic        fetch_room;
  logic        fetch_go;
  logic [1:0]  list_enable;
  logic [1:0]  list_write_bank;
  logic [7:0]  list_address;
  logic [31:0] list_word [2];
  logic [19:0] list_read;
  logic        read_done;
  logic        read_bank;
  logic [1:0]  read_edge;
  logic        request_pending;
  logic        request_second;
  logic        request_entry;
  logic [9:0]  request_sender;
  logic [9:0]  request_receiver;
  logic        request_ready;
  logic [11:0] request_beat;
  logic [11:0] gq_beat;
  logic        response_valid;
  logic [1:0]  response_tag;
  logic [63:0] response_data;
  logic [1:0]  entry_busy;
  logic [1:0]  own_loaded;
  logic [1:0]  sender_loaded;
  logic [1:0]  receiver_loaded;
  logic [1:0]  own_enable;
  logic [1:0]  sender_enable;
  logic [1:0]  receiver_enable;
  logic [1:0]  entry_free;
  logic [63:0] own_state [2];
  logic [63:0] sender_state [2];
  logic [63:0] receiver_state [2];
  logic        s1_valid;
  logic        s1_layer2;
  logic [4:0]  s1_count;
  logic        s1_entry;
  logic [63:0] s1_word;

  // Pick the next edge
  // An entry is taken again in the cycle in which layer 1 reads its last
  // byte. At most four edges are between fetch and write-back, the depth
  // of the receiver ring in the write-back stage.
  assign entry_open = ~entry_busy | entry_free;
  assign fetch_room = (fetch_edge[2:0] - writeback_count) < 3'd4;
  assign fetch_go = running & (fetch_edge != edge_total) & entry_open[fetch_edge[0]] & fetch_room & ~request_pending & ~read_done & ~state_busy;

  always_ff @(posedge clk) begin
    if (pass_go) begin
      fetch_edge <= '0;
    end else if (fetch_go) begin
      fetch_edge <= fetch_edge + 1'b1;
    end
  end

  assign state_read = fetch_go;
  assign state_slot = fetch_edge[8:0];

  // Edge-list macros
  assign list_address = list_write ? list_slot[7:0] : fetch_edge[7:0];

  for (genvar bank = 0; bank < 2; bank++) begin : g_list
    assign list_write_bank[bank] = list_write & (list_slot[8] == bank[0]);
    assign list_enable[bank] = list_write_bank[bank] | (fetch_go & (fetch_edge[8] == bank[0]));

    eue_sram_256x32 u_list (
      .clk   (clk),
      .ce    (list_enable[bank]),
      .we    (list_write_bank[bank]),
      .addr  (list_address),
      .wdata ({12'd0, list_data}),
      .rdata (list_word[bank])
    );
  end

  // Read the edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= fetch_go;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_go) begin
      read_bank <= fetch_edge[8];
      read_edge <= fetch_edge[1:0];
    end
  end

  assign list_read = read_bank ? list_word[1][19:0] : list_word[0][19:0];
  assign receiver_write = read_done;
  assign receiver_index = read_edge;
  assign receiver_node = list_read[19:10];

  // Request sender then receiver
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
    end else if (read_done) begin
      request_pending <= 1'b1;
    end else if (request_ready && request_second) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      request_second <= 1'b0;
      request_entry <= read_edge[0];
      request_sender <= list_read[9:0];
      request_receiver <= list_read[19:10];
    end else if (request_pending && request_ready) begin
      request_second <= 1'b1;
    end
  end

  assign request_beat = {request_entry, request_second, request_second ? request_receiver : request_sender};

  eue_link_out #(
    .WIDTH (12)
  ) u_gq_link (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (request_pending),
    .in_ready  (request_ready),
    .in_data   (request_beat),
    .out_valid (gq_valid),
    .out_ready (gq_ready),
    .out_data  (gq_beat)
  );

  assign gq_tag = gq_beat[11:10];
  assign gq_node = gq_beat[9:0];

  // Capture responses at the pins
  // Operand space is reserved before a request leaves, so gr_ready stays
  // high outside reset. A response offered in the first cycle after a reset,
  // while gr_ready is still low, finds no busy entry and is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gr_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      gr_ready <= 1'b1;
      response_valid <= gr_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_tag <= gr_tag;
    response_data <= gr_data;
  end

  // Operand buffer, two edges
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        own_clk;
    logic        sender_clk;
    logic        receiver_clk;
    logic [63:0] own_word;
    logic [63:0] sender_word;
    logic [63:0] receiver_word;

    assign own_enable[entry] = read_done & (read_edge[0] == entry[0]);
    assign sender_enable[entry] = response_valid & (response_tag == {entry[0], 1'b0}) & entry_busy[entry];
    assign receiver_enable[entry] = response_valid & (response_tag == {entry[0], 1'b1}) & entry_busy[entry];
    assign entry_free[entry] = s1_valid & ~s1_layer2 & (s1_count == 5'd23) & (s1_entry == entry[0]);

    always_ff @(posedge clk) begin
      if (!rst_n || pass_go) begin
        entry_busy[entry] <= 1'b0;
        own_loaded[entry] <= 1'b0;
        sender_loaded[entry] <= 1'b0;
        receiver_loaded[entry] <= 1'b0;
      end else if (fetch_go && fetch_edge[0] == entry[0]) begin
        entry_busy[entry] <= 1'b1;
        own_loaded[entry] <= 1'b0;
        sender_loaded[entry] <= 1'b0;
        receiver_loaded[entry] <= 1'b0;
      end else if (entry_free[entry]) begin
        entry_busy[entry] <= 1'b0;
        own_loaded[entry] <= 1'b0;
        sender_loaded[entry] <= 1'b0;
        receiver_loaded[entry] <= 1'b0;
      end else begin
        if (own_enable[entry]) begin
          own_loaded[entry] <= 1'b1;
        end
        if (sender_enable[entry]) begin
          sender_loaded[entry] <= 1'b1;
        end
        if (receiver_enable[entry]) begin
          receiver_loaded[entry] <= 1'b1;
        end
      end
    end

    eue_clock_gate u_own_gate (
      .clk          (clk),
      .enable       (own_enable[entry]),
      .reset_active (~rst_n),
      .test_enable  (scan_en),
      .gclk         (own_clk)
    );

    eue_clock_gate u_sender_gate (
      .clk          (clk),
      .enable       (sender_enable[entry]),
      .reset_active (~rst_n),
      .test_enable  (scan_en),
      .gclk         (sender_clk)
    );

    eue_clock_gate u_receiver_gate (
      .clk          (clk),
      .enable       (receiver_enable[entry]),
      .reset_active (~rst_n),
      .test_enable  (scan_en),
      .gclk         (receiver_clk)
    );

    always_ff @(posedge own_clk) begin
      own_word <= state_read_data;
    end

    always_ff @(posedge sender_clk) begin
      sender_word <= response_data;
    end

    always_ff @(posedge receiver_clk) begin
      receiver_word <= response_data;
    end

    assign own_state[entry] = own_word;
    assign sender_state[entry] = sender_word;
    assign receiver_state[entry] = receiver_word;

    // Count a field as loaded in the cycle in which it is written
    assign operand_ready[entry] = (own_loaded[entry] | own_enable[entry]) & (sender_loaded[entry] | sender_enable[entry]) & (receiver_loaded[entry] | receiver_enable[entry]);
  end

  // Select the input byte of layer 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_layer2 <= step_layer2;
    s1_count <= step_count;
    s1_entry <= step_entry;
  end

  always_comb begin
    case (s1_count[4:3])
      2'd0: s1_word = own_state[s1_entry];
      2'd1: s1_word = sender_state[s1_entry];
      default: s1_word = receiver_state[s1_entry];
    endcase
  end

  assign operand_byte = s1_word[8*s1_count[2:0] +: 8];

endmodule
