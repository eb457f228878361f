// Round-robin arbiter

module eue_top_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  logic [1:0] pointer;
  logic [1:0] candidate;
  logic [1:0] winner;
  logic       found;

  // Search from the requester after the last winner
  always_comb begin
    grant = '0;
    winner = pointer;
    found = 1'b0;
    candidate = pointer;
    for (int offset = 0; offset < 4; offset++) begin
      candidate = pointer + 2'(offset);
      if (!found && request[candidate]) begin
        grant[candidate] = 1'b1;
        winner = candidate;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (found) begin
      pointer <= winner + 2'd1;
    end
  end

endmodule
