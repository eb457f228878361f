// Aggregator unit testbench

module eue_agg_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic [3:0]   msg_valid = '0;
  logic [3:0]   msg_ready;
  logic [39:0]  msg_node = '0;
  logic [255:0] msg_data = '0;
  logic [3:0]   msg_last = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic         cmd_op = 1'b0;
  logic [10:0]  cmd_count = '0;
  logic         busy;
  logic         pass_done;
  logic         ro_valid;
  logic         ro_ready = 1'b0;
  logic [9:0]   ro_index;
  logic [127:0] ro_data;

  real half_period_ns = 0.625;

  // Run the clock at the period that the run asks for
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period_ns = period_ns / 2.0;
    end
    forever #(half_period_ns) clk = ~clk;
  end

  eue_agg dut (.*);

  typedef struct {
    bit        last;
    int        node;
    bit [63:0] data;
  } beat_t;

  // Stop at the first failure
  task automatic fail(string reason);
    $display("BENCH FAIL %s (at %0t)", reason, $time);
    $fatal(1, "stopped at the first failure");
  endtask

  // Reference sums, valid after a clear or after a rebasing readout
  int  ref_sum [1024][8];
  bit  ref_valid = 1'b0;
  bit  rebase = 1'b0;

  function automatic void add_reference(int node, bit [63:0] data);
    for (int lane = 0; lane < 8; lane++) begin
      int total;
      total = ref_sum[node][lane] + int'(data[8*lane +: 7]);
      ref_sum[node][lane] = (total > 32767) ? 32767 : total;
    end
  endfunction

  // Tile side state
  beat_t queue [4][$];
  int    gap_percent [4] = '{0, 0, 0, 0};

  // Monitor state, updated at each clock edge
  bit [3:0] taken;
  int  messages_taken = 0;
  int  markers_taken = 0;
  int  markers_pending = 0;
  int  done_pulses = 0;
  bit  rst_low_q = 1'b1;
  bit  reset_low_q = 1'b1;
  bit  cmd_ready_q = 1'b0;
  bit  pass_done_q = 1'b0;
  bit  command_taken = 1'b0;
  bit  command_taken_q = 1'b0;
  bit  clear_due = 1'b0;
  bit  busy_q = 1'b0;
  int  cycle = 0;
  int  command_cycle = 0;
  bit  ro_valid_q = 1'b0;
  bit  ro_ready_q = 1'b0;
  bit [137:0] ro_beat_q;
  int  readout_left = 0;
  int  readout_next = 0;
  int  readout_beats = 0;
  int  last_beat_cycle = 0;
  bit  readout_command = 1'b0;
  int  ready_percent = 100;

  // Port-level cases reached
  int  erased_at_handshake = 0;
  int  kept_after_command = 0;
  int  refused_outside_command = 0;
  int  back_to_back_same_node = 0;
  int  saturated_sums = 0;
  bit  command_end_q = 1'b0;
  int  last_node [4] = '{-1, -1, -1, -1};
  bit  last_taken_q [4] = '{0, 0, 0, 0};

  // Check the ports and follow every handshake
  always @(posedge clk) begin
    taken = msg_valid & msg_ready;
    cycle++;

    // Hold every output low once the partition reset has acted
    // rst_n passes one register in the partition, so the outputs are low
    // from the second edge after the pin is sampled low. The first two edges
    // are not judged, since the logic may start in any state.
    if (reset_low_q && cycle > 2) begin
      if (msg_ready != '0 || cmd_ready || busy || pass_done || ro_valid) begin
        fail("an output is active while the partition is in reset");
      end
    end

    if (!reset_low_q) begin
      // Refuse messages while a command runs
      if (busy && taken != '0) begin
        fail($sformatf("message taken while a command runs (links %b)", taken));
      end
      if (busy && cmd_ready) begin
        fail("cmd_ready high while a command runs");
      end
      if (cmd_ready && cmd_ready_q) begin
        fail("cmd_ready high in two cycles running");
      end
      if (command_taken && cmd_ready) begin
        fail("cmd_ready high in the cycle after a command handshake");
      end
      if (command_taken_q && (!busy || msg_ready != '0)) begin
        fail(busy ? "msg_ready high in the second cycle after a command handshake" : "busy low in the second cycle after a command handshake");
      end

      // Note the first edge at which a message may follow a command
      command_end_q = busy_q && !busy;

      // End a readout within two edges of its last beat
      if (command_end_q && readout_command) begin
        if (cycle - 1 <= last_beat_cycle || cycle - 1 > last_beat_cycle + 2) begin
          fail($sformatf("readout ended %0d edges after its last beat", cycle - 1 - last_beat_cycle));
        end
        readout_command = 1'b0;
      end

      // Add messages, count end markers
      for (int tile = 0; tile < 4; tile++) begin
        if (taken[tile]) begin
          if (msg_last[tile]) begin
            markers_taken++;
            markers_pending++;
            last_node[tile] = -1;
          end else begin
            int node;
            node = int'(msg_node[10*tile +: 10]);
            messages_taken++;
            if (last_taken_q[tile] && last_node[tile] == node) begin
              back_to_back_same_node++;
            end
            last_node[tile] = node;
            add_reference(node, msg_data[64*tile +: 64]);
            if (clear_due) begin
              erased_at_handshake++;
            end
            if (command_end_q) begin
              kept_after_command++;
            end
          end
        end
        if (msg_valid[tile] && !msg_ready[tile] && !busy && !command_taken) begin
          refused_outside_command++;
        end
        last_taken_q[tile] = taken[tile] && !msg_last[tile];
      end

      // Erase after the messages of the edge that follows the handshake
      if (clear_due) begin
        foreach (ref_sum[node, lane]) ref_sum[node][lane] = 0;
        ref_valid = 1'b1;
      end

      // Pulse pass_done once for every four end markers
      if (pass_done) begin
        if (pass_done_q) begin
          fail("pass_done high in two cycles running");
        end
        if (markers_pending < 4) begin
          fail($sformatf("pass_done after %0d end markers", markers_pending));
        end
        markers_pending -= 4;
        done_pulses++;
      end

      // Check the readout beats
      if (ro_valid_q && !ro_ready_q && {ro_index, ro_data} != ro_beat_q) begin
        fail("readout beat changed while stalled");
      end
      if (ro_valid_q && !ro_ready_q && !ro_valid) begin
        fail("readout beat withdrawn while stalled");
      end
      if (ro_valid && ro_ready) begin
        if (readout_left == 0) begin
          fail($sformatf("stray readout beat for node %0d", ro_index));
        end
        if (int'(ro_index) != readout_next) begin
          fail($sformatf("readout node %0d, expected %0d", ro_index, readout_next));
        end
        for (int lane = 0; lane < 8; lane++) begin
          int value;
          value = int'(ro_data[16*lane +: 16]);
          if (rebase) begin
            ref_sum[ro_index][lane] = value;
          end else if (ref_valid && value != ref_sum[ro_index][lane]) begin
            fail($sformatf("node %0d feature %0d sum %0d, expected %0d", ro_index, lane, value, ref_sum[ro_index][lane]));
          end
          if (value == 32767) begin
            saturated_sums++;
          end
        end
        readout_left--;
        readout_next++;
        readout_beats++;
        last_beat_cycle = cycle;
      end

      clear_due = 1'b0;
      command_taken_q = command_taken;
      command_taken = cmd_valid && cmd_ready;
      if (command_taken) begin
        command_cycle = cycle;
        clear_due = !cmd_op;
        readout_command = cmd_op && cmd_count != 0;
        if (cmd_op) begin
          readout_left = int'(cmd_count);
          readout_next = 0;
        end
      end
    end else begin
      taken = '0;
      command_taken = 1'b0;
      command_taken_q = 1'b0;
      clear_due = 1'b0;
      command_end_q = 1'b0;
      markers_pending = 0;
      readout_left = 0;
      readout_command = 1'b0;
      ref_valid = 1'b0;
      for (int tile = 0; tile < 4; tile++) begin
        last_taken_q[tile] = 1'b0;
      end
    end

    reset_low_q = rst_low_q;
    rst_low_q = !rst_n;
    cmd_ready_q = cmd_ready;
    pass_done_q = pass_done;
    busy_q = busy;
    ro_valid_q = ro_valid;
    ro_ready_q = ro_ready;
    ro_beat_q = {ro_index, ro_data};
  end

  // Drive the four tiles' message links
  always @(posedge clk) begin
    #0.1;
    for (int tile = 0; tile < 4; tile++) begin
      if (taken[tile] || !rst_n) begin
        msg_valid[tile] = 1'b0;
      end
      if (!msg_valid[tile] && rst_n && queue[tile].size() > 0 && $urandom_range(99) >= gap_percent[tile]) begin
        beat_t beat;
        beat = queue[tile].pop_front();
        msg_valid[tile] = 1'b1;
        msg_last[tile] = beat.last;
        msg_node[10*tile +: 10] = beat.last ? 10'($urandom) : 10'(beat.node);
        msg_data[64*tile +: 64] = beat.last ? {$urandom, $urandom} : beat.data;
      end
    end
  end

  // Drive ro_ready at random
  always @(posedge clk) begin
    #0.1;
    ro_ready = ($urandom_range(99) < ready_percent);
  end

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #0.2;
  endtask

  function automatic bit [63:0] random_features();
    bit [63:0] data;
    for (int lane = 0; lane < 8; lane++) begin
      data[8*lane +: 8] = 8'($urandom_range(127));
    end
    return data;
  endfunction

  function automatic void add_message(int tile, int node, bit [63:0] data);
    beat_t beat;
    beat.last = 1'b0;
    beat.node = node;
    beat.data = data;
    queue[tile].push_back(beat);
  endfunction

  function automatic void add_markers();
    beat_t beat;
    beat.last = 1'b1;
    beat.node = 0;
    beat.data = '0;
    for (int tile = 0; tile < 4; tile++) begin
      queue[tile].push_back(beat);
    end
  endfunction

  function automatic void set_gaps(int percent);
    for (int tile = 0; tile < 4; tile++) begin
      gap_percent[tile] = percent;
    end
  endfunction

  // Hand over a command and wait for its end
  task automatic command(bit op, int count);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_count = 11'(count);
    do step(); while (!command_taken);
    cmd_valid = 1'b0;
    cmd_op = 1'($urandom);
    cmd_count = 11'($urandom);
    step();
    while (busy) step();
  endtask

  task automatic clear();
    command(1'b0, 0);
    if (cycle - command_cycle < 257) begin
      fail($sformatf("clear ended %0d cycles after its handshake", cycle - command_cycle));
    end
  endtask

  task automatic readout(int count);
    int beats_before;
    beats_before = readout_beats;
    command(1'b1, count);
    if (readout_beats - beats_before != count || readout_left != 0) begin
      fail($sformatf("readout gave %0d of %0d sums", readout_beats - beats_before, count));
    end
  endtask

  // Wait for the pass to end, with every beat sent
  task automatic wait_pass();
    int pulses;
    int guard;
    pulses = done_pulses + 1;
    guard = 0;
    while (done_pulses < pulses && guard < 20000) begin
      step();
      guard++;
    end
    if (done_pulses != pulses) begin
      fail("no pass_done after four end markers");
    end
    for (int tile = 0; tile < 4; tile++) begin
      if (queue[tile].size() != 0 || msg_valid[tile]) begin
        fail($sformatf("tile %0d still had beats at pass_done", tile));
      end
    end
  endtask

  function automatic void random_messages(int per_tile, int nodes, int gap);
    set_gaps(gap);
    for (int tile = 0; tile < 4; tile++) begin
      for (int index = 0; index < per_tile; index++) begin
        add_message(tile, $urandom_range(nodes - 1), random_features());
      end
    end
  endfunction

  function automatic void random_pass(int per_tile, int nodes, int gap);
    random_messages(per_tile, nodes, gap);
    add_markers();
  endfunction

  task automatic reset(int length);
    rst_n = 1'b0;
    step(length);
    rst_n = 1'b1;
  endtask

  // Drop the tile queues and the link state of a reset
  task automatic reset_in_traffic(int length);
    rst_n = 1'b0;
    for (int tile = 0; tile < 4; tile++) begin
      queue[tile].delete();
    end
    step(length);
    cmd_valid = 1'b0;
    rst_n = 1'b1;
  endtask

  // Start the side branch of each case below with join_none. Verilator
  // loses the handle of a fork that waits for its branches when it splits
  // the long initial block into several functions.

  // Clear, and hand over two messages some cycles after its handshake
  task automatic clear_then_send(int offset);
    fork
      begin
        do step(); while (!command_taken);
        step(offset);
        add_message(offset, 100 + offset, random_features());
        add_message((offset + 1) % 4, 100 + offset, random_features());
      end
    join_none
    clear();
  endtask

  // Clear while two messages and the end markers wait
  task automatic clear_with_waiting();
    fork
      begin
        step(5);
        add_message(2, 1023, 64'h0102_0304_0506_0708);
        add_message(1, 6, 64'h0101_0101_0101_0101);
        add_markers();
      end
    join_none
    clear();
  endtask

  // Read out while a short pass waits
  task automatic readout_with_waiting();
    fork
      begin
        step(4);
        random_pass(5, 200, 0);
      end
    join_none
    readout(200);
  endtask

  // Start a readout or a clear, and assert rst_n some cycles later
  task automatic reset_during(bit op, int cycles);
    fork
      if (op) begin
        readout(1024);
      end else begin
        clear();
      end
    join_none
    step(cycles);
    rst_n = 1'b0;
    disable fork;
  endtask

  int seed;
  int watchdog_us;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("agg: seed %0d", seed);

    // Reset, with a message and a command offered from the start
    $display("agg: reset with a message and a clear offered");
    add_message(0, 3, random_features());
    cmd_valid = 1'b1;
    cmd_op = 1'b0;
    step(3);
    reset(32);
    clear();
    readout(1024);

    $display("agg: random pass over all nodes with gaps");
    random_pass(200, 1024, 50);
    wait_pass();
    ready_percent = 60;
    readout(1024);

    $display("agg: random pass over 8 nodes without gaps");
    random_pass(300, 8, 0);
    wait_pass();
    ready_percent = 30;
    readout(64);

    $display("agg: back-to-back messages to one receiver from every tile");
    set_gaps(0);
    for (int tile = 0; tile < 4; tile++) begin
      for (int index = 0; index < 40; index++) begin
        add_message(tile, 517, random_features());
      end
    end
    add_markers();
    wait_pass();
    ready_percent = 100;
    readout(1024);

    $display("agg: back-to-back messages from one tile to two rows of a bank");
    for (int index = 0; index < 30; index++) begin
      add_message(0, (index % 3 == 2) ? 521 : 517, random_features());
    end
    add_markers();
    wait_pass();
    readout(600);

    $display("agg: saturation with 270 maximal messages, and 258 that stop short of it");
    clear();
    set_gaps(10);
    for (int index = 0; index < 270; index++) begin
      add_message(index % 4, 1023, 64'h7f7f_7f7f_7f7f_7f7f);
    end
    for (int index = 0; index < 258; index++) begin
      add_message(index % 4, 1022, 64'h7f7f_7f7f_7f7f_7f7f);
    end
    add_markers();
    wait_pass();
    if (ref_sum[1023][0] != 32767 || ref_sum[1022][0] != 32766) begin
      fail("reference sums of the saturation case");
    end
    ready_percent = 70;
    readout(1024);

    $display("agg: clear while messages wait in the input FIFOs");
    set_gaps(0);
    for (int tile = 0; tile < 4; tile++) begin
      for (int index = 0; index < 6; index++) begin
        add_message(tile, 12 + 256 * tile, random_features());
      end
    end
    step(3);
    clear();
    add_markers();
    wait_pass();
    readout(1024);

    $display("agg: clear in the middle of traffic on every link, eight offsets");
    for (int offset = 0; offset < 8; offset++) begin
      random_messages(20, 1024, 0);
      step(6 + offset);
      clear();
      readout(1024);
    end
    add_markers();
    wait_pass();
    readout(1024);

    $display("agg: message handed over 0 to 3 cycles after a clear handshake");
    for (int offset = 0; offset < 4; offset++) begin
      clear_then_send(offset);
      step(10);
      readout(1024);
    end
    add_markers();
    wait_pass();
    readout(1024);

    $display("agg: message waiting through a clear, taken in the first cycle after it");
    clear_with_waiting();
    wait_pass();
    readout(1024);

    $display("agg: messages waiting through a readout");
    readout_with_waiting();
    wait_pass();
    ready_percent = 50;
    readout(1024);

    $display("agg: readouts of 0 and 1 sums");
    readout(0);
    readout(1);

    $display("agg: reset in mid-traffic, then a clear and a pass");
    random_pass(100, 64, 30);
    step(150);
    reset_in_traffic(32);
    clear();
    random_pass(100, 64, 30);
    wait_pass();
    readout(64);

    $display("agg: reset in the middle of a readout and of a clear");
    reset_during(1'b1, 300);
    reset_in_traffic(32);
    reset_during(1'b0, 100);
    reset_in_traffic(32);
    clear();
    random_pass(50, 16, 0);
    wait_pass();
    readout(16);

    // Sweep the reset over the read, add and write of one message, then
    // send two more to its row, so that a stale forward would show
    $display("agg: reset in each cycle of one message's read-modify-write");
    set_gaps(0);
    for (int offset = 0; offset < 10; offset++) begin
      add_message(0, 40, random_features());
      do step(); while (!taken[0]);
      step(offset);
      reset_in_traffic(32);
      rebase = 1'b1;
      readout(1024);
      rebase = 1'b0;
      ref_valid = 1'b1;
      add_message(0, (offset % 2 == 0) ? 0 : 40, random_features());
      add_message(0, 40, random_features());
      add_markers();
      wait_pass();
      readout(64);
    end

    $display("agg: pass without messages");
    add_markers();
    wait_pass();
    step(20);

    $display("agg: %0d messages and %0d end markers taken, %0d pass_done pulses, %0d readout beats",
             messages_taken, markers_taken, done_pulses, readout_beats);
    $display("agg: %0d back-to-back pairs to one node, %0d saturated features read, %0d messages erased at a clear handshake",
             back_to_back_same_node, saturated_sums, erased_at_handshake);
    $display("agg: %0d messages kept in the first cycle after a command, %0d cycles of a refused message outside commands",
             kept_after_command, refused_outside_command);
    if (back_to_back_same_node == 0 || saturated_sums == 0 || erased_at_handshake == 0 || kept_after_command == 0 || refused_outside_command == 0) begin
      fail("a case was not reached");
    end
    $display("BENCH PASS");
    $finish;
  end

  // End a hung run
  initial begin
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
      watchdog_us = 300;
    end
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0d us", watchdog_us));
  end

endmodule
