// Aggregator command and pass control

module eue_agg_control (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_op,
  input  logic [10:0] cmd_count,
  output logic        busy,
  output logic        pass_done,
  input  logic [3:0]  arriving,
  input  logic [3:0]  head_valid,
  input  logic [3:0]  marker_pop,
  input  logic [3:0]  bank_active,
  input  logic        ro_valid,
  input  logic        ro_space,
  input  logic        ro_inflight,
  output logic        read_slot,
  output logic        hold_next,
  output logic        zero_load,
  output logic        clear_write,
  output logic [3:0]  command_read,
  output logic [7:0]  command_row,
  output logic        readout_active,
  output logic        issue,
  output logic [9:0]  issue_index
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    ZERO,
    READ
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        ready_seen;
  logic        readout_op;
  logic [10:0] count;
  logic [10:0] index;
  logic        accept;
  logic        drained;
  logic        read_end;
  logic [2:0]  markers;
  logic [2:0]  marker_count;
  logic        fire;

  // Take the command in the pin register if cmd_ready was high when it was
  // captured
  assign accept = cmd_valid & ready_seen;
  assign drained = (arriving == '0) & (head_valid == '0) & (bank_active == '0);
  assign readout_active = (state == READ);
  assign clear_write = (state == ZERO);
  assign zero_load = (state == DRAIN) & drained & ~readout_op;
  assign command_row = index[9:2];
  assign issue_index = index[9:0];

  // Read a sum only when the output stage is sure to have room for it
  assign issue = readout_active & (index != count) & (~ro_valid | (ro_space & ~ro_inflight));
  assign read_end = (index == count) & ~ro_inflight & ~ro_valid;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      command_read[bank] = issue & (index[1:0] == 2'(bank));
    end
  end

  // Let the pipelines empty before a command takes the banks
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          state_next = readout_op ? READ : ZERO;
        end
      end
      ZERO: begin
        if (index[9:2] == 8'hff) begin
          state_next = IDLE;
        end
      end
      default: begin
        if (read_end) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  assign hold_next = (state_next != IDLE);

  // Raise cmd_ready only in alternate idle cycles
  // A command taken at the pin reaches the state one cycle later, so
  // cmd_ready and busy would both show idle in the cycle after the
  // handshake. The low cycle after each high one covers that cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      cmd_ready <= 1'b0;
      busy <= 1'b0;
    end else begin
      state <= state_next;
      cmd_ready <= ~hold_next & ~cmd_ready;
      busy <= hold_next;
    end
  end

  always_ff @(posedge clk) begin
    ready_seen <= cmd_ready;
  end

  // Take the command and step the row or node index
  always_ff @(posedge clk) begin
    if (accept) begin
      readout_op <= cmd_op;
      count <= cmd_count;
    end
    if (state == DRAIN) begin
      index <= '0;
    end else if (clear_write) begin
      index <= index + 11'd4;
    end else if (issue) begin
      index <= index + 11'd1;
    end
  end

  // Alternate read and write slots
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_slot <= 1'b1;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  // Count end markers and report the pass once the banks are empty
  assign marker_count = {2'b00, marker_pop[0]} + {2'b00, marker_pop[1]} + {2'b00, marker_pop[2]} + {2'b00, marker_pop[3]};
  assign fire = (markers == 3'd4) & (bank_active == '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      markers <= '0;
      pass_done <= 1'b0;
    end else begin
      markers <= (fire ? 3'd0 : markers) + marker_count;
      pass_done <= fire;
    end
  end

endmodule
