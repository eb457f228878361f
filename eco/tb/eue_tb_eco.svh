    // Testbench steps of the ECO revision

    string        case_folder;
    string        eco_step;
    logic [7:0]   threshold_model;
    int           start_iteration;

    task automatic eco_settings();
      case_folder = "tests/cases";
      eco_step = "";
      threshold_model = 8'd0;
      start_iteration = 0;
      void'($value$plusargs("cases=%s", case_folder));
      void'($value$plusargs("eco=%s", eco_step));
    endtask

    // Run the ECO step that +eco= names after the run's own test
    task automatic run_eco();
      if (eco_step == "") begin
        return;
      end
      note($sformatf("ECO step %s", eco_step));
      case (eco_step)
        "workload":   eco_workload();
        "pruning":    eco_pruning();
        "window":     eco_window();
        "reset_core": eco_reset_core();
        "reset_apb":  eco_reset_apb();
        default:      fail($sformatf("unknown ECO step %s", eco_step));
      endcase
    endtask

    // Write the threshold with random upper bits, which must read as 0
    task automatic set_threshold(input logic [7:0] value);
      logic [31:0] upper;
      upper = next_random(rng_main);
      reg_write(ADDR_THRESHOLD, {upper[31:8], value});
      reg_expect(ADDR_THRESHOLD, {24'd0, value}, "threshold");
      threshold_model = value;
      note($sformatf("threshold %0d", value));
    endtask

    // Pick the median feature 0 of the next pass, so that about half the messages are pruned
    function automatic logic [7:0] middle_threshold(input int iteration, input int count);
      int          histogram [128];
      int          seen;
      logic [63:0] state;
      foreach (histogram[i]) begin
        histogram[i] = 0;
      end
      for (int e = 0; e < count; e++) begin
        state = edge_update(edge_list[e], iteration);
        histogram[state[6:0]]++;
      end
      seen = 0;
      for (int feature = 0; feature < 128; feature++) begin
        seen += histogram[feature];
        if (2 * seen >= count) begin
          return (feature == 0) ? 8'd1 : 8'(feature);
        end
      end
      return 8'd64;
    endfunction

    // Tell whether edge e sends its message in the pass last started
    function automatic bit message_sent(input int e);
      logic [63:0] state;
      if (threshold_model == 8'd0) begin
        return 1'b1;
      end
      state = edge_update(edge_list[e], start_iteration);
      return state[7:0] >= threshold_model;
    endfunction

    function automatic int pruned_count(input int count);
      int pruned;
      pruned = 0;
      for (int e = 0; e < count; e++) begin
        if (expect_state[e][7:0] < threshold_model) begin
          pruned++;
        end
      end
      return pruned;
    endfunction

    // Read the threshold of a case, which must have one
    task automatic read_threshold(input string name, output logic [7:0] value);
      logic [7:0] file [1];
      int         handle;
      handle = $fopen({case_folder, "/", name, "/threshold.hex"}, "r");
      if (handle == 0) begin
        fail($sformatf("case %s has no threshold.hex in %s", name, case_folder));
      end
      $fclose(handle);
      file[0] = 'x;
      $readmemh({case_folder, "/", name, "/threshold.hex"}, file);
      if ($isunknown(file[0])) begin
        fail($sformatf("case %s has an unreadable threshold.hex", name));
      end
      value = file[0];
    endtask

    // Run a case at its threshold, where the bench's model must agree with the case's pruned sums
    task automatic run_pruned_case(input string name, output int pass_cycles, output int stall_cycles);
      logic [7:0] value;
      read_threshold(name, value);
      set_threshold(value);
      run_case(name, pass_cycles, stall_cycles);
      note($sformatf("case %s: %0d of %0d messages pruned at threshold %0d", name, pruned_count(case_edge_count),
                     case_edge_count, value));
    endtask

    // ------------------------------------------------------------------
    // ECO step: workload with a threshold

    task automatic eco_workload();
      int   cycles_short;
      int   cycles_long;
      int   stalls_short;
      int   stalls_long;
      real  edge_cycles;
      run_pruned_case("prune1024", cycles_short, stalls_short);
      run_pruned_case("prune2048", cycles_long, stalls_long);
      edge_cycles = real'(cycles_long - cycles_short) / 1024.0;
      $display("FIGURE edge_cycles_pruned %0.4f", edge_cycles);
      if (stalls_short != 0 || stalls_long != 0) begin
        fail($sformatf("STALL_CYCLES %0d and %0d with pruning, expected 0", stalls_short, stalls_long));
      end
      if (edge_cycles > 8.0) begin
        fail($sformatf("edge_cycles %0.4f with pruning, over the limit of 8.0", edge_cycles));
      end
      if (cycles_long - cycles_short < 8 * 1024 - 2 || cycles_long - cycles_short > 8 * 1024 + 2) begin
        fail($sformatf("PASS_CYCLES differ by %0d with pruning, expected 8,192 within 2", cycles_long - cycles_short));
      end
    endtask

    // ------------------------------------------------------------------
    // ECO step: pruning

    task automatic eco_pruning();
      int thresholds [6] = '{0, 1, 64, 127, 128, 255};
      int cycles;
      int stalls;
      int unpruned_cycles;

      // Run one graph at every threshold, each in the same pass time
      foreach (thresholds[i]) begin
        run_pruned_case($sformatf("threshold%0d", thresholds[i]), cycles, stalls);
        if (i == 0) begin
          unpruned_cycles = cycles;
        end else if (cycles < unpruned_cycles - 2 || cycles > unpruned_cycles + 2) begin
          fail($sformatf("PASS_CYCLES %0d at threshold %0d against %0d at 0", cycles, thresholds[i],
                         unpruned_cycles));
        end
      end

      // Last edges, a tile with every edge pruned, and tiles with no edges
      run_pruned_case("prune_tiles", cycles, stalls);
      run_pruned_case("prune_empty", cycles, stalls);
    endtask

    // ------------------------------------------------------------------
    // ECO step: the threshold slot

    task automatic eco_window();
      logic [7:0]  values [5] = '{8'h01, 8'h7F, 8'h80, 8'hFF, 8'h40};
      logic [7:0]  threshold;
      logic [31:0] value;
      int          count;

      // The run's own test wrote slot 1 only while a drain held it
      reg_expect(ADDR_THRESHOLD, 32'd0, "threshold after a write refused during a drain");

      // Bits 7:0 read back, and the rest read 0
      foreach (values[i]) begin
        set_threshold(values[i]);
      end
      reg_write(ADDR_THRESHOLD, 32'hFFFF_FF00);
      reg_expect(ADDR_THRESHOLD, 32'd0, "threshold after a write of 0xFFFFFF00");
      threshold_model = 8'd0;

      // Writes to every other slot leave it
      count = 600;
      make_random_edges(count, 0, MAX_NODES - 1);
      load_edges(count);
      threshold = middle_threshold(0, count);
      set_threshold(threshold);
      for (int slot = 0; slot < 16; slot++) begin
        if (slot != 1) begin
          reg_write(ADDR_TILE_WINDOW + 12'(4 * slot), 32'hFFFF_FFFF);
        end
      end
      reg_expect(ADDR_THRESHOLD, {24'd0, threshold}, "threshold after writes to every other slot");
      reg_expect(ADDR_TILE_WINDOW, CAPS_VALUE, "CAPS after threshold writes");

      // A write during a pass is refused, and a read waits for the end of the pass
      note("threshold accesses during a pass");
      clear_sums();
      send_command(OP_START, 0);
      reg_write_refused(ADDR_THRESHOLD, 32'd0, "threshold during a pass");
      reg_read(ADDR_STATUS, value);
      if (value[STATUS_PASS] !== 1'b1) begin
        fail($sformatf("pass ended before the threshold refusal was checked (STATUS 0x%08h)", value));
      end
      reg_expect(ADDR_THRESHOLD, {24'd0, threshold}, "threshold read during a pass");
      reg_read(ADDR_STATUS, value);
      if (value[STATUS_PASS] !== 1'b0) begin
        fail($sformatf("threshold read ended while the pass still ran (STATUS 0x%08h)", value));
      end
      wait_idle("pass");
      check_done("pass with a refused threshold write");
      model_pass(0, count);
      expect_from_model(count);
      note($sformatf("%0d of %0d messages pruned at threshold %0d", pruned_count(count), count, threshold));
      drain_and_check(count, "states of a pass with a refused threshold write");
      readout_and_check(MAX_NODES, "sums of a pass with a refused threshold write");

      // A write during a held drain is refused
      note("threshold write during a held drain");
      ed_abort = 1'b0;
      ed_hold = 1'b0;
      fork
        collect_drain(count);
        begin
          send_command(OP_DRAIN, 0);
          ed_hold = 1'b1;
          reg_write_refused(ADDR_THRESHOLD, 32'd0, "threshold during a drain");
          reg_read(ADDR_STATUS, value);
          if (value[STATUS_DRAIN] !== 1'b1) begin
            fail($sformatf("STATUS 0x%08h during a held drain", value));
          end
          ed_hold = 1'b0;
        end
      join
      wait_idle("drain");
      compare_drain(count, "states drained around a refused threshold write");

      // Every tile still prunes at the threshold
      clear_sums();
      run_pass(0, count);
      expect_from_model(count);
      drain_and_check(count, "states after refused threshold writes");
      readout_and_check(MAX_NODES, "sums after refused threshold writes");

      // Writes during a clear and a held readout are taken
      note("threshold writes during a clear and a held readout");
      send_command(OP_CLEAR, 0);
      set_threshold(threshold + 8'd1);
      reg_read(ADDR_STATUS, value);
      if (value[STATUS_CLEAR] !== 1'b1) begin
        fail($sformatf("clear ended before the threshold write was checked (STATUS 0x%08h)", value));
      end
      wait_idle("clear");
      for (int n = 0; n < MAX_NODES; n++) begin
        sum_model[n] = '0;
      end
      rs_abort = 1'b0;
      rs_hold = 1'b0;
      reg_write(ADDR_NODE_COUNT, 32'd1024);
      fork
        collect_readout(MAX_NODES);
        begin
          send_command(OP_READOUT, 0);
          rs_hold = 1'b1;
          set_threshold(threshold);
          reg_read(ADDR_STATUS, value);
          if (value[STATUS_READOUT] !== 1'b1) begin
            fail($sformatf("STATUS 0x%08h during a held readout", value));
          end
          rs_hold = 1'b0;
        end
      join
      wait_idle("readout");
      expect_from_model(count);
      compare_readout(MAX_NODES, "sums read out around a threshold write");
      clear_sums();
      run_pass(0, count);
      expect_from_model(count);
      drain_and_check(count, "states after threshold writes during a clear and a readout");
      readout_and_check(MAX_NODES, "sums after threshold writes during a clear and a readout");
    endtask

    // ------------------------------------------------------------------
    // ECO step: core reset with a threshold set

    task automatic eco_reset_core();
      logic [7:0] threshold;
      int         count;
      count = 128;
      make_random_edges(count, 0, MAX_NODES - 1);
      load_edges(count);
      threshold = middle_threshold(2, count);
      set_threshold(threshold);

      // Reset in mid-pass, then read the threshold from the first cycle after it
      note("core reset in mid-pass with a threshold set");
      clear_sums();
      send_command(OP_START, 2);
      repeat (random_range(rng_main, 100, 900)) begin
        core_tick();
      end
      pulse_core_reset(CORE_RESET_CYCLES);
      apb_access(1'b0, ADDR_THRESHOLD, 32'd0);
      if (apb_error === 1'b0 && apb_rdata !== 32'd0) begin
        fail($sformatf("threshold reads 0x%08h in the first cycle after a core reset", apb_rdata));
      end
      if (apb_error) begin
        note("threshold read in the first cycle after the reset: refused");
      end else begin
        note("threshold read in the first cycle after the reset: 0");
      end
      apb_tick();
      wait_core_ready();
      check_reset_values("after a core reset with a threshold set");
      reg_expect(ADDR_THRESHOLD, 32'd0, "threshold after a core reset");
      threshold_model = 8'd0;

      // Every tile sends every message again
      load_edges(count);
      clear_sums();
      run_pass(2, count);
      expect_from_model(count);
      drain_and_check(count, "states after a core reset with a threshold set");
      readout_and_check(MAX_NODES, "sums after a core reset with a threshold set");

      // Reset while idle, then write the threshold in the first cycle after it
      note("core reset while idle, and a threshold write right after it");
      set_threshold(threshold);
      pulse_core_reset(CORE_RESET_CYCLES);
      apb_access(1'b1, ADDR_THRESHOLD, 32'h0000_0080);
      threshold_model = apb_error ? 8'd0 : 8'h80;
      if (apb_error) begin
        note("threshold write in the first cycle after the reset: refused");
      end else begin
        note("threshold write in the first cycle after the reset: taken");
      end
      apb_tick();
      wait_core_ready();
      reg_expect(ADDR_THRESHOLD, {24'd0, threshold_model}, "threshold after a write right after a core reset");
      reg_write(ADDR_EDGE_COUNT, 32'(count));
      clear_sums();
      run_pass(2, count);
      expect_from_model(count);
      drain_and_check(count, "states after a threshold write right after a core reset");
      readout_and_check(MAX_NODES, "sums after a threshold write right after a core reset");
    endtask

    // ------------------------------------------------------------------
    // ECO step: APB reset with a threshold set

    // Begin a write and pull presetn low at its pclk tick 'cycle'
    task automatic write_then_apb_reset(input int cycle, input logic [11:0] address, input logic [31:0] data);
      bit completing;
      bit finished;
      bus.apb_psel = 1'b1;
      bus.apb_penable = 1'b0;
      bus.apb_pwrite = 1'b1;
      bus.apb_paddr = address;
      bus.apb_pwdata = data;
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
      pulse_apb_reset(APB_RESET_CYCLES);
    endtask

    task automatic eco_reset_apb();
      logic [7:0]  threshold;
      logic [7:0]  old_value;
      logic [7:0]  new_value;
      logic [31:0] value;
      int          count;
      int          handshake;
      int          taken;
      count = 256;
      make_random_edges(count, 0, 63);
      load_edges(count);
      threshold = middle_threshold(1, count);
      set_threshold(threshold);

      // Reset while idle, then read the threshold from the first cycle after it
      note("APB reset with a threshold set");
      apb_tick();
      pulse_apb_reset(APB_RESET_CYCLES);
      apb_access(1'b0, ADDR_THRESHOLD, 32'd0);
      if (apb_error !== 1'b0 || apb_rdata !== {24'd0, threshold}) begin
        fail($sformatf("threshold read after an APB reset ended with pslverr %b and data 0x%08h", apb_error,
                       apb_rdata));
      end

      // Reset in mid-pass, and the pass prunes to its end
      note("APB reset in mid-pass with a threshold set");
      clear_sums();
      send_command(OP_START, 1);
      repeat (random_range(rng_main, 2, 40)) begin
        apb_tick();
      end
      pulse_apb_reset(APB_RESET_CYCLES);
      read_status(value);
      if (value[STATUS_PASS] !== 1'b1) begin
        fail($sformatf("pass stopped by an APB reset (STATUS 0x%08h)", value));
      end
      wait_idle("pass");
      check_done("pass through an APB reset with a threshold set");
      model_pass(1, count);
      expect_from_model(count);
      note($sformatf("%0d of %0d messages pruned at threshold %0d", pruned_count(count), count, threshold));
      drain_and_check(count, "states after an APB reset in a pruning pass");
      readout_and_check(64, "sums after an APB reset in a pruning pass");

      // Reset in each pclk cycle of a threshold write, which takes effect in every tile or in none
      count = 16;
      reg_write(ADDR_EDGE_COUNT, 32'(count));
      reg_write(ADDR_THRESHOLD, 32'd0);
      handshake = 2 + apb_wait_cycles;
      threshold_model = 8'd0;
      note($sformatf("a threshold write takes %0d pclk cycles", handshake));
      taken = 0;
      for (int cycle = 1; cycle <= handshake + 3; cycle++) begin
        old_value = threshold_model;
        new_value = (old_value == 8'd0) ? 8'd128 : 8'd0;
        apb_tick();
        write_then_apb_reset(cycle, ADDR_THRESHOLD, {24'd0, new_value});
        apb_access(1'b0, ADDR_THRESHOLD, 32'd0);
        if (apb_error !== 1'b0 || (apb_rdata !== {24'd0, old_value} && apb_rdata !== {24'd0, new_value})) begin
          fail($sformatf("threshold reads 0x%08h (pslverr %b) after an APB reset in cycle %0d of a write of %0d",
                         apb_rdata, apb_error, cycle, new_value));
        end
        threshold_model = apb_rdata[7:0];
        if (threshold_model == new_value) begin
          taken++;
          note($sformatf("APB reset in cycle %0d of a threshold write: taken", cycle));
        end else begin
          note($sformatf("APB reset in cycle %0d of a threshold write: not taken", cycle));
        end
        clear_sums();
        run_pass(1, count);
        expect_from_model(count);
        drain_and_check(count, $sformatf("states after an APB reset in cycle %0d of a threshold write", cycle));
        readout_and_check(64, $sformatf("sums after an APB reset in cycle %0d of a threshold write", cycle));
      end
      if (taken == 0) begin
        fail("no threshold write survived an APB reset in any cycle, so the sweep missed the handshake");
      end
    endtask
