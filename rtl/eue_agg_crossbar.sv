// Aggregator crossbar

module eue_agg_crossbar (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                read_slot,
  input  logic [3:0]          head_valid,
  input  logic [3:0]          head_last,
  input  logic [3:0][9:0]     head_node,
  input  logic [3:0][55:0]    head_features,
  output logic [3:0]          pop,
  output logic [3:0]          marker_pop,
  output logic [3:0]          grant_valid,
  output logic [3:0][7:0]     grant_row,
  output logic [3:0][55:0]    grant_features
);

  logic [3:0][3:0] request;
  logic [3:0][3:0] grant;

  // Request the bank of each head message in the read slot
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int tile = 0; tile < 4; tile++) begin
        request[bank][tile] = read_slot & head_valid[tile] & ~head_last[tile] & (head_node[tile][1:0] == 2'(bank));
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    eue_agg_arbiter u_arbiter (
      .clk     (clk),
      .reset_n (reset_n),
      .request (request[bank]),
      .grant   (grant[bank])
    );
  end

  // Steer the granted message to its bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      grant_valid[bank] = |request[bank];
      grant_row[bank] = '0;
      grant_features[bank] = '0;
      for (int tile = 0; tile < 4; tile++) begin
        grant_row[bank] = grant_row[bank] | ({8{grant[bank][tile]}} & head_node[tile][9:2]);
        grant_features[bank] = grant_features[bank] | ({56{grant[bank][tile]}} & head_features[tile]);
      end
    end
  end

  // Pop granted messages, and end markers as soon as they reach the head
  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      marker_pop[tile] = head_valid[tile] & head_last[tile];
      pop[tile] = marker_pop[tile] | grant[0][tile] | grant[1][tile] | grant[2][tile] | grant[3][tile];
    end
  end

endmodule
