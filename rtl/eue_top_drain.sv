// Edge-state drain

module eue_top_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         drain_start,
  input  logic [11:0]  edge_count,
  output logic         drain_running,
  output logic [3:0]   request_valid,
  output logic [8:0]   request_address,
  input  logic [3:0]   request_taken,
  input  logic [3:0]   response_valid,
  input  logic [127:0] response_data,
  output logic [3:0]   response_pop,
  output logic         ed_valid,
  input  logic         ed_ready,
  output logic [63:0]  ed_data
);

  // Reads in flight or waiting in the tile queues, at most one per tile
  localparam logic [2:0] CREDITS = 3'd4;

  logic        drain_clk;
  logic [11:0] issue_index;
  logic [2:0]  outstanding;
  logic        issue_pending;
  logic        issue_open;
  logic [11:0] issue_next;
  logic        issue;
  logic [1:0]  consume_tile;
  logic        consume_high;
  logic [31:0] low_half;
  logic        head_valid;
  logic [31:0] head_data;
  logic        take_low;
  logic        push;
  logic        stage_ready;
  logic        finished;

  eue_clock_gate u_drain_gate (
    .clk          (clk),
    .enable       (drain_start | drain_running),
    .reset_active (~rst_n),
    .test_enable  (scan_en),
    .gclk         (drain_clk)
  );

  // Issue reads in edge order against credits
  assign issue_pending = drain_running & issue_open & (outstanding != CREDITS);
  assign request_address = issue_index[10:2];
  assign issue = |(request_valid & request_taken);
  assign issue_next = issue_index + 12'd1;

  always_comb begin
    request_valid = '0;
    request_valid[issue_index[1:0]] = issue_pending;
  end

  // Join the two halves of each edge in the same order
  assign head_valid = response_valid[consume_tile];
  assign head_data = response_data[32*consume_tile +: 32];
  assign take_low = drain_running & ~consume_high & head_valid;
  assign push = consume_high & head_valid & stage_ready;

  always_comb begin
    response_pop = '0;
    response_pop[consume_tile] = take_low | push;
  end

  assign finished = ~issue_open & (outstanding == 3'd0) & ~ed_valid & stage_ready;

  always_ff @(posedge drain_clk) begin
    if (!rst_n) begin
      drain_running <= 1'b0;
      issue_index <= '0;
      issue_open <= 1'b0;
      outstanding <= '0;
      consume_tile <= '0;
      consume_high <= 1'b0;
    end else if (drain_start) begin
      drain_running <= (edge_count != 12'd0);
      issue_index <= '0;
      issue_open <= (edge_count != 12'd0);
      outstanding <= '0;
      consume_tile <= '0;
      consume_high <= 1'b0;
    end else begin
      if (drain_running && finished) begin
        drain_running <= 1'b0;
      end
      if (issue) begin
        issue_index <= issue_next;
        issue_open <= (issue_next != edge_count);
      end
      outstanding <= outstanding + {2'b0, issue} - {2'b0, push};
      if (take_low) begin
        consume_high <= 1'b1;
      end
      if (push) begin
        consume_high <= 1'b0;
        consume_tile <= consume_tile + 2'd1;
      end
    end
  end

  always_ff @(posedge drain_clk) begin
    if (take_low) begin
      low_half <= head_data;
    end
  end

  // Present the edges through a two-entry stage
  eue_link_out #(
    .WIDTH (64)
  ) u_output (
    .clk       (drain_clk),
    .rst_n     (rst_n),
    .in_valid  (push),
    .in_ready  (stage_ready),
    .in_data   ({head_data, low_half}),
    .out_valid (ed_valid),
    .out_ready (ed_ready),
    .out_data  (ed_data)
  );

endmodule
