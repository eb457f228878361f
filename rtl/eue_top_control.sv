// Registers, commands and pass sequencer

module eue_top_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_valid,
  input  logic        access_cancel,
  input  logic [9:0]  access_address,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_error,
  output logic        load_hold,
  output logic        node_hold,
  output logic        load_restart,
  output logic [11:0] edge_count,
  input  logic [11:0] load_count,
  input  logic        load_idle,
  output logic [3:0]  broadcast_valid,
  output logic [2:0]  broadcast_op,
  output logic [8:0]  broadcast_address,
  output logic [31:0] broadcast_data,
  input  logic [3:0]  broadcast_taken,
  input  logic [3:0]  fill_idle,
  input  logic        config_valid,
  input  logic [31:0] config_data,
  output logic        config_pop,
  output logic        drain_start,
  input  logic        drain_running,
  output logic        readout_start,
  output logic [10:0] node_count,
  input  logic        readout_running,
  output logic        tile_start,
  output logic [1:0]  tile_iteration,
  output logic [39:0] tile_edge_count,
  input  logic [3:0]  tile_busy,
  input  logic [3:0]  tile_stall,
  output logic        command_valid,
  input  logic        command_ready,
  output logic        command_op,
  input  logic        aggregator_busy,
  input  logic        pass_done,
  output logic        pass_running
);

  localparam logic [9:0] WORD_EDGE_COUNT = 10'd2;
  localparam logic [9:0] WORD_NODE_COUNT = 10'd3;
  localparam logic [9:0] WORD_COMMAND = 10'd4;
  localparam logic [9:0] WORD_STATUS = 10'd5;
  localparam logic [9:0] WORD_PASS_CYCLES = 10'd6;
  localparam logic [9:0] WORD_STALL_CYCLES = 10'd7;
  localparam logic [9:0] WORD_LOAD_COUNT = 10'd8;

  localparam logic [2:0] COMMAND_START = 3'd1;
  localparam logic [2:0] COMMAND_CLEAR = 3'd2;
  localparam logic [2:0] COMMAND_READOUT = 3'd3;
  localparam logic [2:0] COMMAND_DRAIN = 3'd4;

  localparam logic [2:0] FILL_WEIGHT = 3'd3;
  localparam logic [2:0] FILL_CONFIG_WRITE = 3'd4;
  localparam logic [2:0] FILL_CONFIG_READ = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    CONFIG_WAIT,
    BROADCAST,
    CONFIG_READ
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        pass_finished;
  logic        aggregator_active;
  logic        clear_running;
  logic        readout_active;
  logic        any_running;
  logic        writes_locked;
  logic [31:0] pass_cycles;
  logic [31:0] stall_cycles;
  logic        busy_any;
  logic        stall_any;
  logic        pass_done_q;
  logic        is_window;
  logic        is_weight;
  logic        is_command;
  logic [2:0]  command_code;
  logic [1:0]  command_iteration;
  logic        command_refused;
  logic        hold_is_start;
  logic        hold_is_drain;
  logic [31:0] register_data;
  logic        register_known;
  logic [3:0]  broadcast_begin;
  logic        write_node_count;
  logic        edge_count_invalid;
  logic        node_count_invalid;
  logic        execute;
  logic        begin_aggregator;
  logic        readout_empty;
  logic [9:0]  edge_quarter;
  logic [1:0]  edge_remainder;
  logic [4:0]  status;

  // Decode the access
  assign is_window = (access_address[9:4] == 6'b000100);
  assign is_weight = access_address[9];
  assign is_command = (access_address == WORD_COMMAND);
  assign command_code = access_wdata[2:0];
  assign command_iteration = access_wdata[5:4];
  assign hold_is_start = is_command & (command_code == COMMAND_START);
  assign hold_is_drain = is_command & (command_code == COMMAND_DRAIN);
  assign readout_empty = (node_count == 11'd0);

  assign clear_running = aggregator_active & ~command_op;
  assign readout_active = (aggregator_active & command_op) | readout_running;
  assign any_running = pass_running | clear_running | readout_active | drain_running;
  assign writes_locked = pass_running | drain_running;
  assign command_refused = any_running
                         | (command_code == 3'd0)
                         | (command_code > COMMAND_DRAIN)
                         | ((command_code == COMMAND_START) & (command_iteration == 2'd3));

  assign status = {pass_finished, drain_running, readout_active, clear_running, pass_running};

  // Read the registers
  always_comb begin
    register_known = 1'b1;
    case (access_address)
      WORD_EDGE_COUNT: register_data = {20'b0, edge_count};
      WORD_NODE_COUNT: register_data = {21'b0, node_count};
      WORD_COMMAND: register_data = '0;
      WORD_STATUS: register_data = {27'b0, status};
      WORD_PASS_CYCLES: register_data = pass_cycles;
      WORD_STALL_CYCLES: register_data = stall_cycles;
      WORD_LOAD_COUNT: register_data = {20'b0, load_count};
      default: begin
        register_data = '0;
        register_known = 1'b0;
      end
    endcase
  end

  // Check the counts against the graph size
  assign edge_count_invalid = (access_wdata > 32'd2048);
  assign node_count_invalid = (access_wdata > 32'd1024);

  // Carry out the access
  always_comb begin
    state_next = state;
    access_done = 1'b0;
    access_error = 1'b0;
    access_rdata = '0;
    config_pop = 1'b0;
    broadcast_begin = '0;
    write_node_count = 1'b0;
    execute = 1'b0;
    begin_aggregator = 1'b0;
    case (state)
      IDLE: begin
        if (access_valid) begin
          if (!access_write) begin
            if (is_window) begin
              state_next = CONFIG_WAIT;
            end else begin
              access_done = 1'b1;
              access_rdata = register_data;
              access_error = ~register_known;
            end
          end else if (access_address == WORD_EDGE_COUNT) begin
            if (writes_locked || edge_count_invalid) begin
              access_done = 1'b1;
              access_error = 1'b1;
            end else begin
              state_next = HOLD;
            end
          end else if (access_address == WORD_NODE_COUNT) begin
            access_done = 1'b1;
            access_error = readout_active | node_count_invalid;
            write_node_count = ~readout_active & ~node_count_invalid;
          end else if (is_command) begin
            if (command_refused) begin
              access_done = 1'b1;
              access_error = 1'b1;
            end else if (hold_is_start || hold_is_drain) begin
              state_next = HOLD;
            end else begin
              access_done = 1'b1;
              begin_aggregator = 1'b1;
            end
          end else if (is_window || is_weight) begin
            if (writes_locked) begin
              access_done = 1'b1;
              access_error = 1'b1;
            end else begin
              broadcast_begin = 4'b1111;
              state_next = BROADCAST;
            end
          end else begin
            access_done = 1'b1;
            access_error = 1'b1;
          end
        end
      end
      // HOLD and CONFIG_WAIT end an access whose request has fallen, without
      // effect. Once its broadcast has begun, an access runs to its end,
      // which takes a few cycles, since no pass or drain runs then.
      HOLD: begin
        if (access_cancel) begin
          access_done = 1'b1;
          state_next = IDLE;
        end else if (load_idle && (&fill_idle)) begin
          access_done = 1'b1;
          execute = 1'b1;
          state_next = IDLE;
        end
      end
      CONFIG_WAIT: begin
        if (access_cancel) begin
          access_done = 1'b1;
          state_next = IDLE;
        end else if (!pass_running && !drain_running) begin
          broadcast_begin = 4'b0001;
          state_next = BROADCAST;
        end
      end
      BROADCAST: begin
        if ((broadcast_valid & ~broadcast_taken) == 4'b0000) begin
          if (access_write) begin
            access_done = 1'b1;
            state_next = IDLE;
          end else begin
            state_next = CONFIG_READ;
          end
        end
      end
      CONFIG_READ: begin
        if (config_valid) begin
          config_pop = 1'b1;
          access_done = 1'b1;
          access_rdata = config_data;
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign load_hold = (state == HOLD);
  assign node_hold = (state == HOLD) & hold_is_start;

  // Form the fill operation from the held access
  always_comb begin
    if (is_weight) begin
      broadcast_op = FILL_WEIGHT;
      broadcast_address = access_address[8:0];
    end else begin
      broadcast_op = access_write ? FILL_CONFIG_WRITE : FILL_CONFIG_READ;
      broadcast_address = {5'b0, access_address[3:0]};
    end
  end

  assign broadcast_data = access_wdata;

  // Split the edges over the tiles
  assign edge_quarter = edge_count[11:2];
  assign edge_remainder = edge_count[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      edge_count <= '0;
      node_count <= '0;
      load_restart <= 1'b0;
      broadcast_valid <= '0;
      drain_start <= 1'b0;
      readout_start <= 1'b0;
      tile_start <= 1'b0;
      tile_iteration <= '0;
      tile_edge_count <= '0;
      pass_running <= 1'b0;
      pass_finished <= 1'b0;
      command_valid <= 1'b0;
      command_op <= 1'b0;
      aggregator_active <= 1'b0;
    end else begin
      state <= state_next;
      load_restart <= 1'b0;
      drain_start <= 1'b0;
      readout_start <= 1'b0;
      tile_start <= 1'b0;
      broadcast_valid <= (broadcast_valid & ~broadcast_taken) | broadcast_begin;

      // Write the counts
      if (write_node_count) begin
        node_count <= access_wdata[10:0];
      end
      if (execute && (access_address == WORD_EDGE_COUNT)) begin
        edge_count <= access_wdata[11:0];
        load_restart <= 1'b1;
      end

      // Start a pass
      if (execute && hold_is_start) begin
        tile_start <= 1'b1;
        tile_iteration <= command_iteration;
        for (int tile = 0; tile < 4; tile++) begin
          tile_edge_count[10*tile +: 10] <= edge_quarter + {9'b0, (2'(tile) < edge_remainder)};
        end
        pass_running <= 1'b1;
        pass_finished <= 1'b0;
      end else if (pass_running && pass_done_q) begin
        pass_running <= 1'b0;
        pass_finished <= 1'b1;
      end

      // Start a drain
      if (execute && hold_is_drain) begin
        drain_start <= 1'b1;
      end

      // Send a clear or readout to the aggregator
      if (begin_aggregator) begin
        if (command_code == COMMAND_CLEAR) begin
          command_valid <= 1'b1;
          command_op <= 1'b0;
          aggregator_active <= 1'b1;
        end else if ((command_code == COMMAND_READOUT) && !readout_empty) begin
          command_valid <= 1'b1;
          command_op <= 1'b1;
          aggregator_active <= 1'b1;
          readout_start <= 1'b1;
        end
      end else begin
        if (command_valid && command_ready) begin
          command_valid <= 1'b0;
        end
        if (aggregator_active && !command_valid && command_ready && !aggregator_busy) begin
          aggregator_active <= 1'b0;
        end
      end
    end
  end

  // Count the pass and stall cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_any <= 1'b0;
      stall_any <= 1'b0;
      pass_done_q <= 1'b0;
      pass_cycles <= '0;
      stall_cycles <= '0;
    end else begin
      busy_any <= |tile_busy;
      stall_any <= |tile_stall;
      pass_done_q <= pass_done;
      if (execute && hold_is_start) begin
        pass_cycles <= '0;
        stall_cycles <= '0;
      end else begin
        pass_cycles <= pass_cycles + {31'b0, busy_any};
        stall_cycles <= stall_cycles + {31'b0, stall_any};
      end
    end
  end

endmodule
