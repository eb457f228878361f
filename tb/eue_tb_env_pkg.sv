// Testbench runs and reference model

package eue_tb_env_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import eue_tb_pkg::*;
  import eue_macro_watch_pkg::*;

  class eue_tb_env;

    virtual eue_tb_if bus;
    real              period_ns;

    // Run control
    string       test_name;
    int          seed;
    real         watchdog_us;
    int          error_count;
    logic [63:0] rng_main;
    logic [63:0] rng_nl;
    logic [63:0] rng_el;
    logic [63:0] rng_ed;
    logic [63:0] rng_rs;
    logic [63:0] rng_apb;

    // Reference state of the block
    logic [31:0]  weight_target [WEIGHT_WORDS];
    logic [31:0]  weight_image [WEIGHT_WORDS];
    logic [31:0]  weight_held;
    logic [63:0]  node_state [MAX_NODES];
    logic [83:0]  edge_list [MAX_EDGES];
    logic [127:0] sum_model [MAX_NODES];
    logic [63:0]  expect_state [MAX_EDGES];
    logic [127:0] expect_sum [MAX_NODES];
    logic [83:0]  saved_edges [MAX_EDGES];
    logic [127:0] saved_sums [MAX_NODES];
    bit           weights_valid;
    bit           nodes_valid;
    int           lanes;

    // Test case files
    logic [31:0]  case_meta [3];
    logic [31:0]  case_weights [WEIGHT_WORDS];
    logic [63:0]  case_nodes [MAX_NODES];
    logic [83:0]  case_edges [MAX_EDGES];
    logic [63:0]  case_states [MAX_EDGES];
    logic [127:0] case_sums [MAX_NODES];
    int           case_edge_count;
    int           case_node_count;
    int           case_iteration;

    // Stream drivers and collectors
    int           nl_beat_count;
    logic [9:0]   nl_beat_index [4096];
    logic [63:0]  nl_beat_data [4096];
    int           nl_gap_percent;
    int           el_gap_percent;
    int           ed_ready_percent;
    int           rs_ready_percent;
    int           ready_run_max;
    int           ready_drop_max;
    int           apb_gap_max;
    bit           nl_abort;
    bit           el_abort;
    bit           ed_abort;
    bit           rs_abort;
    bit           ed_hold;
    bit           rs_hold;
    int           nl_sent;
    int           el_sent;
    int           drain_got;
    int           readout_got;
    realtime      el_first_time;
    realtime      drain_last_time;
    logic [63:0]  drain_data [MAX_EDGES];
    logic [127:0] readout_data [MAX_NODES];

    // Monitors
    int           core_reset_ticks;
    int           apb_reset_ticks;
    bit           judge_core;
    bit           judge_apb;
    bit           scan_mode;

    // SRAM enables owed by the operations since the last check
    int unsigned  enables_mark [KINDS][16];
    int unsigned  enables_owed [KINDS][16];
    bit           enables_known;
    bit           accounting;

    // Start of the last STATUS read that found the pass running
    realtime      pass_seen_time;

    // Last APB access
    logic [31:0]  apb_rdata;
    logic         apb_error;
    int           apb_wait_cycles;

    // ------------------------------------------------------------------
    // Progress, failures and the end of a run

    task automatic note(input string message);
      $display("[%10.3f us] %s: %s", $realtime / 1000.0, test_name, message);
    endtask

    task automatic finish_run();
      wait_idle("the end of the run");
      check_rest("at the end of the run");
      if (error_count == 0) begin
        $display("BENCH PASS");
      end
      $finish;
    endtask

    // Report the first mismatch and end the run, since Verilator stops at $error
    task automatic fail(input string reason);
      error_count++;
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
      $finish;
    endtask

    // ------------------------------------------------------------------
    // Clocks

    task automatic core_tick();
      @(posedge bus.clk);
      #(bus.core_half_ns * 0.5);
    endtask

    task automatic apb_tick();
      @(posedge bus.pclk);
      #(bus.apb_half_ns * 0.5);
    endtask

    task automatic run_watchdog();
      #(watchdog_us * 1000.0);
      fail($sformatf("watchdog: run still going after %0.1f us", watchdog_us));
    endtask

    function automatic bit chance(inout logic [63:0] state, input int percent);
      if (percent <= 0) begin
        return 1'b0;
      end
      if (percent >= 100) begin
        return 1'b1;
      end
      return random_range(state, 0, 99) < percent;
    endfunction

    // ------------------------------------------------------------------
    // Reset and known-output monitors

    // Every ready and valid output must be low from the fourth edge of a reset
    task automatic monitor_core();
      forever begin
        core_tick();
        core_gates_open = bus.core_reset_ticks >= 8 && !scan_mode;
        if (bus.rst_n !== 1'b1) begin
          enables_known = 1'b0;
        end
        if (bus.core_reset_ticks >= 4 && !scan_mode) begin
          judge_core = 1'b1;
          if (bus.nl_ready !== 1'b0 || bus.el_ready !== 1'b0 || bus.ed_valid !== 1'b0 || bus.rs_valid !== 1'b0) begin
            fail($sformatf("port open in core reset cycle %0d: nl_ready %b el_ready %b ed_valid %b rs_valid %b",
                           bus.core_reset_ticks, bus.nl_ready, bus.el_ready, bus.ed_valid, bus.rs_valid));
          end
        end
        if (bus.core_release_ticks <= 2 && bus.core_last_reset >= 4 && !scan_mode) begin
          if (bus.nl_ready !== 1'b0 || bus.el_ready !== 1'b0 || bus.ed_valid !== 1'b0 || bus.rs_valid !== 1'b0) begin
            fail($sformatf("port open %0d edges after the core reset: nl_ready %b el_ready %b ed_valid %b rs_valid %b",
                           bus.core_release_ticks, bus.nl_ready, bus.el_ready, bus.ed_valid, bus.rs_valid));
          end
        end
        if (judge_core && !scan_mode && $isunknown({bus.nl_ready, bus.el_ready, bus.ed_valid, bus.rs_valid})) begin
          fail($sformatf("unknown handshake output: nl_ready %b el_ready %b ed_valid %b rs_valid %b",
                         bus.nl_ready, bus.el_ready, bus.ed_valid, bus.rs_valid));
        end
      end
    endtask

    task automatic monitor_apb();
      forever begin
        apb_tick();
        if (bus.apb_reset_ticks >= 3 && !scan_mode) begin
          judge_apb = 1'b1;
          if (bus.apb_pready !== 1'b0) begin
            fail($sformatf("apb_pready %b in APB reset cycle %0d", bus.apb_pready, bus.apb_reset_ticks));
          end
        end
        if (judge_apb && !scan_mode && $isunknown({bus.apb_pready, bus.apb_pslverr})) begin
          fail($sformatf("unknown APB output: pready %b pslverr %b", bus.apb_pready, bus.apb_pslverr));
        end
      end
    endtask

    // ------------------------------------------------------------------
    // APB master

    // Start at a pclk tick and end at the tick after the completing edge
    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
      int waits;
      if (apb_gap_max > 0) begin
        repeat (random_range(rng_apb, 0, apb_gap_max)) begin
          bus.apb_paddr = 12'(next_random(rng_apb));
          bus.apb_pwdata = next_random(rng_apb);
          apb_tick();
        end
      end
      bus.apb_psel = 1'b1;
      bus.apb_penable = 1'b0;
      bus.apb_pwrite = write;
      bus.apb_paddr = address;
      bus.apb_pwdata = data;
      apb_tick();
      bus.apb_penable = 1'b1;
      waits = 0;
      while (bus.apb_pready !== 1'b1) begin
        apb_tick();
        waits++;
        if (waits > 2000) begin
          fail($sformatf("APB access of 0x%03h (write %b) never completes", address, write));
        end
      end
      apb_rdata = bus.apb_prdata;
      apb_error = bus.apb_pslverr;
      apb_wait_cycles = waits;
      if ($isunknown(apb_error)) begin
        fail($sformatf("apb_pslverr unknown at 0x%03h", address));
      end
      if (write && address == ADDR_COMMAND && apb_error === 1'b0 && !accounting) begin
        enables_known = 1'b0;
      end
      apb_tick();
      bus.apb_psel = 1'b0;
      bus.apb_penable = 1'b0;
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
      apb_access(1'b1, address, data);
      if (apb_error !== 1'b0) begin
        fail($sformatf("write of 0x%08h to 0x%03h ended with pslverr", data, address));
      end
    endtask

    task automatic reg_write_refused(input logic [11:0] address, input logic [31:0] data, input string why);
      apb_access(1'b1, address, data);
      if (apb_error !== 1'b1) begin
        fail($sformatf("write of 0x%08h to 0x%03h (%s) was not refused", data, address, why));
      end
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
      apb_access(1'b0, address, 32'd0);
      if (apb_error !== 1'b0) begin
        fail($sformatf("read of 0x%03h ended with pslverr", address));
      end
      if ($isunknown(apb_rdata)) begin
        fail($sformatf("read of 0x%03h returned unknown bits 0x%08h", address, apb_rdata));
      end
      data = apb_rdata;
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
      logic [31:0] value;
      reg_read(address, value);
      if (value !== expected) begin
        fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
      end
    endtask

    task automatic send_command(input logic [2:0] op, input int iteration);
      reg_write(ADDR_COMMAND, {26'd0, 2'(iteration), 1'b0, op});
    endtask

    task automatic send_command_refused(input logic [2:0] op, input int iteration, input string why);
      reg_write_refused(ADDR_COMMAND, {26'd0, 2'(iteration), 1'b0, op}, why);
    endtask

    task automatic read_status(output logic [31:0] status);
      reg_read(ADDR_STATUS, status);
    endtask

    // Poll STATUS until no operation runs
    task automatic wait_idle(input string what);
      logic [31:0] status;
      int polls;
      realtime asked;
      polls = 0;
      forever begin
        asked = $realtime;
        read_status(status);
        if (status[STATUS_PASS]) begin
          pass_seen_time = asked;
        end
        if (status[3:0] == 4'd0) begin
          break;
        end
        polls++;
        if (polls > 20000) begin
          fail($sformatf("%s: STATUS still 0x%08h after %0d polls", what, status, polls));
        end
      end
    endtask

    // Poll BRIDGE and require core accesses to fail while it reads 0
    task automatic wait_core_ready();
      logic [31:0] bridge_before;
      logic [31:0] bridge_after;
      logic        refused;
      int          polls;
      polls = 0;
      forever begin
        apb_access(1'b0, ADDR_BRIDGE, 32'd0);
        bridge_before = apb_rdata;
        if (apb_error !== 1'b0) begin
          fail("BRIDGE read ended with pslverr");
        end
        if (bridge_before[0] === 1'b1) begin
          break;
        end
        apb_access(1'b0, ADDR_EDGE_COUNT, 32'd0);
        refused = apb_error;
        apb_access(1'b0, ADDR_BRIDGE, 32'd0);
        bridge_after = apb_rdata;
        if (bridge_after[0] !== 1'b1 && refused !== 1'b1) begin
          fail("EDGE_COUNT read was answered while BRIDGE bit 0 read 0 before and after it");
        end
        if (bridge_after[0] === 1'b1) begin
          break;
        end
        polls++;
        if (polls > 500) begin
          fail("BRIDGE bit 0 never rises after reset");
        end
      end
    endtask

    task automatic check_reset_values(input string when);
      reg_expect(ADDR_EDGE_COUNT, 32'd0, {"EDGE_COUNT ", when});
      reg_expect(ADDR_NODE_COUNT, 32'd0, {"NODE_COUNT ", when});
      reg_expect(ADDR_LOAD_COUNT, 32'd0, {"LOAD_COUNT ", when});
      reg_expect(ADDR_STATUS, 32'd0, {"STATUS ", when});
      reg_expect(ADDR_PASS_CYCLES, 32'd0, {"PASS_CYCLES ", when});
      reg_expect(ADDR_STALL_CYCLES, 32'd0, {"STALL_CYCLES ", when});
    endtask

    // ------------------------------------------------------------------
    // Resets

    task automatic pulse_core_reset(input int cycles);
      bus.rst_n = 1'b0;
      repeat (cycles) begin
        core_tick();
      end
      bus.rst_n = 1'b1;
    endtask

    task automatic pulse_apb_reset(input int cycles);
      bus.presetn = 1'b0;
      repeat (cycles) begin
        apb_tick();
      end
      bus.presetn = 1'b1;
    endtask

    task automatic reset_domains(input int core_cycles, input int apb_cycles);
      fork
        begin
          core_tick();
          pulse_core_reset(core_cycles);
        end
        begin
          apb_tick();
          pulse_apb_reset(apb_cycles);
        end
      join
      apb_tick();
      wait_core_ready();
    endtask

    // ------------------------------------------------------------------
    // Clock gates and SRAMs at rest

    // Let the block settle with every input idle, then require every clock
    // gate closed and every SRAM disabled
    task automatic check_rest(input string when);
      repeat (REST_SETTLE) begin
        core_tick();
      end
      note($sformatf("clock gates and SRAMs at rest %s", when));
      at_rest = 1'b1;
      repeat (REST_CYCLES) begin
        core_tick();
      end
      at_rest = 1'b0;
    endtask

    // The SRAM models count their enables in every build. A build that
    // simulates the kit's own clock-gate cell leaves the gates unwatched.
    task automatic check_watches();
      int expected [KINDS] = '{4, 12, 8, 8};
      for (int kind = 0; kind < KINDS; kind++) begin
        if (sram_count[kind] != expected[kind]) begin
          fail($sformatf("%0d SRAMs of kind %0d are watched, expected %0d", sram_count[kind], kind,
                         expected[kind]));
        end
      end
      if (gate_count == 0) begin
        note("clock gates are not watched in this build");
      end else if (gate_count != CLOCK_GATES) begin
        fail($sformatf("%0d clock gates are watched, expected %0d", gate_count, CLOCK_GATES));
      end
    endtask

    // ------------------------------------------------------------------
    // SRAM enables owed by each operation

    // Edge e lies in tile e mod 4, bank (e div 4) div 256
    function automatic int edge_macro(input int e);
      return 2 * (e % 4) + (e / 4) / 256;
    endfunction

    function automatic void owe_node_write(input logic [9:0] node);
      enables_owed[KIND_STATE][node[1:0]]++;
    endfunction

    function automatic void owe_edge_write(input int e);
      enables_owed[KIND_LIST][edge_macro(e)]++;
      enables_owed[KIND_STATE][4 + edge_macro(e)]++;
    endfunction

    // An odd weight word writes one macro in each tile
    function automatic void owe_weight_write(input int word);
      if (word % 2 == 1) begin
        for (int tile = 0; tile < 4; tile++) begin
          enables_owed[KIND_WEIGHT][2 * tile + (word / 2) % 2]++;
        end
      end
    endfunction

    function automatic void owe_clear();
      for (int bank = 0; bank < 4; bank++) begin
        enables_owed[KIND_SUM][bank] += 256;
      end
    endfunction

    function automatic void owe_readout(input int count);
      for (int n = 0; n < count; n++) begin
        enables_owed[KIND_SUM][n % 4]++;
      end
    endfunction

    function automatic void owe_drain(input int count);
      for (int e = 0; e < count; e++) begin
        enables_owed[KIND_STATE][4 + edge_macro(e)]++;
      end
    endfunction

    // A pass reads each edge's list entry, reads and writes its state,
    // gathers two node states and reads and writes one sum. Each weight macro
    // of a tile with edges gives 7 parameter rows and 32 rows an edge.
    function automatic void owe_pass(input int count);
      int tile_edges [4] = '{0, 0, 0, 0};
      for (int e = 0; e < count; e++) begin
        tile_edges[e % 4]++;
        enables_owed[KIND_LIST][edge_macro(e)]++;
        enables_owed[KIND_STATE][4 + edge_macro(e)] += 2;
        enables_owed[KIND_STATE][edge_list[e][1:0]]++;
        enables_owed[KIND_STATE][edge_list[e][11:10]]++;
        enables_owed[KIND_SUM][edge_list[e][11:10]] += 2;
      end
      for (int tile = 0; tile < 4; tile++) begin
        if (tile_edges[tile] > 0) begin
          enables_owed[KIND_WEIGHT][2 * tile] += 7 + 32 * tile_edges[tile];
          enables_owed[KIND_WEIGHT][2 * tile + 1] += 7 + 32 * tile_edges[tile];
        end
      end
    endfunction

    // Compare the enables of each kind, sorted over its macros, with those
    // owed since the last check. A reset or an operation issued outside the
    // accounted tasks leaves the count unknown until the next check.
    task automatic check_enables(input string what);
      int unsigned seen [$];
      int unsigned owed [$];
      string       seen_text;
      string       owed_text;
      if (enables_known) begin
        for (int kind = 0; kind < KINDS; kind++) begin
          seen.delete();
          owed.delete();
          for (int i = 0; i < sram_count[kind]; i++) begin
            seen.push_back(sram_enables[kind][i] - enables_mark[kind][i]);
            owed.push_back(enables_owed[kind][i]);
          end
          seen.sort();
          owed.sort();
          seen_text = "";
          owed_text = "";
          for (int i = 0; i < seen.size(); i++) begin
            seen_text = {seen_text, $sformatf(" %0d", seen[i])};
            owed_text = {owed_text, $sformatf(" %0d", owed[i])};
          end
          if (seen_text != owed_text) begin
            fail($sformatf("%s: SRAMs of kind %0d enabled%s times, expected%s", what, kind, seen_text, owed_text));
          end
        end
      end
      for (int kind = 0; kind < KINDS; kind++) begin
        for (int i = 0; i < 16; i++) begin
          enables_mark[kind][i] = sram_enables[kind][i];
          enables_owed[kind][i] = 0;
        end
      end
      enables_known = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Reference model of the edge update

    function automatic logic signed [7:0] weight_byte(input int row, input int lane);
      logic [31:0] word;
      word = weight_image[4 * row + lane / 4];
      return word[8 * (lane % 4) +: 8];
    endfunction

    function automatic logic [63:0] edge_update(input logic [83:0] entry, input int iteration);
      logic signed [7:0] x [24];
      logic [7:0]        hidden [16];
      logic [63:0]       result;
      logic [63:0]       sender_state;
      logic [63:0]       receiver_state;
      logic [31:0]       sum;
      int                base;
      int                bias_base;
      int                weight;
      base = 32 * iteration;
      bias_base = 384 + 32 * iteration;
      sender_state = node_state[entry[9:0]];
      receiver_state = node_state[entry[19:10]];
      for (int c = 0; c < 8; c++) begin
        x[c] = entry[20 + 8 * c +: 8];
        x[8 + c] = sender_state[8 * c +: 8];
        x[16 + c] = receiver_state[8 * c +: 8];
      end
      for (int j = 0; j < 16; j++) begin
        sum = weight_image[bias_base + j];
        for (int c = 0; c < 24; c++) begin
          sum = sum + 32'(int'(weight_byte(base + c, j)) * int'(x[c]));
        end
        hidden[j] = requant(sum, weight_image[bias_base + 24][15:0], weight_image[bias_base + 25][4:0]);
      end
      for (int k = 0; k < 8; k++) begin
        sum = weight_image[bias_base + 16 + k];
        for (int j = 0; j < 16; j++) begin
          if (j < 8) begin
            weight = int'(weight_byte(base + 24 + j, k));
          end else begin
            weight = int'(weight_byte(base + 24 + j - 8, k + 8));
          end
          sum = sum + 32'(weight * int'(hidden[j]));
        end
        result[8 * k +: 8] = requant(sum, weight_image[bias_base + 26][15:0], weight_image[bias_base + 27][4:0]);
      end
      return result;
    endfunction

    // Apply one pass to the reference edges and sums
    task automatic model_pass(input int iteration, input int count);
      logic [63:0] updated [MAX_EDGES];
      for (int e = 0; e < count; e++) begin
        updated[e] = edge_update(edge_list[e], iteration);
      end
      for (int e = 0; e < count; e++) begin
        edge_list[e][83:20] = updated[e];
        sum_model[edge_list[e][19:10]] = add_message(sum_model[edge_list[e][19:10]], updated[e]);
      end
    endtask

    task automatic expect_from_model(input int edge_count);
      for (int e = 0; e < edge_count; e++) begin
        expect_state[e] = edge_list[e][83:20];
      end
      for (int n = 0; n < MAX_NODES; n++) begin
        expect_sum[n] = sum_model[n];
      end
    endtask

    task automatic save_model();
      for (int e = 0; e < MAX_EDGES; e++) begin
        saved_edges[e] = edge_list[e];
      end
      for (int n = 0; n < MAX_NODES; n++) begin
        saved_sums[n] = sum_model[n];
      end
    endtask

    task automatic restore_model();
      for (int e = 0; e < MAX_EDGES; e++) begin
        edge_list[e] = saved_edges[e];
      end
      for (int n = 0; n < MAX_NODES; n++) begin
        sum_model[n] = saved_sums[n];
      end
    endtask

    // ------------------------------------------------------------------
    // Random content

    task automatic make_random_nodes();
      for (int n = 0; n < MAX_NODES; n++) begin
        node_state[n] = random_64(rng_main);
      end
    endtask

    task automatic make_random_edges(input int count, input int node_low, input int node_high);
      logic [9:0] sender;
      logic [9:0] receiver;
      for (int e = 0; e < count; e++) begin
        sender = 10'(random_range(rng_main, node_low, node_high));
        receiver = 10'(random_range(rng_main, node_low, node_high));
        edge_list[e] = {random_64(rng_main), receiver, sender};
      end
    endtask

    // Fill the rows of one iteration with values that keep outputs spread
    task automatic make_random_weights(input int iteration);
      int bias_base;
      for (int w = 128 * iteration; w < 128 * iteration + 128; w++) begin
        weight_target[w] = next_random(rng_main);
      end
      bias_base = 384 + 32 * iteration;
      for (int w = bias_base; w < bias_base + 32; w++) begin
        weight_target[w] = 32'(random_range(rng_main, -6000, 6000));
      end
      weight_target[bias_base + 24] = 32'(random_range(rng_main, 16384, 65535));
      weight_target[bias_base + 25] = 32'(random_range(rng_main, 22, 24));
      weight_target[bias_base + 26] = 32'(random_range(rng_main, 16384, 65535));
      weight_target[bias_base + 27] = 32'(random_range(rng_main, 21, 23));
    endtask

    // ------------------------------------------------------------------
    // Weights

    // Mirror the pairing rule: an odd word stores the last held even word
    task automatic write_weight(input int word, input logic [31:0] value);
      reg_write(ADDR_WEIGHTS + 12'(4 * word), value);
      owe_weight_write(word);
      if (word % 2 == 0) begin
        weight_held = value;
      end else begin
        weight_image[word - 1] = weight_held;
        weight_image[word] = value;
      end
    endtask

    task automatic load_weights(input int iteration_mask);
      note($sformatf("loading weights of iterations 0x%0h", iteration_mask));
      for (int iteration = 0; iteration < 3; iteration++) begin
        if (iteration_mask[iteration]) begin
          for (int w = 128 * iteration; w < 128 * iteration + 128; w++) begin
            write_weight(w, weight_target[w]);
          end
          for (int w = 384 + 32 * iteration; w < 384 + 32 * iteration + 28; w++) begin
            write_weight(w, weight_target[w]);
          end
        end
      end
    endtask

    task automatic load_all_weights();
      note("loading all 512 weight words");
      for (int w = 0; w < WEIGHT_WORDS; w++) begin
        write_weight(w, weight_target[w]);
      end
      weights_valid = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Node-state load

    task automatic queue_node(input int index, input logic [63:0] data);
      nl_beat_index[nl_beat_count] = 10'(index);
      nl_beat_data[nl_beat_count] = data;
      nl_beat_count++;
    endtask

    task automatic queue_all_nodes();
      nl_beat_count = 0;
      for (int n = 0; n < MAX_NODES; n++) begin
        queue_node(n, node_state[n]);
      end
    endtask

    // Hold each beat until taken, and show random data between beats
    task automatic drive_nodes();
      bit holding;
      int idle;
      holding = 1'b0;
      idle = 0;
      nl_sent = 0;
      core_tick();
      while (nl_sent < nl_beat_count && !nl_abort) begin
        if (!holding && chance(rng_nl, nl_gap_percent)) begin
          bus.nl_valid = 1'b0;
          bus.nl_index = 10'(next_random(rng_nl));
          bus.nl_data = random_64(rng_nl);
        end else begin
          bus.nl_valid = 1'b1;
          bus.nl_index = nl_beat_index[nl_sent];
          bus.nl_data = nl_beat_data[nl_sent];
          holding = 1'b1;
        end
        if (bus.nl_valid && bus.nl_ready === 1'b1) begin
          owe_node_write(nl_beat_index[nl_sent]);
          nl_sent++;
          holding = 1'b0;
          idle = 0;
        end
        idle++;
        if (idle > 100000) begin
          fail($sformatf("node load stuck at beat %0d of %0d", nl_sent, nl_beat_count));
        end
        core_tick();
      end
      bus.nl_valid = 1'b0;
    endtask

    task automatic load_nodes();
      note($sformatf("loading %0d node states", nl_beat_count));
      nl_abort = 1'b0;
      drive_nodes();
      nodes_valid = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Edge load

    task automatic drive_edges(input int first, input int count);
      bit holding;
      int idle;
      holding = 1'b0;
      idle = 0;
      el_sent = 0;
      el_first_time = 0;
      core_tick();
      while (el_sent < count && !el_abort) begin
        if (!holding && chance(rng_el, el_gap_percent)) begin
          bus.el_valid = 1'b0;
          bus.el_data = {random_64(rng_el), 20'(next_random(rng_el))};
        end else begin
          bus.el_valid = 1'b1;
          bus.el_data = edge_list[first + el_sent];
          holding = 1'b1;
        end
        if (bus.el_valid && bus.el_ready === 1'b1) begin
          if (el_sent == 0) begin
            el_first_time = $realtime;
          end
          owe_edge_write(first + el_sent);
          el_sent++;
          holding = 1'b0;
          idle = 0;
        end
        idle++;
        if (idle > 100000) begin
          fail($sformatf("edge load stuck at beat %0d of %0d", el_sent, count));
        end
        core_tick();
      end
      bus.el_valid = 1'b0;
    endtask

    task automatic load_edges(input int count);
      note($sformatf("loading %0d edges", count));
      reg_write(ADDR_EDGE_COUNT, 32'(count));
      el_abort = 1'b0;
      drive_edges(0, count);
      reg_expect(ADDR_LOAD_COUNT, 32'(count), "LOAD_COUNT after the edge load");
    endtask

    // ------------------------------------------------------------------
    // Drain and readout collectors

    function automatic bit next_ready(inout logic [63:0] state, input int percent, inout int run_left,
                                      inout bit run_value);
      if (ready_run_max > 0) begin
        if (run_left == 0) begin
          run_left = random_range(state, 1, ready_run_max);
          run_value = chance(state, percent);
        end
        run_left--;
        return run_value;
      end
      return chance(state, percent);
    endfunction

    // With ready_drop_max set, drop ready for 1 to ready_drop_max cycles from
    // the cycle after each one in which valid rises
    function automatic bit drop_after_rise(inout logic [63:0] state, input logic valid, inout bit valid_before,
                                           inout int drop_left);
      bit drop;
      drop = drop_left > 0;
      if (drop) begin
        drop_left--;
      end else if (ready_drop_max > 0 && valid === 1'b1 && !valid_before) begin
        drop_left = random_range(state, 1, ready_drop_max);
      end
      valid_before = valid === 1'b1;
      return drop;
    endfunction

    // A valid beat that is not taken must stay with the same data
    task automatic collect_drain(input int count);
      bit          waiting;
      logic [63:0] waiting_data;
      int          run_left;
      bit          run_value;
      bit          valid_before;
      int          drop_left;
      bit          drop;
      int          idle;
      waiting = 1'b0;
      waiting_data = '0;
      run_left = 0;
      run_value = 1'b0;
      valid_before = 1'b0;
      drop_left = 0;
      idle = 0;
      drain_got = 0;
      drain_last_time = 0;
      core_tick();
      while (drain_got < count && !ed_abort) begin
        if (waiting && (bus.ed_valid !== 1'b1 || bus.ed_data !== waiting_data)) begin
          fail($sformatf("ed_ beat %0d withdrawn or changed while stalled", drain_got));
        end
        drop = drop_after_rise(rng_ed, bus.ed_valid, valid_before, drop_left);
        bus.ed_ready = !ed_hold && !drop && next_ready(rng_ed, ed_ready_percent, run_left, run_value);
        if (bus.ed_valid === 1'b1 && bus.ed_ready) begin
          drain_data[drain_got] = bus.ed_data;
          drain_got++;
          drain_last_time = $realtime;
          idle = 0;
        end
        waiting = bus.ed_valid === 1'b1 && !bus.ed_ready;
        waiting_data = bus.ed_data;
        idle++;
        if (idle > 100000) begin
          fail($sformatf("drain stuck after %0d of %0d beats", drain_got, count));
        end
        core_tick();
      end
      bus.ed_ready = 1'b0;
    endtask

    task automatic collect_readout(input int count);
      bit           waiting;
      logic [137:0] waiting_data;
      int           run_left;
      bit           run_value;
      bit           valid_before;
      int           drop_left;
      bit           drop;
      int           idle;
      waiting = 1'b0;
      waiting_data = '0;
      run_left = 0;
      run_value = 1'b0;
      valid_before = 1'b0;
      drop_left = 0;
      idle = 0;
      readout_got = 0;
      core_tick();
      while (readout_got < count && !rs_abort) begin
        if (waiting && (bus.rs_valid !== 1'b1 || {bus.rs_index, bus.rs_data} !== waiting_data)) begin
          fail($sformatf("rs_ beat %0d withdrawn or changed while stalled", readout_got));
        end
        drop = drop_after_rise(rng_rs, bus.rs_valid, valid_before, drop_left);
        bus.rs_ready = !rs_hold && !drop && next_ready(rng_rs, rs_ready_percent, run_left, run_value);
        if (bus.rs_valid === 1'b1 && bus.rs_ready) begin
          if (bus.rs_index !== 10'(readout_got)) begin
            fail($sformatf("readout beat %0d carries rs_index %0d", readout_got, bus.rs_index));
          end
          readout_data[readout_got] = bus.rs_data;
          readout_got++;
          idle = 0;
        end
        waiting = bus.rs_valid === 1'b1 && !bus.rs_ready;
        waiting_data = {bus.rs_index, bus.rs_data};
        idle++;
        if (idle > 100000) begin
          fail($sformatf("readout stuck after %0d of %0d beats", readout_got, count));
        end
        core_tick();
      end
      bus.rs_ready = 1'b0;
    endtask

    // Watch for stray beats after a stream has delivered its count
    task automatic check_quiet(input string when);
      repeat (16) begin
        core_tick();
        if (bus.ed_valid !== 1'b0 || bus.rs_valid !== 1'b0) begin
          fail($sformatf("stray beat %s: ed_valid %b rs_valid %b", when, bus.ed_valid, bus.rs_valid));
        end
      end
    endtask

    task automatic compare_drain(input int count, input string what);
      int mismatches;
      mismatches = 0;
      for (int e = 0; e < count; e++) begin
        if (drain_data[e] !== expect_state[e]) begin
          if (mismatches < 4) begin
            note($sformatf("%s: edge %0d state %016h, expected %016h", what, e, drain_data[e], expect_state[e]));
          end
          mismatches++;
        end
      end
      if (mismatches != 0) begin
        fail($sformatf("%s: %0d of %0d edge states differ", what, mismatches, count));
      end
    endtask

    task automatic compare_readout(input int count, input string what);
      int mismatches;
      mismatches = 0;
      for (int n = 0; n < count; n++) begin
        if (readout_data[n] !== expect_sum[n]) begin
          if (mismatches < 4) begin
            note($sformatf("%s: node %0d sum %032h, expected %032h", what, n, readout_data[n], expect_sum[n]));
          end
          mismatches++;
        end
      end
      if (mismatches != 0) begin
        fail($sformatf("%s: %0d of %0d sums differ", what, mismatches, count));
      end
    endtask

    task automatic drain_and_check(input int count, input string what);
      note($sformatf("draining %0d edge states", count));
      ed_abort = 1'b0;
      accounting = 1'b1;
      fork
        collect_drain(count);
        send_command(OP_DRAIN, 0);
      join
      accounting = 1'b0;
      wait_idle("drain");
      check_quiet("after the drain");
      owe_drain(count);
      check_enables({what, ", SRAM enables"});
      compare_drain(count, what);
    endtask

    task automatic readout_and_check(input int count, input string what);
      note($sformatf("reading out %0d sums", count));
      rs_abort = 1'b0;
      reg_write(ADDR_NODE_COUNT, 32'(count));
      accounting = 1'b1;
      fork
        collect_readout(count);
        send_command(OP_READOUT, 0);
      join
      accounting = 1'b0;
      wait_idle("readout");
      check_quiet("after the readout");
      owe_readout(count);
      check_enables({what, ", SRAM enables"});
      compare_readout(count, what);
    endtask

    // ------------------------------------------------------------------
    // Passes

    task automatic clear_sums();
      accounting = 1'b1;
      send_command(OP_CLEAR, 0);
      accounting = 1'b0;
      wait_idle("clear");
      owe_clear();
      check_enables("clear, SRAM enables");
      for (int n = 0; n < MAX_NODES; n++) begin
        sum_model[n] = '0;
      end
    endtask

    task automatic check_done(input string what);
      logic [31:0] status;
      read_status(status);
      if (status[4:0] !== 5'b10000) begin
        fail($sformatf("%s: STATUS 0x%08h after the pass, expected only the done bit", what, status));
      end
    endtask

    task automatic run_pass(input int iteration, input int count);
      note($sformatf("pass of %0d edges, iteration %0d", count, iteration));
      accounting = 1'b1;
      send_command(OP_START, iteration);
      accounting = 1'b0;
      wait_idle("pass");
      check_done("pass");
      owe_pass(count);
      check_enables("pass, SRAM enables");
      model_pass(iteration, count);
    endtask

    // Load a graph of the model into the block and check one pass
    task automatic full_pass(input int iteration, input int count, input bit load_weights_first, input string what);
      if (load_weights_first) begin
        load_weights(1 << iteration);
      end
      queue_all_nodes();
      load_nodes();
      load_edges(count);
      clear_sums();
      run_pass(iteration, count);
      expect_from_model(count);
      drain_and_check(count, {what, " states"});
      readout_and_check(MAX_NODES, {what, " sums"});
      check_done({what, ", done bit kept through drain and readout"});
    endtask

    // ------------------------------------------------------------------
    // Test case files

    task automatic read_case(input string name, output bit found);
      string path;
      int    handle;
      path = {"tests/cases/", name, "/"};
      handle = $fopen({path, "meta.hex"}, "r");
      found = handle != 0;
      if (!found) begin
        return;
      end
      $fclose(handle);
      for (int i = 0; i < MAX_EDGES; i++) begin
        case_edges[i] = 'x;
        case_states[i] = 'x;
      end
      for (int i = 0; i < MAX_NODES; i++) begin
        case_nodes[i] = 'x;
        case_sums[i] = 'x;
      end
      for (int i = 0; i < WEIGHT_WORDS; i++) begin
        case_weights[i] = 'x;
      end
      $readmemh({path, "meta.hex"}, case_meta);
      $readmemh({path, "weights.hex"}, case_weights);
      $readmemh({path, "nodes.hex"}, case_nodes);
      $readmemh({path, "edges.hex"}, case_edges);
      $readmemh({path, "expect_states.hex"}, case_states);
      $readmemh({path, "expect_sums.hex"}, case_sums);
      case_edge_count = int'(case_meta[0]);
      case_node_count = int'(case_meta[1]);
      case_iteration = int'(case_meta[2]);
      note($sformatf("case %s: %0d edges, %0d nodes, iteration %0d", name, case_edge_count, case_node_count,
                     case_iteration));
    endtask

    // Load a case into the block, and check the bench's model against its results
    task automatic use_case(input string name);
      bit found;
      bit differs;
      int mismatches;
      read_case(name, found);
      if (!found) begin
        fail($sformatf("test case %s is missing from tests/cases", name));
      end
      if (case_edge_count < 1 || case_edge_count > MAX_EDGES || case_iteration > 2 || case_node_count > MAX_NODES) begin
        fail($sformatf("case %s has an unusable meta.hex", name));
      end
      if ($isunknown(case_edges[case_edge_count - 1]) || $isunknown(case_nodes[MAX_NODES - 1])
          || $isunknown(case_states[case_edge_count - 1]) || $isunknown(case_sums[MAX_NODES - 1])
          || $isunknown(case_weights[WEIGHT_WORDS - 1])) begin
        fail($sformatf("case %s has short files", name));
      end

      // Load weights and node states unless the block holds them already
      differs = !weights_valid;
      for (int w = 0; w < WEIGHT_WORDS; w++) begin
        weight_target[w] = case_weights[w];
        differs |= weight_image[w] !== case_weights[w];
      end
      if (differs) begin
        load_all_weights();
      end
      differs = !nodes_valid;
      for (int n = 0; n < MAX_NODES; n++) begin
        differs |= node_state[n] !== case_nodes[n];
        node_state[n] = case_nodes[n];
      end
      if (differs) begin
        queue_all_nodes();
        load_nodes();
      end

      // Compare the bench's model with the case
      for (int e = 0; e < case_edge_count; e++) begin
        edge_list[e] = case_edges[e];
      end
      for (int n = 0; n < MAX_NODES; n++) begin
        sum_model[n] = '0;
      end
      model_pass(case_iteration, case_edge_count);
      mismatches = 0;
      for (int e = 0; e < case_edge_count; e++) begin
        if (edge_list[e][83:20] !== case_states[e]) begin
          mismatches++;
        end
      end
      for (int n = 0; n < MAX_NODES; n++) begin
        if (sum_model[n] !== case_sums[n]) begin
          mismatches++;
        end
      end
      if (mismatches != 0) begin
        fail($sformatf("case %s: the bench's own model differs from the case in %0d values", name, mismatches));
      end
      for (int e = 0; e < case_edge_count; e++) begin
        edge_list[e] = case_edges[e];
        expect_state[e] = case_states[e];
      end
      for (int n = 0; n < MAX_NODES; n++) begin
        sum_model[n] = '0;
        expect_sum[n] = case_sums[n];
      end
    endtask

    // Run a case from its files and check both streams against it
    task automatic run_case(input string name, output int pass_cycles, output int stall_cycles);
      logic [31:0] value;
      use_case(name);
      load_edges(case_edge_count);
      clear_sums();
      note($sformatf("pass of case %s", name));
      accounting = 1'b1;
      send_command(OP_START, case_iteration);
      accounting = 1'b0;
      wait_idle("pass");
      check_done(name);
      owe_pass(case_edge_count);
      check_enables({name, ", SRAM enables"});
      reg_read(ADDR_PASS_CYCLES, value);
      pass_cycles = int'(value);
      reg_read(ADDR_STALL_CYCLES, value);
      stall_cycles = int'(value);
      note($sformatf("PASS_CYCLES %0d, STALL_CYCLES %0d", pass_cycles, stall_cycles));
      drain_and_check(case_edge_count, {name, " states"});
      readout_and_check(MAX_NODES, {name, " sums"});
      model_pass(case_iteration, case_edge_count);
    endtask

    // ------------------------------------------------------------------
    // Run: workload

    task automatic test_workload();
      int   cycles_short;
      int   cycles_long;
      int   stalls_short;
      int   stalls_long;
      real  edge_cycles;
      run_case("workload1024", cycles_short, stalls_short);
      run_case("workload2048", cycles_long, stalls_long);
      edge_cycles = real'(cycles_long - cycles_short) / 1024.0;
      $display("FIGURE edge_cycles %0.4f", edge_cycles);
      if (stalls_short != 0 || stalls_long != 0) begin
        fail($sformatf("STALL_CYCLES %0d and %0d, expected 0", stalls_short, stalls_long));
      end
      if (edge_cycles > 8.0) begin
        fail($sformatf("edge_cycles %0.4f over the limit of 8.0", edge_cycles));
      end
      if (cycles_long - cycles_short < 8 * 1024 - 2 || cycles_long - cycles_short > 8 * 1024 + 2) begin
        fail($sformatf("PASS_CYCLES differ by %0d, expected 8,192 within 2", cycles_long - cycles_short));
      end
    endtask

    // ------------------------------------------------------------------
    // Run: backpressure

    task automatic test_backpressure();
      int count;
      int index;
      make_random_weights(0);
      make_random_nodes();
      apb_gap_max = 3;
      load_weights(1);

      // Send every node, some twice, in a random order
      nl_gap_percent = 50;
      nl_beat_count = 0;
      for (int n = 0; n < MAX_NODES; n++) begin
        queue_node(n, random_64(rng_main));
      end
      for (int i = 0; i < 1000; i++) begin
        index = random_range(rng_main, 0, nl_beat_count - 1);
        queue_node(nl_beat_index[index], random_64(rng_main));
      end
      for (int i = 0; i < nl_beat_count; i++) begin
        node_state[nl_beat_index[i]] = nl_beat_data[i];
      end
      load_nodes();

      // Edge load straight into a drain, which must wait for the last edge
      count = 601;
      make_random_edges(count, 0, MAX_NODES - 1);
      el_gap_percent = 0;
      reg_write(ADDR_EDGE_COUNT, 32'(count));
      el_abort = 1'b0;
      drive_edges(0, count);
      expect_from_model(count);
      ed_ready_percent = 40;
      drain_and_check(count, "states drained right after the load");
      reg_expect(ADDR_LOAD_COUNT, 32'(count), "LOAD_COUNT after the load and drain");

      // The same with gaps in the load
      el_gap_percent = 50;
      load_edges(count);
      drain_and_check(count, "loaded states");

      // Pass with random ready on both outputs
      clear_sums();
      run_pass(0, count);
      expect_from_model(count);
      ed_ready_percent = 30;
      rs_ready_percent = 30;
      drain_and_check(count, "states with random ed_ready");
      readout_and_check(MAX_NODES, "sums with random rs_ready");

      // Long stalls and bursts, with sums that accumulate over a second pass
      run_pass(0, count);
      expect_from_model(count);
      ready_run_max = 40;
      ed_ready_percent = 50;
      rs_ready_percent = 50;
      drain_and_check(count, "states with bursts of ed_ready");
      readout_and_check(MAX_NODES, "accumulated sums with bursts of rs_ready");

      // Alternate ready every cycle
      ready_run_max = 1;
      ed_ready_percent = 50;
      rs_ready_percent = 50;
      drain_and_check(count, "states with toggling ed_ready");
      readout_and_check(517, "sums with toggling rs_ready");
      ready_run_max = 0;

      // Drop ready in the cycle after valid rises
      ed_ready_percent = 100;
      rs_ready_percent = 100;
      ready_drop_max = 3;
      drain_and_check(count, "states with ed_ready dropped after each rise of ed_valid");
      readout_and_check(1022, "sums with rs_ready dropped after each rise of rs_valid");
      ready_drop_max = 0;
    endtask

    // ------------------------------------------------------------------
    // Run: counts

    task automatic test_counts();
      int          counts [4] = '{0, 5, 2048, 1};
      int          cycles;
      int          stalls;
      int          lowest;
      logic [31:0] value;
      run_case("one1", cycles, stalls);
      run_case("small3", cycles, stalls);

      // Own graph at 0, 5, 2,048 and 1 edges
      make_random_weights(0);
      make_random_nodes();
      make_random_edges(MAX_EDGES, 0, MAX_NODES - 1);
      load_weights(1);
      queue_all_nodes();
      load_nodes();
      load_edges(MAX_EDGES);
      foreach (counts[i]) begin
        reg_write(ADDR_EDGE_COUNT, 32'(counts[i]));
        clear_sums();
        run_pass(0, counts[i]);
        reg_read(ADDR_PASS_CYCLES, value);
        lowest = ((counts[i] + 3) / 4) * ((383 / lanes + 1) + (127 / lanes + 1));
        note($sformatf("PASS_CYCLES %0d", value));
        if (counts[i] > 0 && (value < 32'(lowest) || value > 32'(lowest + 1000))) begin
          fail($sformatf("PASS_CYCLES %0d for %0d edges", value, counts[i]));
        end
        expect_from_model(counts[i]);

        // Put an empty readout between the clear and the full readout
        if (counts[i] == 5) begin
          readout_and_check(0, "empty readout after a clear and a pass");
        end
        drain_and_check(counts[i], $sformatf("states after %0d edges", counts[i]));
        readout_and_check(MAX_NODES, $sformatf("sums after %0d edges", counts[i]));
      end

      // NODE_COUNT of 0 reads out nothing
      readout_and_check(0, "empty readout");
      reg_expect(ADDR_NODE_COUNT, 32'd0, "NODE_COUNT");
      reg_write(ADDR_EDGE_COUNT, 32'd0);
      drain_and_check(0, "empty drain");
      reg_write(ADDR_EDGE_COUNT, 32'd2048);
      reg_expect(ADDR_EDGE_COUNT, 32'd2048, "EDGE_COUNT");
      reg_expect(ADDR_LOAD_COUNT, 32'd0, "LOAD_COUNT after a write of EDGE_COUNT");
    endtask

    // ------------------------------------------------------------------
    // Run: saturation

    // Receivers 5, 6 and 7 get 258, 259 and 300 maximal messages
    task automatic test_saturation();
      int          cycles;
      int          stalls;
      int          count;
      int          targets [3] = '{258, 259, 300};
      int          other;
      logic [83:0] swap;
      logic [9:0]  sender;
      logic [9:0]  receiver;
      run_case("saturation", cycles, stalls);

      // Layer 2 gives 127 in every feature whatever the input
      make_random_weights(1);
      for (int row = 56; row < 64; row++) begin
        for (int q = 0; q < 4; q++) begin
          weight_target[4 * row + q] = 32'd0;
        end
      end
      for (int k = 0; k < 8; k++) begin
        weight_target[384 + 32 + 16 + k] = 32'h0010_0000;
      end
      weight_target[384 + 32 + 26] = 32'd65535;
      weight_target[384 + 32 + 27] = 32'd0;
      load_weights(2);
      make_random_nodes();
      queue_all_nodes();
      load_nodes();

      // Back-to-back blocks to one receiver, then a shuffled tail
      count = 0;
      for (int t = 0; t < 3; t++) begin
        for (int i = 0; i < targets[t]; i++) begin
          edge_list[count] = {random_64(rng_main), 10'(5 + t), 10'(random_range(rng_main, 0, 1023))};
          count++;
        end
      end
      for (int e = 560; e < count; e++) begin
        other = random_range(rng_main, 560, count - 1);
        swap = edge_list[e];
        edge_list[e] = edge_list[other];
        edge_list[other] = swap;
      end
      load_edges(count);
      clear_sums();
      run_pass(1, count);
      expect_from_model(count);
      if (expect_sum[5] !== {8{16'd32766}} || expect_sum[6] !== {8{16'd32767}}) begin
        fail("saturation graph does not reach the intended sums in the bench model");
      end
      drain_and_check(count, "maximal states");
      readout_and_check(16, "sums at and over saturation");

      // A second pass must hold every saturated sum
      run_pass(1, count);
      expect_from_model(count);
      readout_and_check(16, "sums after a second pass");

      // Send the gathers and messages of all four tiles to one bank
      make_random_weights(0);
      load_weights(1);
      count = 64;
      for (int bank = 0; bank < 4; bank++) begin
        note($sformatf("gathers and messages of all four tiles on bank %0d", bank));
        for (int e = 0; e < count; e += 4) begin
          sender = 10'(4 * random_range(rng_main, 0, 255) + bank);
          receiver = 10'(4 * random_range(rng_main, 0, 255) + bank);
          other = 4 * random_range(rng_main, 0, 255) + bank;
          for (int tile = 0; tile < 4; tile++) begin

            // Give every tile the same nodes, or nodes of its own, or two
            // receivers in turn across the tiles
            if (e % 12 == 4) begin
              sender = 10'(4 * random_range(rng_main, 0, 255) + bank);
              receiver = 10'(4 * random_range(rng_main, 0, 255) + bank);
            end
            edge_list[e + tile] = {random_64(rng_main), (e % 12 == 8 && tile % 2 == 1) ? 10'(other) : receiver,
                                   sender};
          end
        end
        load_edges(count);
        clear_sums();
        pass_with_offers(0, count);
        expect_from_model(count);
        drain_and_check(count, $sformatf("states gathered from bank %0d", bank));
        rs_ready_percent = 60;
        ready_run_max = 3;
        readout_and_check(MAX_NODES, $sformatf("sums collected in bank %0d, with rs_ready dropping", bank));
        rs_ready_percent = 100;
        ready_run_max = 0;
      end
      lone_gathers();
    endtask

    // Run a pass while an edge beat, and from the end of the START access a
    // node beat, are offered and both output readies toggle. The edge beat
    // must never be taken, because every edge is loaded, and the node beat
    // only once the pass has ended.
    task automatic pass_with_offers(input int iteration, input int count);
      int          node;
      bit          started;
      bit          ended;
      bit          node_taken;
      realtime     node_time;
      logic [31:0] value;
      node = random_range(rng_main, 0, MAX_NODES - 1);
      note($sformatf("pass of %0d edges with node %0d and an edge offered", count, node));
      started = 1'b0;
      ended = 1'b0;
      node_taken = 1'b0;
      accounting = 1'b1;
      fork
        begin
          send_command(OP_START, iteration);
          accounting = 1'b0;
          started = 1'b1;
          wait_idle("pass with offered beats");
          check_done("pass with offered beats");
          ended = 1'b1;
        end
        begin
          core_tick();
          while (!ended || !node_taken) begin
            bus.nl_valid = started && !node_taken;
            bus.nl_index = 10'(node);
            bus.nl_data = node_state[node];
            bus.el_valid = !ended;
            bus.el_data = {random_64(rng_el), 20'(next_random(rng_el))};
            bus.rs_ready = chance(rng_rs, 50);
            bus.ed_ready = chance(rng_ed, 50);
            if (bus.el_valid && bus.el_ready === 1'b1) begin
              fail("el_ready high during a pass with every edge loaded");
            end
            if (bus.nl_valid && bus.nl_ready === 1'b1) begin
              node_taken = 1'b1;
              node_time = $realtime;
              owe_node_write(10'(node));
            end
            if (bus.rs_valid !== 1'b0 || bus.ed_valid !== 1'b0) begin
              fail("rs_valid or ed_valid raised during a pass");
            end
            core_tick();
          end
          bus.nl_valid = 1'b0;
          bus.el_valid = 1'b0;
          bus.rs_ready = 1'b0;
          bus.ed_ready = 1'b0;
        end
      join
      if (node_time < pass_seen_time) begin
        fail($sformatf("node beat taken at %0.3f us, before a STATUS read found the pass running", node_time / 1000.0));
      end
      reg_expect(ADDR_LOAD_COUNT, 32'(count), "LOAD_COUNT after an edge offered during the pass");
      owe_pass(count);
      check_enables("pass with offered beats, SRAM enables");
      model_pass(iteration, count);
    endtask

    // Give one tile a node bank to itself after each tile in turn has used
    // it last, so that a lone request meets the bank's round-robin pointer
    // at every offset
    task automatic lone_gathers();
      int node_bank;
      clear_sums();
      for (int bank = 0; bank < 4; bank++) begin
        note($sformatf("lone gathers on node bank %0d", bank));
        for (int last = 0; last < 4; last++) begin
          for (int e = 0; e < 4; e++) begin
            node_bank = (e == last) ? bank : (bank + 1) % 4;
            edge_list[e] = {random_64(rng_main), 10'(4 * random_range(rng_main, 0, 255) + node_bank),
                            10'(4 * random_range(rng_main, 0, 255) + node_bank)};
          end
          load_edges(4);
          run_pass(0, 4);
          edge_list[0] = {random_64(rng_main), 10'(4 * random_range(rng_main, 0, 255) + bank),
                          10'(4 * random_range(rng_main, 0, 255) + bank)};
          load_edges(1);
          run_pass(0, 1);
        end
      end
      expect_from_model(1);
      drain_and_check(1, "state of the last lone gather");
      readout_and_check(MAX_NODES, "sums of the lone gathers");
    endtask

    // ------------------------------------------------------------------
    // Run: apb_errors

    task automatic test_apb_errors();
      logic [11:0] unmapped [10] = '{12'h024, 12'h028, 12'h040, 12'h0FC, 12'h140, 12'h17C, 12'h200, 12'h400,
                                     12'h7FC, 12'h0C0};
      logic [31:0] value;
      int          count;
      int          pair;

      // Identity and capabilities
      reg_expect(ADDR_ID, ID_VALUE, "ID");
      reg_read(ADDR_BRIDGE, value);
      if (value[0] !== 1'b1) begin
        fail($sformatf("BRIDGE reads 0x%08h with the core out of reset", value));
      end
      reg_expect(ADDR_TILE_WINDOW, CAPS_VALUE, "CAPS");
      reg_expect(ADDR_COMMAND, 32'd0, "COMMAND");

      // Read-only registers refuse writes
      reg_write_refused(ADDR_ID, 32'h0, "ID");
      reg_write_refused(ADDR_BRIDGE, 32'h0, "BRIDGE");
      reg_write_refused(ADDR_STATUS, 32'hFFFF_FFFF, "STATUS");
      reg_write_refused(ADDR_PASS_CYCLES, 32'h55, "PASS_CYCLES");
      reg_write_refused(ADDR_STALL_CYCLES, 32'h55, "STALL_CYCLES");
      reg_write_refused(ADDR_LOAD_COUNT, 32'h55, "LOAD_COUNT");
      apb_access(1'b1, ADDR_TILE_WINDOW, 32'hFFFF_FFFF);
      reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
      reg_expect(ADDR_TILE_WINDOW, CAPS_VALUE, "CAPS after a write");
      reg_expect(ADDR_STATUS, 32'd0, "STATUS after a write");
      reg_expect(ADDR_PASS_CYCLES, 32'd0, "PASS_CYCLES after a write");
      reg_expect(ADDR_STALL_CYCLES, 32'd0, "STALL_CYCLES after a write");
      reg_expect(ADDR_LOAD_COUNT, 32'd0, "LOAD_COUNT after a write");

      // Counts above the limits are refused
      reg_write(ADDR_EDGE_COUNT, 32'd2048);
      reg_write(ADDR_NODE_COUNT, 32'd1024);
      reg_write_refused(ADDR_EDGE_COUNT, 32'd2049, "EDGE_COUNT over 2,048");
      reg_write_refused(ADDR_NODE_COUNT, 32'd1025, "NODE_COUNT over 1,024");
      reg_expect(ADDR_EDGE_COUNT, 32'd2048, "EDGE_COUNT after a refused write");
      reg_expect(ADDR_NODE_COUNT, 32'd1024, "NODE_COUNT after a refused write");

      // Spare slots read 0 and ignore writes
      for (int slot = 1; slot < 16; slot++) begin
        apb_access(1'b1, ADDR_TILE_WINDOW + 12'(4 * slot), next_random(rng_main) | 32'h1);
        reg_expect(ADDR_TILE_WINDOW + 12'(4 * slot), 32'd0, $sformatf("spare slot %0d", slot));
      end

      // Unmapped addresses and weight reads
      reg_write(ADDR_EDGE_COUNT, 32'd17);
      reg_write(ADDR_NODE_COUNT, 32'd33);
      foreach (unmapped[i]) begin
        apb_access(1'b0, unmapped[i], 32'd0);
        if (apb_error !== 1'b1) begin
          fail($sformatf("read of unmapped 0x%03h was not refused", unmapped[i]));
        end
        reg_write_refused(unmapped[i], 32'hFFFF_FFFF, "unmapped");
      end
      for (int i = 0; i < 8; i++) begin
        apb_access(1'b0, ADDR_WEIGHTS + 12'(4 * random_range(rng_main, 0, 511)), 32'd0);
        if (apb_error !== 1'b1 || apb_rdata !== 32'd0) begin
          fail($sformatf("weight read ended with pslverr %b and data 0x%08h", apb_error, apb_rdata));
        end
      end
      reg_expect(ADDR_EDGE_COUNT, 32'd17, "EDGE_COUNT after unmapped writes");
      reg_expect(ADDR_NODE_COUNT, 32'd33, "NODE_COUNT after unmapped writes");

      // Refusals while a clear runs
      send_command(OP_CLEAR, 0);
      send_command_refused(OP_START, 0, "START during a clear");
      send_command_refused(OP_CLEAR, 0, "CLEAR during a clear");
      send_command_refused(OP_READOUT, 0, "READOUT during a clear");
      reg_read(ADDR_STATUS, value);
      if (value[STATUS_CLEAR] !== 1'b1) begin
        fail($sformatf("clear ended before the refusals were checked (STATUS 0x%08h)", value));
      end
      wait_idle("clear");

      // Illegal operations start nothing
      send_command_refused(3'd0, 0, "operation 0");
      send_command_refused(3'd5, 0, "operation 5");
      send_command_refused(3'd6, 0, "operation 6");
      send_command_refused(3'd7, 0, "operation 7");
      send_command_refused(OP_START, 3, "START with iteration 3");
      reg_expect(ADDR_STATUS, 32'd0, "STATUS after refused commands");

      // Hold a known even word for the pairing check after the pass
      make_random_weights(0);
      make_random_nodes();
      load_weights(1);
      pair = 2 * random_range(rng_main, 0, 47);
      write_weight(pair, next_random(rng_main));
      queue_all_nodes();
      load_nodes();
      count = 700;
      make_random_edges(count, 0, MAX_NODES - 1);
      load_edges(count);
      clear_sums();
      reg_write(ADDR_NODE_COUNT, 32'd1024);

      // Refusals while a pass runs
      note("accesses during a pass");
      send_command(OP_START, 0);
      reg_read(ADDR_STATUS, value);
      if (value[0] !== 1'b1) begin
        fail($sformatf("STATUS 0x%08h right after START of %0d edges", value, count));
      end
      send_command_refused(OP_START, 0, "START during a pass");
      send_command_refused(OP_CLEAR, 0, "CLEAR during a pass");
      send_command_refused(OP_READOUT, 0, "READOUT during a pass");
      send_command_refused(OP_DRAIN, 0, "DRAIN during a pass");
      reg_write_refused(ADDR_EDGE_COUNT, 32'd5, "EDGE_COUNT during a pass");
      reg_write_refused(ADDR_TILE_WINDOW + 12'h8, 32'd1, "tile window during a pass");
      reg_write_refused(ADDR_WEIGHTS + 12'(4 * (pair + 2)), 32'hDEAD_BEEF, "even weight during a pass");
      reg_write_refused(ADDR_WEIGHTS + 12'(4 * (pair + 3)), 32'hDEAD_BEEF, "odd weight during a pass");
      reg_expect(ADDR_EDGE_COUNT, 32'(count), "EDGE_COUNT during a pass");
      reg_expect(ADDR_LOAD_COUNT, 32'(count), "LOAD_COUNT during a pass");
      reg_write(ADDR_NODE_COUNT, 32'd1024);
      reg_read(ADDR_STATUS, value);
      if (value[0] !== 1'b1) begin
        fail($sformatf("pass ended before the refusals were checked (STATUS 0x%08h)", value));
      end

      // A tile-window read waits for the end of the pass
      reg_expect(ADDR_TILE_WINDOW, CAPS_VALUE, "CAPS read during a pass");
      reg_read(ADDR_STATUS, value);
      if (value[STATUS_PASS] !== 1'b0) begin
        fail($sformatf("tile-window read ended while the pass still ran (STATUS 0x%08h)", value));
      end
      wait_idle("pass");
      check_done("pass");
      model_pass(0, count);

      // Refusals while a drain is held
      note("accesses during a held drain");
      expect_from_model(count);
      ed_abort = 1'b0;
      ed_hold = 1'b0;
      ed_ready_percent = 100;
      fork
        collect_drain(count);
        begin
          send_command(OP_DRAIN, 0);
          ed_hold = 1'b1;
          send_command_refused(OP_START, 0, "START during a drain");
          send_command_refused(OP_DRAIN, 0, "DRAIN during a drain");
          send_command_refused(OP_CLEAR, 0, "CLEAR during a drain");
          reg_write_refused(ADDR_EDGE_COUNT, 32'd9, "EDGE_COUNT during a drain");
          reg_write_refused(ADDR_TILE_WINDOW + 12'h4, 32'd1, "tile window during a drain");
          reg_write_refused(ADDR_WEIGHTS + 12'(4 * (pair + 2)), 32'h1234_5678, "even weight during a drain");
          reg_read(ADDR_STATUS, value);
          if (value[3] !== 1'b1) begin
            fail($sformatf("STATUS 0x%08h during a held drain", value));
          end
          ed_hold = 1'b0;
        end
      join
      wait_idle("drain");
      compare_drain(count, "states after refused writes");

      // Refusals while a readout is held
      note("accesses during a held readout");
      expect_from_model(count);
      rs_abort = 1'b0;
      rs_hold = 1'b0;
      rs_ready_percent = 100;
      fork
        collect_readout(MAX_NODES);
        begin
          send_command(OP_READOUT, 0);
          rs_hold = 1'b1;
          reg_write_refused(ADDR_NODE_COUNT, 32'd3, "NODE_COUNT during a readout");
          send_command_refused(OP_READOUT, 0, "READOUT during a readout");
          send_command_refused(OP_CLEAR, 0, "CLEAR during a readout");
          reg_expect(ADDR_NODE_COUNT, 32'd1024, "NODE_COUNT during a readout");
          rs_hold = 1'b0;
        end
      join
      wait_idle("readout");
      compare_readout(MAX_NODES, "sums after refused writes");

      // The odd word pairs with the even word held before the pass
      note("odd weight word after refused even words");
      write_weight(pair + 1, next_random(rng_main));
      clear_sums();
      run_pass(0, count);
      expect_from_model(count);
      drain_and_check(count, "states after the pairing check");
      readout_and_check(MAX_NODES, "sums after the pairing check");
    endtask

    // ------------------------------------------------------------------
    // Run: reset_core

    task automatic reset_core_then_recover(input string where, input int cycles);
      note($sformatf("core reset of %0d cycles %s", cycles, where));
      pulse_core_reset(cycles);
      apb_tick();
      wait_core_ready();
      check_reset_values({"after a core reset ", where});
    endtask

    task automatic test_reset_core();
      int          count;
      logic [31:0] value;
      int          handshake;
      int          span;
      make_random_weights(2);
      make_random_nodes();
      load_weights(4);
      queue_all_nodes();
      load_nodes();
      count = 256;
      make_random_edges(count, 0, MAX_NODES - 1);
      load_edges(count);

      // Mid-pass: weights and node states stay, edges are loaded again
      clear_sums();
      send_command(OP_START, 2);
      repeat (random_range(rng_main, 200, 1500)) begin
        core_tick();
      end
      reset_core_then_recover("in mid-pass", CORE_RESET_CYCLES);
      load_edges(count);
      clear_sums();
      reg_write(ADDR_NODE_COUNT, 32'd1024);
      run_pass(2, count);
      expect_from_model(count);
      drain_and_check(count, "states after a reset in mid-pass");
      readout_and_check(MAX_NODES, "sums after a reset in mid-pass");

      // Mid-readout: sums survive
      rs_abort = 1'b0;
      rs_ready_percent = 100;
      reg_write(ADDR_NODE_COUNT, 32'd1024);
      fork
        collect_readout(MAX_NODES);
        begin
          send_command(OP_READOUT, 0);
          repeat (random_range(rng_main, 50, 600)) begin
            core_tick();
          end
          rs_abort = 1'b1;
          reset_core_then_recover("in mid-readout", CORE_RESET_CYCLES);
        end
      join
      check_quiet("after a reset in mid-readout");
      readout_and_check(MAX_NODES, "sums read again after a reset");

      // Mid-drain: edge states survive
      ed_abort = 1'b0;
      ed_ready_percent = 100;
      reg_write(ADDR_EDGE_COUNT, 32'(count));
      fork
        collect_drain(count);
        begin
          send_command(OP_DRAIN, 0);
          repeat (random_range(rng_main, 20, 200)) begin
            core_tick();
          end
          ed_abort = 1'b1;
          reset_core_then_recover("in mid-drain", CORE_RESET_CYCLES);
        end
      join
      check_quiet("after a reset in mid-drain");
      reg_write(ADDR_EDGE_COUNT, 32'(count));
      drain_and_check(count, "states drained again after a reset");

      // Mid-load of node states: the held beat goes in once ready rises
      queue_all_nodes();
      nl_abort = 1'b0;
      nl_gap_percent = 0;
      fork
        drive_nodes();
        begin
          repeat (random_range(rng_main, 100, 700)) begin
            core_tick();
          end
          reset_core_then_recover("in mid-load of node states", CORE_RESET_CYCLES);
        end
      join
      queue_all_nodes();
      load_nodes();

      // Mid-load of edges: no beat until EDGE_COUNT is written again
      reg_write(ADDR_EDGE_COUNT, 32'(count));
      el_abort = 1'b0;
      el_gap_percent = 0;
      fork
        drive_edges(0, count);
        begin
          repeat (random_range(rng_main, 30, 200)) begin
            core_tick();
          end
          el_abort = 1'b1;
          reset_core_then_recover("in mid-load of edges", CORE_RESET_CYCLES);
        end
      join
      el_abort = 1'b0;
      fork
        drive_edges(0, count);
        begin
          repeat (40) begin
            core_tick();
          end
          if (el_sent != 0) begin
            fail($sformatf("%0d edges taken after a core reset before EDGE_COUNT was written", el_sent));
          end
          reg_write(ADDR_EDGE_COUNT, 32'(count));
        end
      join
      reg_expect(ADDR_LOAD_COUNT, 32'(count), "LOAD_COUNT after loading from the first cycle");
      expect_from_model(count);
      drain_and_check(count, "states loaded from the first cycle after a reset");

      // A long reset: APB keeps answering its own registers
      note("long core reset with APB accesses");
      apb_tick();
      fork
        pulse_core_reset(400);
        begin
          apb_access(1'b1, ADDR_NODE_COUNT, 32'd99);
          if (apb_error !== 1'b1) begin
            fail("NODE_COUNT write begun with the core reset did not end with pslverr");
          end
          repeat (6) begin
            apb_tick();
          end
          reg_expect(ADDR_ID, ID_VALUE, "ID during a core reset");
          reg_read(ADDR_BRIDGE, value);
          if (value[0] !== 1'b0) begin
            fail($sformatf("BRIDGE reads 0x%08h during a core reset", value));
          end
          apb_access(1'b0, ADDR_EDGE_COUNT, 32'd0);
          if (apb_error !== 1'b1) begin
            fail("EDGE_COUNT read was answered during a core reset");
          end
          apb_access(1'b1, ADDR_WEIGHTS, 32'd0);
          if (apb_error !== 1'b1) begin
            fail("weight write was accepted during a core reset");
          end
          apb_access(1'b1, ADDR_COMMAND, {29'd0, OP_CLEAR});
          if (apb_error !== 1'b1) begin
            fail("CLEAR was accepted during a core reset");
          end
        end
      join
      apb_tick();
      wait_core_ready();
      check_reset_values("after a long core reset");

      // Reset in each core cycle of a START access
      note("core reset in each cycle of a START access");
      reg_write(ADDR_EDGE_COUNT, 32'(count));
      measure_start(2, handshake);
      span = (handshake + 2) * int'(2.0 * bus.apb_half_ns / period_ns);
      for (int offset = 0; offset < span; offset += 3) begin
        reg_write(ADDR_EDGE_COUNT, 32'(count));
        apb_tick();
        fork
          apb_access(1'b1, ADDR_COMMAND, {26'd0, 2'd2, 1'b0, OP_START});
          begin
            repeat (offset) begin
              core_tick();
            end
            pulse_core_reset(CORE_RESET_CYCLES);
          end
        join
        apb_tick();
        wait_core_ready();
        check_reset_values($sformatf("after a core reset %0d cycles into START", offset));
      end

      reset_with_messages();

      // Every port works after all this
      load_edges(count);
      clear_sums();
      reg_write(ADDR_NODE_COUNT, 32'd1024);
      run_pass(2, count);
      expect_from_model(count);
      drain_and_check(count, "states at the end");
      readout_and_check(MAX_NODES, "sums at the end");
    endtask

    // Reset the core while messages wait in the aggregator's input FIFOs.
    // Every receiver lies in sum bank 1, so the four tiles' messages of each
    // edge queue behind one another. The resets move in steps of 4 cycles
    // over one 32-cycle edge period, and a pass from a fresh load follows.
    task automatic reset_with_messages();
      int count;
      count = 64;
      for (int e = 0; e < count; e++) begin
        edge_list[e] = {random_64(rng_main), 10'(4 * random_range(rng_main, 0, 255) + 1),
                        10'(random_range(rng_main, 0, MAX_NODES - 1))};
      end
      load_edges(count);
      for (int offset = 0; offset < 32; offset += 4) begin
        note($sformatf("core reset %0d cycles into the messages of a pass", 120 + offset));
        reg_write(ADDR_EDGE_COUNT, 32'(count));
        send_command(OP_START, 2);
        repeat (120 + offset) begin
          core_tick();
        end
        pulse_core_reset(CORE_RESET_CYCLES);
        apb_tick();
        wait_core_ready();
      end
      load_edges(count);
      clear_sums();
      reg_write(ADDR_NODE_COUNT, 32'd1024);
      run_pass(2, count);
      expect_from_model(count);
      drain_and_check(count, "states after resets among queued messages");
      readout_and_check(MAX_NODES, "sums after resets among queued messages");
    endtask

    // ------------------------------------------------------------------
    // Run: reset_apb

    // Begin a START access and assert the chosen resets at its tick 'cycle'
    task automatic start_then_reset(input int cycle, input int iteration, input bit apb_reset, input bit core_reset);
      bit completing;
      bit finished;
      enables_known = 1'b0;
      bus.apb_psel = 1'b1;
      bus.apb_penable = 1'b0;
      bus.apb_pwrite = 1'b1;
      bus.apb_paddr = ADDR_COMMAND;
      bus.apb_pwdata = {26'd0, 2'(iteration), 1'b0, OP_START};
      completing = 1'b0;
      finished = 1'b0;
      for (int tick = 1; tick <= cycle; tick++) begin
        apb_tick();
        if (completing) begin
          bus.apb_psel = 1'b0;
          bus.apb_penable = 1'b0;
          finished = 1'b1;
        end else if (!finished) begin
          bus.apb_penable = 1'b1;
        end
        completing = !finished && bus.apb_penable && bus.apb_pready === 1'b1;
      end
      bus.apb_psel = 1'b0;
      bus.apb_penable = 1'b0;
      if (apb_reset) begin
        bus.presetn = 1'b0;
      end
      if (core_reset) begin
        bus.rst_n = 1'b0;
      end
      fork
        if (core_reset) begin
          repeat (CORE_RESET_CYCLES) begin
            core_tick();
          end
          bus.rst_n = 1'b1;
        end
        if (apb_reset) begin
          repeat (APB_RESET_CYCLES) begin
            apb_tick();
          end
          bus.presetn = 1'b1;
        end
      join
    endtask

    // Measure a START access in pclk cycles, edge to edge
    task automatic measure_start(input int iteration, output int handshake);
      send_command(OP_START, iteration);
      handshake = 2 + apb_wait_cycles;
      wait_idle("pass");
    endtask

    task automatic test_reset_apb();
      int          count;
      int          handshake;
      int          runs;
      logic [31:0] status;
      bit          ran;
      make_random_weights(1);
      make_random_nodes();
      load_weights(2);
      queue_all_nodes();
      load_nodes();
      count = 400;
      make_random_edges(count, 0, MAX_NODES - 1);
      load_edges(count);
      reg_write(ADDR_NODE_COUNT, 32'd1024);

      // Mid-pass: the pass runs to its end and the core keeps its registers
      clear_sums();
      send_command(OP_START, 1);
      repeat (random_range(rng_main, 2, 60)) begin
        apb_tick();
      end
      note("APB reset in mid-pass");
      pulse_apb_reset(APB_RESET_CYCLES);
      reg_read(ADDR_STATUS, status);
      if (status[0] !== 1'b1) begin
        fail($sformatf("pass stopped by an APB reset (STATUS 0x%08h)", status));
      end
      wait_idle("pass");
      check_done("pass after an APB reset");
      model_pass(1, count);
      reg_expect(ADDR_EDGE_COUNT, 32'(count), "EDGE_COUNT after an APB reset");
      reg_expect(ADDR_NODE_COUNT, 32'd1024, "NODE_COUNT after an APB reset");
      expect_from_model(count);
      drain_and_check(count, "states after an APB reset in mid-pass");
      readout_and_check(MAX_NODES, "sums after an APB reset in mid-pass");

      // Reset the APB domain while a tile-window read waits for the pass
      note("APB reset during a tile-window read held by a pass");
      clear_sums();
      send_command(OP_START, 1);
      bus.apb_psel = 1'b1;
      bus.apb_penable = 1'b0;
      bus.apb_pwrite = 1'b0;
      bus.apb_paddr = ADDR_TILE_WINDOW;
      apb_tick();
      bus.apb_penable = 1'b1;
      repeat (12) begin
        apb_tick();
        if (bus.apb_pready === 1'b1) begin
          fail("tile-window read answered while the pass runs");
        end
      end
      bus.apb_psel = 1'b0;
      bus.apb_penable = 1'b0;
      pulse_apb_reset(APB_RESET_CYCLES);

      // Start an access in the first cycle after the reset
      // The reset ends the held read, so the pass still runs when it is served.
      apb_access(1'b0, ADDR_STATUS, 32'd0);
      if (apb_error !== 1'b0 || $isunknown(apb_rdata)) begin
        fail($sformatf("STATUS read after an APB reset ended with pslverr %b and data 0x%08h", apb_error, apb_rdata));
      end
      if (apb_wait_cycles > APB_WAIT_AFTER_RESET || apb_rdata[STATUS_PASS] !== 1'b1) begin
        fail($sformatf("STATUS read after an APB reset that ended a read held by a pass took %0d wait states and read 0x%08h",
                       apb_wait_cycles, apb_rdata));
      end
      reg_write(ADDR_NODE_COUNT, 32'd1024);
      wait_idle("pass after a reset of a held read");
      check_done("pass after a reset of a held read");
      model_pass(1, count);
      expect_from_model(count);
      drain_and_check(count, "states after a reset of a held read");
      readout_and_check(MAX_NODES, "sums after a reset of a held read");

      // Reset the APB domain while a tile-window read waits for a held drain
      note("APB reset during a tile-window read held by a drain");
      ed_abort = 1'b0;
      ed_hold = 1'b0;
      fork
        collect_drain(count);
        begin
          send_command(OP_DRAIN, 0);
          ed_hold = 1'b1;
          bus.apb_psel = 1'b1;
          bus.apb_penable = 1'b0;
          bus.apb_pwrite = 1'b0;
          bus.apb_paddr = ADDR_TILE_WINDOW;
          apb_tick();
          bus.apb_penable = 1'b1;
          repeat (12) begin
            apb_tick();
            if (bus.apb_pready === 1'b1) begin
              fail("tile-window read answered while the drain runs");
            end
          end
          bus.apb_psel = 1'b0;
          bus.apb_penable = 1'b0;
          pulse_apb_reset(APB_RESET_CYCLES);
          apb_access(1'b0, ADDR_STATUS, 32'd0);
          if (apb_error !== 1'b0 || apb_wait_cycles > APB_WAIT_AFTER_RESET || apb_rdata[STATUS_DRAIN] !== 1'b1) begin
            fail($sformatf("STATUS read after an APB reset that ended a read held by a drain ended with pslverr %b after %0d wait states and read 0x%08h",
                           apb_error, apb_wait_cycles, apb_rdata));
          end
          ed_hold = 1'b0;
        end
      join
      wait_idle("drain after a reset of a held read");
      compare_drain(count, "states after a reset of a read held by a drain");

      // APB reset in each pclk cycle of a START access
      count = 12;
      make_random_edges(count, 0, 63);
      load_edges(count);
      measure_start(1, handshake);
      model_pass(1, count);
      note($sformatf("a START access takes %0d pclk cycles", handshake));
      runs = 0;
      for (int cycle = 1; cycle <= handshake + 4; cycle++) begin
        load_edges(count);
        clear_sums();
        save_model();
        apb_tick();
        start_then_reset(cycle, 1, 1'b1, 1'b0);

        // Read STATUS from the first cycle after the reset
        read_status(status);
        wait_idle("pass after an APB reset");

        // The states show whether the pass ran once or not at all
        ed_abort = 1'b0;
        fork
          collect_drain(count);
          send_command(OP_DRAIN, 0);
        join
        wait_idle("drain");
        model_pass(1, count);
        ran = 1'b1;
        for (int e = 0; e < count; e++) begin
          if (drain_data[e] !== edge_list[e][83:20]) begin
            ran = 1'b0;
          end
        end
        if (!ran) begin
          restore_model();
        end
        runs += ran;
        if (ran) begin
        note($sformatf("APB reset in cycle %0d of START: the pass ran once", cycle));
      end else begin
        note($sformatf("APB reset in cycle %0d of START: the pass did not run", cycle));
      end
        expect_from_model(count);
        compare_drain(count, $sformatf("states after an APB reset in cycle %0d of START", cycle));
        readout_and_check(64, $sformatf("sums after an APB reset in cycle %0d of START", cycle));
        if (ran) begin
          check_done("pass through an APB reset");
        end
      end
      if (runs == 0) begin
        fail("no START survived an APB reset in any cycle, so the sweep missed the handshake");
      end
    endtask

    // ------------------------------------------------------------------
    // Run: reset_both

    task automatic test_reset_both();
      int count;
      int handshake;
      make_random_weights(0);
      make_random_nodes();
      count = 80;
      make_random_edges(count, 0, MAX_NODES - 1);
      full_pass(0, count, 1'b1, "first pass after the minimum resets");

      // Both resets in mid-pass, from a random moment
      clear_sums();
      send_command(OP_START, 0);
      repeat (random_range(rng_main, 10, 500)) begin
        core_tick();
      end
      note("both resets together in mid-pass");
      fork
        pulse_core_reset(CORE_RESET_CYCLES);
        begin
          apb_tick();
          pulse_apb_reset(APB_RESET_CYCLES);
        end
      join
      apb_tick();
      wait_core_ready();
      check_reset_values("after both resets");
      make_random_edges(count, 0, MAX_NODES - 1);
      load_edges(count);
      clear_sums();
      reg_write(ADDR_NODE_COUNT, 32'd1024);
      run_pass(0, count);
      expect_from_model(count);
      drain_and_check(count, "states after both resets");
      readout_and_check(MAX_NODES, "sums after both resets");

      // Both resets in each pclk cycle of a START access
      load_edges(count);
      measure_start(0, handshake);
      model_pass(0, count);
      for (int cycle = 1; cycle <= handshake + 4; cycle++) begin
        load_edges(count);
        apb_tick();
        start_then_reset(cycle, 0, 1'b1, 1'b1);
        wait_core_ready();
        check_reset_values($sformatf("after both resets in cycle %0d of START", cycle));
      end
      load_edges(count);
      clear_sums();
      reg_write(ADDR_NODE_COUNT, 32'd1024);
      run_pass(0, count);
      expect_from_model(count);
      drain_and_check(count, "states at the end");
      readout_and_check(MAX_NODES, "sums at the end");
    endtask

    // ------------------------------------------------------------------
    // Run: scan_start

    task automatic test_scan_start();
      int count;
      int shift_cycles;
      make_random_weights(1);
      make_random_nodes();
      count = 64;
      make_random_edges(count, 0, MAX_NODES - 1);
      full_pass(1, count, 1'b1, "pass from a random start state");

      // Shift with both clocks at 10 ns
      shift_cycles = 1500;
      void'($value$plusargs("shift=%d", shift_cycles));
      note($sformatf("shifting %0d cycles on all 24 chains", shift_cycles));
      scan_mode = 1'b1;
      judge_core = 1'b0;
      judge_apb = 1'b0;
      core_tick();
      bus.core_half_ns = 5.0;
      bus.scan_en = 1'b1;
      repeat (shift_cycles) begin
        core_tick();
        bus.scan_in = 24'(next_random(rng_main));
      end
      bus.scan_en = 1'b0;
      bus.scan_in = '0;
      bus.core_half_ns = period_ns / 2.0;
      core_tick();
      scan_mode = 1'b0;

      // Both resets at minimum length, then a pass from loaded content
      reset_domains(CORE_RESET_CYCLES, APB_RESET_CYCLES);
      check_reset_values("after the shift");
      make_random_edges(count, 0, MAX_NODES - 1);
      full_pass(1, count, 1'b1, "pass after the shift");
    endtask

    // ------------------------------------------------------------------
    // Run: ordering

    // Issue a command, then try a second one a number of core cycles later
    task automatic command_pair(input logic [2:0] first_op, input logic [2:0] second_op, input int delay,
                                output bit accepted);
      int ratio;
      ratio = int'(2.0 * bus.apb_half_ns / period_ns);
      send_command(first_op, 0);
      bus.pclk_stretch_ns = real'(delay % ratio) * period_ns;
      repeat (delay / ratio) begin
        apb_tick();
      end
      apb_access(1'b1, ADDR_COMMAND, {29'd0, second_op});
      accepted = apb_error === 1'b0;
    endtask

    task automatic clear_start_trial(input int delay, input int count, output bit accepted);
      command_pair(OP_CLEAR, OP_START, delay, accepted);
      wait_idle("clear and pass");
      for (int n = 0; n < MAX_NODES; n++) begin
        sum_model[n] = '0;
      end
      if (accepted) begin
        model_pass(0, count);
      end
      expect_from_model(count);
      readout_and_check(64, $sformatf("sums of a START %0d cycles behind a CLEAR", delay));
    endtask

    task automatic start_readout_trial(input int delay, input int count, output bit accepted);
      clear_sums();
      reg_write(ADDR_NODE_COUNT, 32'd64);
      rs_abort = 1'b0;
      rs_ready_percent = 100;
      fork
        collect_readout(64);
        begin
          command_pair(OP_START, OP_READOUT, delay, accepted);
          if (!accepted) begin
            rs_abort = 1'b1;
          end
        end
      join
      wait_idle("pass and readout");
      model_pass(0, count);
      expect_from_model(count);
      if (accepted) begin
        compare_readout(64, $sformatf("sums of a READOUT %0d cycles behind START", delay));
      end else begin
        readout_and_check(64, "sums of a pass");
      end
    endtask

    // Write START while edges stream in, and let the load finish after the pass
    task automatic start_during_load(input int count, input int lag, input int nodes, output int taken);
      logic [83:0] loaded [MAX_EDGES];
      logic [31:0] value;
      int          seen;
      clear_sums();
      save_model();
      for (int e = 0; e < count; e++) begin
        loaded[e] = {random_64(rng_main), 10'(random_range(rng_main, 0, 63)), 10'(random_range(rng_main, 0, 63))};
        edge_list[e] = loaded[e];
      end
      reg_write(ADDR_EDGE_COUNT, 32'(count));
      el_abort = 1'b0;
      el_gap_percent = 0;
      seen = 0;
      apb_tick();
      fork
        begin
          repeat (lag) begin
            core_tick();
          end
          drive_edges(0, count);
        end
        begin
          repeat (4) begin
            apb_tick();
          end
          send_command(OP_START, 0);
          seen = el_sent;
          reg_read(ADDR_LOAD_COUNT, value);
          wait_idle("pass during an edge load");
        end
      join
      taken = int'(value);
      note($sformatf("START with the load %0d cycles late took effect after %0d of %0d edges", lag, taken, count));
      if (seen != taken) begin
        fail($sformatf("LOAD_COUNT reads %0d during the pass, but %0d edges were taken before START ended",
                       taken, seen));
      end
      check_done("pass during an edge load");
      reg_expect(ADDR_LOAD_COUNT, 32'(count), "LOAD_COUNT after the load resumed");

      // Slots not yet loaded keep their old edges through the pass
      for (int e = taken; e < count; e++) begin
        edge_list[e] = saved_edges[e];
      end
      model_pass(0, count);
      for (int e = taken; e < count; e++) begin
        edge_list[e] = loaded[e];
      end
      expect_from_model(count);
      drain_and_check(count, $sformatf("states of a START with the load %0d cycles late", lag));
      readout_and_check(nodes, $sformatf("sums of a START with the load %0d cycles late", lag));
    endtask

    task automatic test_ordering();
      int          count;
      int          taken;
      int          loaded;
      int          low;
      int          high;
      int          middle;
      bit          accepted;
      logic [31:0] status;
      make_random_weights(0);
      make_random_nodes();
      count = 200;
      make_random_edges(count, 0, MAX_NODES - 1);
      full_pass(0, count, 1'b1, "first pass");

      // CLEAR and START during a held readout
      note("CLEAR and START during a held readout");
      rs_abort = 1'b0;
      rs_hold = 1'b0;
      rs_ready_percent = 100;
      fork
        collect_readout(MAX_NODES);
        begin
          send_command(OP_READOUT, 0);
          repeat (12) begin
            core_tick();
          end
          rs_hold = 1'b1;
          send_command_refused(OP_CLEAR, 0, "CLEAR during a held readout");
          send_command_refused(OP_START, 0, "START during a held readout");
          rs_hold = 1'b0;
        end
      join
      wait_idle("readout");
      compare_readout(MAX_NODES, "sums read past refused commands");

      // START and edge loading during a held drain
      note("START and edge loading during a held drain");
      loaded = 150;
      for (int e = 0; e < loaded; e++) begin
        edge_list[e][83:20] = random_64(rng_main);
      end
      reg_write(ADDR_EDGE_COUNT, 32'(count));
      el_abort = 1'b0;
      el_gap_percent = 0;
      drive_edges(0, loaded);
      expect_from_model(count);
      ed_abort = 1'b0;
      ed_hold = 1'b0;
      ed_ready_percent = 100;
      fork
        collect_drain(count);
        begin
          send_command(OP_DRAIN, 0);
          repeat (5) begin
            core_tick();
          end
          ed_hold = 1'b1;
          send_command_refused(OP_START, 0, "START during a held drain");
          fork
            drive_edges(loaded, 1);
            begin
              repeat (60) begin
                core_tick();
              end
              ed_hold = 1'b0;
            end
          join
        end
      join
      if (el_first_time <= drain_last_time) begin
        fail("an edge was taken before the drain had delivered its last beat");
      end
      wait_idle("drain");
      compare_drain(count, "states drained past a refused load");
      reg_expect(ADDR_LOAD_COUNT, 32'(loaded + 1), "LOAD_COUNT after the held drain");
      drive_edges(loaded + 1, count - loaded - 1);
      expect_from_model(count);
      drain_and_check(count, "states after the load resumed");

      // Find the first cycle after a CLEAR at which START is taken
      count = 16;
      make_random_edges(count, 0, 63);
      for (int e = 0; e < count; e++) begin
        edge_list[e][19:10] = 10'(random_range(rng_main, 0, 3));
      end
      load_edges(count);
      low = 0;
      high = 400;
      clear_start_trial(low, count, accepted);
      if (accepted) begin
        fail("START taken right behind a CLEAR");
      end
      clear_start_trial(high, count, accepted);
      if (!accepted) begin
        fail($sformatf("START refused %0d cycles after a CLEAR", high));
      end
      while (high - low > 1) begin
        middle = (low + high) / 2;
        clear_start_trial(middle, count, accepted);
        if (accepted) begin
          high = middle;
        end else begin
          low = middle;
        end
      end
      note($sformatf("START is first taken %0d core cycles after the CLEAR access", high));

      // Find the first cycle after a pass at which READOUT is taken
      low = 0;
      high = 800;
      start_readout_trial(low, count, accepted);
      if (accepted) begin
        fail("READOUT taken right behind START");
      end
      start_readout_trial(high, count, accepted);
      if (!accepted) begin
        fail($sformatf("READOUT refused %0d cycles after START", high));
      end
      while (high - low > 1) begin
        middle = (low + high) / 2;
        start_readout_trial(middle, count, accepted);
        if (accepted) begin
          high = middle;
        end else begin
          low = middle;
        end
      end
      note($sformatf("READOUT is first taken %0d core cycles after the START access", high));

      // Weight writes during a pass change nothing
      count = 200;
      make_random_edges(count, 0, MAX_NODES - 1);
      load_edges(count);
      reg_write(ADDR_NODE_COUNT, 32'd1024);
      clear_sums();
      send_command(OP_START, 0);
      for (int w = 0; w < 6; w++) begin
        reg_write_refused(ADDR_WEIGHTS + 12'(4 * w), 32'hFFFF_FFFF, "weight during a pass");
      end
      read_status(status);
      if (status[0] !== 1'b1) begin
        fail("pass ended before the weight writes were checked");
      end
      wait_idle("pass");
      model_pass(0, count);
      clear_sums();
      run_pass(0, count);
      expect_from_model(count);
      drain_and_check(count, "states with weights untouched by refused writes");
      readout_and_check(MAX_NODES, "sums with weights untouched by refused writes");

      // START lands in the middle of an edge load, or within cycles of its last beat
      note("START against a running edge load");
      start_during_load(count, 0, MAX_NODES, taken);
      if (taken < 9 || taken == count) begin
        fail($sformatf("START took effect after %0d of %0d edges, not in the middle of the load", taken, count));
      end

      // Choose a count that ends on tile 0 a few edges before START takes effect
      count = ((taken - 4) / 4) * 4 + 1;
      for (int lag = 0; lag < 12; lag++) begin
        start_during_load(count, lag, 64, taken);
      end
    endtask

    // ------------------------------------------------------------------
    // Run: iterations

    task automatic test_iterations();
      int          cycles;
      int          stalls;
      int          count;
      logic [31:0] even_word;
      int          bias_base;
      run_case("iteration2", cycles, stalls);

      // Three weight sets on one graph
      for (int iteration = 0; iteration < 3; iteration++) begin
        make_random_weights(iteration);
      end
      load_weights(7);
      make_random_nodes();
      queue_all_nodes();
      load_nodes();
      count = 150;
      make_random_edges(count, 0, MAX_NODES - 1);
      load_edges(count);
      reg_write(ADDR_NODE_COUNT, 32'd1024);
      for (int iteration = 0; iteration < 3; iteration++) begin
        clear_sums();
        run_pass(iteration, count);
        expect_from_model(count);
        drain_and_check(count, $sformatf("states of iteration %0d", iteration));
        readout_and_check(MAX_NODES, $sformatf("sums of iteration %0d", iteration));
      end

      // Odd words stored with the even word last written to any row
      note("weight pairing");
      even_word = next_random(rng_main);
      write_weight(128 + 8, even_word);
      write_weight(128 + 9, next_random(rng_main));
      write_weight(128 + 23, next_random(rng_main));
      write_weight(128 + 50, next_random(rng_main));
      write_weight(128 + 50, next_random(rng_main));
      write_weight(128 + 51, next_random(rng_main));
      write_weight(384 + 32 + 3, next_random(rng_main));
      write_weight(128 + 95, next_random(rng_main));
      clear_sums();
      run_pass(1, count);
      expect_from_model(count);
      drain_and_check(count, "states after paired writes");
      readout_and_check(MAX_NODES, "sums after paired writes");
      clear_sums();
      run_pass(0, count);
      expect_from_model(count);
      drain_and_check(count, "states of iteration 0 after writes to iteration 1");

      // Requantize with the largest multiplier and a shift of 31. Sums near
      // 4.2 million give results from about 120 up to the clamp at 127, and
      // from 4,210,753 up the product of the multiplier's high byte reaches
      // bit 30.
      note("requantization with the largest multiplier");
      bias_base = 384 + 32 * 2;
      for (int w = bias_base; w < bias_base + 24; w++) begin
        weight_target[w] = 32'(random_range(rng_main, 4100000, 4300000));
      end
      weight_target[bias_base + 24] = 32'd65535;
      weight_target[bias_base + 25] = 32'd31;
      weight_target[bias_base + 26] = 32'd65535;
      weight_target[bias_base + 27] = 32'd31;
      load_weights(4);
      clear_sums();
      run_pass(2, count);
      expect_from_model(count);
      drain_and_check(count, "states requantized with the largest multiplier");
      readout_and_check(MAX_NODES, "sums requantized with the largest multiplier");
    endtask

    // ------------------------------------------------------------------
    // Run: random

    task automatic test_random();
      int iteration;
      int count;
      int node_high;
      iteration = random_range(rng_main, 0, 2);
      count = random_range(rng_main, 300, 900);
      node_high = random_range(rng_main, 15, 1023);
      note($sformatf("seed %0d: %0d edges over nodes 0 to %0d, iteration %0d", seed, count, node_high, iteration));
      make_random_weights(iteration);
      make_random_nodes();
      make_random_edges(count, 0, node_high);
      nl_gap_percent = random_range(rng_main, 0, 60);
      el_gap_percent = random_range(rng_main, 0, 60);
      ed_ready_percent = random_range(rng_main, 20, 100);
      rs_ready_percent = random_range(rng_main, 20, 100);
      apb_gap_max = random_range(rng_main, 0, 4);
      full_pass(iteration, count, 1'b1, "random pass");
      run_pass(iteration, count);
      expect_from_model(count);
      drain_and_check(count, "states of a second random pass");
      readout_and_check(node_high + 1, "sums of two random passes");
    endtask

    // ------------------------------------------------------------------
    // Run selection

    function new(virtual eue_tb_if pins);
      bus = pins;
    endfunction

    // Drive every input from time 0, reset both domains and start the run
    task automatic run();
      test_name = "workload";
      seed = 1;
      period_ns = 1.25;
      watchdog_us = 300.0;
      error_count = 0;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", period_ns));
      void'($value$plusargs("watchdog_us=%f", watchdog_us));
      rng_main = 64'h2545_F491_4F6C_DD1D ^ 64'(seed);
      rng_nl = 64'h1F83_D9AB_FB41_BD6B ^ 64'(seed);
      rng_el = 64'h5BE0_CD19_137E_2179 ^ 64'(seed);
      rng_ed = 64'h6A09_E667_F3BC_C908 ^ 64'(seed);
      rng_rs = 64'hBB67_AE85_84CA_A73B ^ 64'(seed);
      rng_apb = 64'h3C6E_F372_FE94_F82B ^ 64'(seed);

      // Inputs
      bus.rst_n = 1'b0;
      bus.presetn = 1'b0;
      bus.nl_valid = 1'b0;
      bus.nl_index = '0;
      bus.nl_data = '0;
      bus.rs_ready = 1'b0;
      bus.el_valid = 1'b0;
      bus.el_data = '0;
      bus.ed_ready = 1'b0;
      bus.apb_psel = 1'b0;
      bus.apb_penable = 1'b0;
      bus.apb_pwrite = 1'b0;
      bus.apb_paddr = '0;
      bus.apb_pwdata = '0;
      bus.scan_en = 1'b0;
      bus.scan_in = '0;
      bus.core_reset_ticks = 0;
      bus.apb_reset_ticks = 0;
      bus.core_release_ticks = 100;
      bus.core_last_reset = 0;

      // Stream settings
      nl_beat_count = 0;
      nl_gap_percent = 0;
      el_gap_percent = 0;
      ed_ready_percent = 100;
      rs_ready_percent = 100;
      ready_run_max = 0;
      ready_drop_max = 0;
      apb_gap_max = 0;
      nl_abort = 1'b0;
      el_abort = 1'b0;
      ed_abort = 1'b0;
      rs_abort = 1'b0;
      ed_hold = 1'b0;
      rs_hold = 1'b0;
      nl_sent = 0;
      el_sent = 0;
      drain_got = 0;
      readout_got = 0;
      judge_core = 1'b0;
      judge_apb = 1'b0;
      scan_mode = 1'b0;
      enables_known = 1'b0;
      accounting = 1'b0;
      weight_held = '0;
      weights_valid = 1'b0;
      nodes_valid = 1'b0;
      lanes = 16;

      fork
        run_watchdog();
        monitor_core();
        monitor_apb();
      join_none

      note($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));

      // Both resets from time 0, at their minimum length in the reset and scan runs
      if (test_name == "reset_both" || test_name == "scan_start") begin
        reset_domains(CORE_RESET_CYCLES, APB_RESET_CYCLES);
      end else begin
        reset_domains(CORE_RESET_CYCLES + 16, APB_RESET_CYCLES + 2);
      end
      check_reset_values("after the first reset");
      check_watches();
      check_enables("first reset");

      case (test_name)
        "workload":     test_workload();
        "backpressure": test_backpressure();
        "counts":       test_counts();
        "saturation":   test_saturation();
        "apb_errors":   test_apb_errors();
        "reset_core":   test_reset_core();
        "reset_apb":    test_reset_apb();
        "reset_both":   test_reset_both();
        "scan_start":   test_scan_start();
        "ordering":     test_ordering();
        "iterations":   test_iterations();
        "random":       test_random();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      note("done");
      finish_run();
    endtask

  endclass

endpackage
