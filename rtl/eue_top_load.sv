// Edge loader

module eue_top_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         el_valid,
  output logic         el_ready,
  input  logic [83:0]  el_data,
  input  logic         load_hold,
  input  logic         pass_running,
  input  logic         drain_running,
  input  logic         load_restart,
  input  logic [11:0]  edge_count,
  output logic [11:0]  load_count,
  output logic         load_idle,
  output logic [3:0]   fill_valid,
  output logic [11:0]  fill_op,
  output logic [35:0]  fill_address,
  output logic [127:0] fill_data,
  input  logic [3:0]   fill_taken
);

  logic [1:0]  entry_clk;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;
  logic [11:0] load_count_next;
  logic        head_valid;
  logic [83:0] head_data;
  logic [10:0] head_index;
  logic [1:0]  head_tile;
  logic [3:0]  hold_valid;
  logic [1:0]  hold_beat [4];
  logic [3:0]  hold_load;
  logic [3:0]  hold_clk;
  logic        allowed;

  // Two entries at the pins, with a ready taken from the next count
  assign push = el_valid & el_ready;
  assign head_valid = (count != 2'd0);
  assign head_data = read_pointer ? g_entry[1].data : g_entry[0].data;
  assign head_index = read_pointer ? g_entry[1].index : g_entry[0].index;
  assign head_tile = head_index[1:0];
  assign pop = head_valid & ~hold_valid[head_tile];
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign load_count_next = load_restart ? 12'd0 : load_count + {11'b0, push};
  assign allowed = ~load_hold & ~pass_running & ~drain_running;

  // Compare the counts ahead of the pin, so that el_valid only selects
  logic at_count;
  logic one_short;
  logic reaches_count;

  assign at_count = (load_count == edge_count);
  assign one_short = (load_count + 12'd1 == edge_count);
  assign reaches_count = load_restart ? (edge_count == 12'd0) : (push ? one_short : at_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      el_ready <= 1'b0;
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      load_count <= '0;
    end else begin
      count <= count_next;
      load_count <= load_count_next;
      el_ready <= allowed & (count_next != 2'd2) & ~reaches_count;
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic [83:0] data;
    logic [10:0] index;

    eue_clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (push & (write_pointer == 1'(entry))),
      .reset_active (~rst_n),
      .test_enable  (scan_en),
      .gclk         (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      data <= el_data;
      index <= load_count[10:0];
    end
  end

  // Send each edge as three beats on its tile's fill bus
  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    logic [8:0]  slot;
    logic [83:0] data;

    assign hold_load[tile] = pop & (head_tile == 2'(tile));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[tile] <= 1'b0;
        hold_beat[tile] <= '0;
      end else if (hold_load[tile]) begin
        hold_valid[tile] <= 1'b1;
        hold_beat[tile] <= '0;
      end else if (fill_taken[tile]) begin
        hold_valid[tile] <= (hold_beat[tile] != 2'd2);
        hold_beat[tile] <= hold_beat[tile] + 2'd1;
      end
    end

    eue_clock_gate u_hold_gate (
      .clk          (clk),
      .enable       (hold_load[tile]),
      .reset_active (~rst_n),
      .test_enable  (scan_en),
      .gclk         (hold_clk[tile])
    );

    always_ff @(posedge hold_clk[tile]) begin
      slot <= head_index[10:2];
      data <= head_data;
    end

    assign fill_valid[tile] = hold_valid[tile];
    assign fill_op[3*tile +: 3] = {1'b0, hold_beat[tile]};
    assign fill_address[9*tile +: 9] = slot;

    always_comb begin
      case (hold_beat[tile])
        2'd0: fill_data[32*tile +: 32] = {12'b0, data[19:0]};
        2'd1: fill_data[32*tile +: 32] = data[51:20];
        default: fill_data[32*tile +: 32] = data[83:52];
      endcase
    end
  end

  assign load_idle = ~el_ready & (count == 2'd0) & (hold_valid == 4'b0000);

endmodule
