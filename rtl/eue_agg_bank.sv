// Aggregator sum bank

module eue_agg_bank (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         read_slot,
  input  logic         grant_valid,
  input  logic [7:0]   grant_row,
  input  logic [55:0]  grant_features,
  input  logic         zero_load,
  input  logic         clear_write,
  input  logic         command_read,
  input  logic [7:0]   command_row,
  output logic         active,
  output logic [127:0] read_word
);

  logic             read_valid;
  logic             forward;
  logic [7:0]       read_row;
  logic [7:0][6:0]  read_features;
  logic             write_valid;
  logic [7:0]       write_row;
  logic [7:0][14:0] sum;
  logic [7:0][14:0] base;
  logic [7:0][15:0] total;
  logic [7:0][14:0] sum_next;
  logic [127:0]     write_word;
  logic             write_slot;
  logic             add;
  logic             macro_enable;
  logic             macro_write;
  logic [7:0]       macro_row;
  logic             read_clock;
  logic             sum_clock;

  assign write_slot = write_valid & ~read_slot;
  assign add = read_valid & ~read_slot;
  assign active = read_valid | write_valid;

  // Step the valid bits and register the forwarding compare
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      forward <= 1'b0;
      write_valid <= 1'b0;
    end else if (read_slot) begin
      read_valid <= grant_valid;
      forward <= grant_valid & read_valid & (grant_row == read_row);
    end else begin
      write_valid <= read_valid;
    end
  end

  // Hold the message of the read slot
  eue_clock_gate u_read_gate (
    .clk          (clk),
    .enable       (grant_valid),
    .reset_active (~reset_n),
    .test_enable  (scan_en),
    .gclk         (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_row <= grant_row;
    read_features <= grant_features;
  end

  // Add each feature to the stored or forwarded sum, saturating at 32767
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign base[lane] = forward ? sum[lane] : read_word[16*lane +: 15];
    assign total[lane] = {1'b0, base[lane]} + {9'b0, read_features[lane]};
    assign sum_next[lane] = total[lane][15] ? 15'h7fff : total[lane][14:0];
    assign write_word[16*lane +: 16] = {1'b0, sum[lane]};
  end

  // Load the sum register in the add cycle, or with zero before a clear
  eue_clock_gate u_sum_gate (
    .clk          (clk),
    .enable       (add | zero_load),
    .reset_active (~reset_n),
    .test_enable  (scan_en),
    .gclk         (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    write_row <= read_row;
    if (zero_load) begin
      sum <= '0;
    end else begin
      sum <= sum_next;
    end
  end

  // Share the macro between message reads, message writes and commands
  assign macro_enable = grant_valid | write_slot | clear_write | command_read;
  assign macro_write = write_slot | clear_write;

  always_comb begin
    if (clear_write || command_read) begin
      macro_row = command_row;
    end else if (read_slot) begin
      macro_row = grant_row;
    end else begin
      macro_row = write_row;
    end
  end

  eue_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_row),
    .wdata (write_word),
    .rdata (read_word)
  );

endmodule
