// Output stage of a link

module eue_link_out #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The port register drives the pin, and the spare register takes the beat
  // that arrives while the port stalls. out_ready reaches only load enables.
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             port_load;
  logic             take;

  assign in_ready = ~spare_valid;
  assign take = in_valid & ~spare_valid;
  assign port_load = out_ready | ~out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (port_load) begin
      out_valid <= spare_valid | take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load && (spare_valid || take)) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (!port_load && take) begin
      spare_data <= in_data;
    end
  end

endmodule
