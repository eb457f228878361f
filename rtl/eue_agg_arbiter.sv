// Round-robin bank arbiter

module eue_agg_arbiter (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  logic [1:0] last;
  logic [1:0] candidate;
  logic [1:0] winner;

  // Search from the tile after the last grant
  always_comb begin
    grant = '0;
    winner = last;
    candidate = last;
    for (int step = 1; step <= 4; step++) begin
      candidate = last + 2'(step);
      if ((grant == '0) && request[candidate]) begin
        grant[candidate] = 1'b1;
        winner = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last <= 2'd3;
    end else if (request != '0) begin
      last <= winner;
    end
  end

endmodule
