// Pass control

module eue_tile_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [1:0] iteration,
  input  logic [9:0] edge_count,
  output logic       busy,
  output logic       stall,
  input  logic       fill_idle,
  output logic       pass_go,
  output logic       running,
  output logic [9:0] edge_total,
  output logic       param_read,
  output logic [6:0] param_row,
  output logic       bias_shift,
  output logic       scale_load,
  output logic       step_valid,
  output logic       step_layer2,
  output logic [4:0] step_count,
  output logic       step_first,
  output logic       step_last,
  output logic       step_entry,
  output logic [6:0] step_row,
  input  logic [1:0] operand_ready,
  input  logic       credit_available,
  output logic       credit_take,
  input  logic       hidden_done,
  input  logic       writeback_done,
  input  logic       marker_sent
);

  logic       active;
  logic       start_pending;
  logic       accept;
  logic [1:0] pass_iteration;
  logic       param_active;
  logic [2:0] param_step;
  logic       params_ready;
  logic [9:0] layer1_edge;
  logic [9:0] hidden_edges;
  logic       layer2_owed;
  logic       period_layer2;
  logic       more_layer1;
  logic       hidden_complete;
  logic       layer1_go;
  logic       final_go;
  logic       to_layer2;
  logic       boundary;
  logic       stall_now;

  // Take a start
  // A fill operation still queued at the start completes before the pass
  // touches the macros.
  assign accept = start & ~active;
  assign pass_go = start_pending & fill_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      start_pending <= 1'b0;
      running <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (accept) begin
        active <= 1'b1;
      end else if (marker_sent) begin
        active <= 1'b0;
      end
      if (accept) begin
        start_pending <= 1'b1;
      end else if (pass_go) begin
        start_pending <= 1'b0;
      end
      if (pass_go) begin
        running <= (edge_total != '0);
      end else if (writeback_done) begin
        running <= 1'b0;
      end
      if (accept) begin
        busy <= (edge_count != '0);
      end else if (writeback_done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      edge_total <= edge_count;
      pass_iteration <= iteration;
    end
  end

  // Load biases and scales
  // Rows 96 + 8i to 96 + 8i + 6 are read in order, and each arrives one
  // cycle after its read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_active <= 1'b0;
      params_ready <= 1'b0;
    end else if (pass_go) begin
      param_active <= (edge_total != '0);
      params_ready <= 1'b0;
    end else if (param_active && param_step == 3'd7) begin
      param_active <= 1'b0;
      params_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_go) begin
      param_step <= '0;
    end else if (param_active) begin
      param_step <= param_step + 1'b1;
    end
  end

  assign param_read = param_active & (param_step != 3'd7);
  assign param_row = {2'b11, pass_iteration, param_step};
  assign bias_shift = param_active & (param_step != 3'd0) & (param_step != 3'd7);
  assign scale_load = param_active & (param_step == 3'd7);

  // Choose the next period
  // A period is layer 1 of one edge followed by layer 2 of the edge before
  // it. The last layer 2 runs alone once its hidden bytes are complete.
  assign more_layer1 = layer1_edge != edge_total;
  assign hidden_complete = hidden_edges == edge_total;
  assign layer1_go = more_layer1 & params_ready & operand_ready[layer1_edge[0]] & (~layer2_owed | credit_available);
  assign final_go = ~more_layer1 & layer2_owed & hidden_complete & credit_available;
  assign step_last = step_layer2 ? (step_count == 5'd7) : (step_count == 5'd23);
  assign to_layer2 = step_valid & step_last & ~step_layer2 & period_layer2;
  assign boundary = running & (~step_valid | step_last) & ~to_layer2;
  assign credit_take = boundary & ((layer1_go & layer2_owed) | final_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else if (!to_layer2 && !(step_valid && !step_last)) begin
      step_valid <= boundary & (layer1_go | final_go);
    end
  end

  always_ff @(posedge clk) begin
    if (to_layer2) begin
      step_layer2 <= 1'b1;
      step_count <= '0;
    end else if (step_valid && !step_last) begin
      step_count <= step_count + 1'b1;
    end else if (boundary && layer1_go) begin
      step_layer2 <= 1'b0;
      step_count <= '0;
      step_entry <= layer1_edge[0];
    end else if (boundary && final_go) begin
      step_layer2 <= 1'b1;
      step_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_go) begin
      layer1_edge <= '0;
      hidden_edges <= '0;
      layer2_owed <= 1'b0;
      period_layer2 <= 1'b0;
    end else begin
      if (boundary && layer1_go) begin
        layer1_edge <= layer1_edge + 1'b1;
        layer2_owed <= 1'b1;
        period_layer2 <= layer2_owed;
      end else if (boundary && final_go) begin
        layer2_owed <= 1'b0;
        period_layer2 <= 1'b0;
      end
      if (hidden_done) begin
        hidden_edges <= hidden_edges + 1'b1;
      end
    end
  end

  assign step_first = step_count == 5'd0;
  assign step_row = step_layer2 ? {pass_iteration, 2'b11, step_count[2:0]} : {pass_iteration, step_count};

  // Flag a stall
  // A cycle counts when a period could follow and is held back. The wait
  // for the first edge's operands and for the last hidden bytes is
  // pipeline fill, not a stall.
  assign stall_now = boundary & ((more_layer1 & (layer1_edge != '0) & ~layer1_go) | (~more_layer1 & layer2_owed & hidden_complete & ~credit_available));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_now;
    end
  end

endmodule
