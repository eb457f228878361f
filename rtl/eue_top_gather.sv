// Node banks and gather crossbar

module eue_top_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         nl_valid,
  output logic         nl_ready,
  input  logic [9:0]   nl_index,
  input  logic [63:0]  nl_data,
  input  logic         node_hold,
  input  logic         pass_running,
  input  logic [3:0]   gq_valid,
  output logic [3:0]   gq_ready,
  input  logic [39:0]  gq_node,
  input  logic [7:0]   gq_tag,
  output logic [3:0]   gr_valid,
  input  logic [3:0]   gr_ready,
  output logic [255:0] gr_data,
  output logic [7:0]   gr_tag
);

  logic        node_valid_q;
  logic [9:0]  node_index_q;
  logic [63:0] node_data_q;
  logic [63:0] write_data;
  logic        write_clk;
  logic [3:0]  head_valid;
  logic [9:0]  head_node [4];
  logic [1:0]  head_tag [4];
  logic [3:0]  pop;
  logic [3:0]  eligible;
  logic [2:0]  ahead [4];
  logic [3:0]  stage_ready;
  logic [3:0]  stage_clk;
  logic [3:0]  response_valid;
  logic [65:0] response_data [4];
  logic [3:0]  granted_a;
  logic [3:0]  granted_b;
  logic [3:0]  write_here;
  logic [3:0]  bank_request [4];
  logic [3:0]  bank_grant [4];
  logic [1:0]  winner [4];
  logic [3:0]  a_enable;
  logic [3:0]  a_write;
  logic [3:0]  a_read;
  logic [7:0]  a_address [4];
  logic [1:0]  a_tile [4];
  logic [1:0]  a_tag [4];
  logic [3:0]  b_read;
  logic [1:0]  b_tile [4];
  logic [1:0]  b_tag [4];
  logic [63:0] bank_data [4];

  // Capture node-state loads at the pins
  // Loads never wait, because a load takes its bank ahead of any gather.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid_q <= 1'b0;
      nl_ready <= 1'b0;
    end else begin
      node_valid_q <= nl_valid & nl_ready;
      nl_ready <= ~node_hold & ~pass_running;
    end
  end

  always_ff @(posedge clk) begin
    node_index_q <= nl_index;
    node_data_q <= nl_data;
  end

  eue_clock_gate u_write_gate (
    .clk          (clk),
    .enable       (node_valid_q),
    .reset_active (~rst_n),
    .test_enable  (scan_en),
    .gclk         (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= node_data_q;
  end

  // Queue the requests of each tile
  for (genvar tile = 0; tile < 4; tile++) begin : g_request
    eue_fifo #(
      .WIDTH (12),
      .DEPTH (2)
    ) u_request (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (gq_valid[tile]),
      .in_ready  (gq_ready[tile]),
      .in_data   ({gq_tag[2*tile +: 2], gq_node[10*tile +: 10]}),
      .out_valid (head_valid[tile]),
      .out_ready (pop[tile]),
      .out_data  ({head_tag[tile], head_node[tile]})
    );
  end

  // Count responses in flight and queued for each tile
  // A tile gets a grant only while at most one response is ahead of it, so
  // its two-entry output stage can never overflow, even with gr_ready low.
  // A tile wins at most one bank a cycle, so its grants in the last two
  // cycles are its reads at the bank address and bank data stages.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_a <= '0;
      granted_b <= '0;
    end else begin
      granted_a <= pop;
      granted_b <= granted_a;
    end
  end

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      ahead[tile] = {2'b0, gr_valid[tile]} + {2'b0, ~stage_ready[tile]} + {2'b0, granted_a[tile]} + {2'b0, granted_b[tile]};
      eligible[tile] = (ahead[tile] <= 3'd1);
    end
  end

  // Arbitrate each bank between the load and the four tiles
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign write_here[bank] = node_valid_q & (node_index_q[1:0] == 2'(bank));

    always_comb begin
      for (int tile = 0; tile < 4; tile++) begin
        bank_request[bank][tile] = head_valid[tile] & eligible[tile] & ~write_here[bank]
                                 & (head_node[tile][1:0] == 2'(bank));
      end
    end

    eue_top_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (bank_request[bank]),
      .grant   (bank_grant[bank])
    );

    always_comb begin
      winner[bank] = '0;
      for (int tile = 0; tile < 4; tile++) begin
        if (bank_grant[bank][tile]) begin
          winner[bank] = 2'(tile);
        end
      end
    end

    // Register the bank address
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        a_enable[bank] <= 1'b0;
        a_write[bank] <= 1'b0;
        a_read[bank] <= 1'b0;
        b_read[bank] <= 1'b0;
      end else begin
        a_enable[bank] <= write_here[bank] | (|bank_grant[bank]);
        a_write[bank] <= write_here[bank];
        a_read[bank] <= |bank_grant[bank];
        b_read[bank] <= a_read[bank];
      end
    end

    always_ff @(posedge clk) begin
      a_address[bank] <= write_here[bank] ? node_index_q[9:2] : head_node[winner[bank]][9:2];
      a_tile[bank] <= winner[bank];
      a_tag[bank] <= head_tag[winner[bank]];
      b_tile[bank] <= a_tile[bank];
      b_tag[bank] <= a_tag[bank];
    end

    eue_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (a_enable[bank]),
      .we    (a_write[bank]),
      .addr  (a_address[bank]),
      .wdata (write_data),
      .rdata (bank_data[bank])
    );
  end

  // Return the bank data to the requesting tile
  for (genvar tile = 0; tile < 4; tile++) begin : g_response
    assign pop[tile] = bank_grant[0][tile] | bank_grant[1][tile] | bank_grant[2][tile] | bank_grant[3][tile];
    assign response_valid[tile] = granted_b[tile];

    always_comb begin
      response_data[tile] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        if (b_read[bank] && (b_tile[bank] == 2'(tile))) begin
          response_data[tile] = {bank_data[bank], b_tag[bank]};
        end
      end
    end

    eue_clock_gate u_stage_gate (
      .clk          (clk),
      .enable       (response_valid[tile] | gr_valid[tile]),
      .reset_active (~rst_n),
      .test_enable  (scan_en),
      .gclk         (stage_clk[tile])
    );

    eue_link_out #(
      .WIDTH (66)
    ) u_stage (
      .clk       (stage_clk[tile]),
      .rst_n     (rst_n),
      .in_valid  (response_valid[tile]),
      .in_ready  (stage_ready[tile]),
      .in_data   (response_data[tile]),
      .out_valid (gr_valid[tile]),
      .out_ready (gr_ready[tile]),
      .out_data  ({gr_data[64*tile +: 64], gr_tag[2*tile +: 2]})
    );
  end

endmodule
