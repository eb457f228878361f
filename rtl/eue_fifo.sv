// Input FIFO with registered ready

module eue_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit REGISTERED_INPUT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold = 1'b0,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int PTR_BITS = $clog2(DEPTH);

  // With REGISTERED_INPUT the beat reaches in_valid one cycle after its
  // handshake, through a register at the pin, so it is pushed unchecked.
  // in_ready then leaves room for that beat and for one more that the sender
  // may hand over in the cycle in which in_ready falls.
  localparam int LIMIT = REGISTERED_INPUT ? DEPTH - 1 : DEPTH;

  logic [WIDTH-1:0]    entry [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   count;
  logic [PTR_BITS:0]   count_next;
  logic                push;
  logic                pop;

  assign push = REGISTERED_INPUT ? in_valid : in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign count_next = count + {{PTR_BITS{1'b0}}, push} - {{PTR_BITS{1'b0}}, pop};

  // Store the beat
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= in_data;
    end
  end

  // Track occupancy and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      in_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count_next;
      in_ready <= ~hold & (count_next < (PTR_BITS+1)'(LIMIT));
      out_valid <= (count_next != '0);
    end
  end

  assign out_data = entry[read_ptr];

endmodule
