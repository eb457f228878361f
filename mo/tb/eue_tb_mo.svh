    // Testbench steps of revision 3

    string        mo_step;
    logic [63:0]  next_state [MAX_EDGES];

    task automatic mo_settings();
      mo_step = "";
      void'($value$plusargs("mo=%s", mo_step));
    endtask

    // Run the revision-3 step that +mo= names after the run's ECO step
    task automatic run_mo();
      if (mo_step == "") begin
        return;
      end
      note($sformatf("revision 3 step %s", mo_step));
      case (mo_step)
        "workload":   mo_workload();
        "features":   mo_features();
        "window":     mo_window();
        "reset_core": mo_reset_core();
        "reset_apb":  mo_reset_apb();
        "cleared":    mo_cleared();
        default:      fail($sformatf("unknown revision 3 step %s", mo_step));
      endcase
    endtask

    // Write the feature select with random upper bits, which must read as 0 and leave the threshold
    task automatic set_feature(input logic [2:0] value);
      logic [31:0] upper;
      upper = next_random(rng_main);
      reg_write(ADDR_FEATURE, {upper[31:3], value});
      reg_expect(ADDR_FEATURE, {29'd0, value}, "feature select");
      reg_expect(ADDR_THRESHOLD, {24'd0, threshold_model}, "threshold after a feature select write");
      feature_model = value;
      note($sformatf("feature select %0d", value));
    endtask

    // ------------------------------------------------------------------
    // Choice of selects and thresholds that tell selects apart

    task automatic predict(input int iteration, input int count);
      for (int e = 0; e < count; e++) begin
        next_state[e] = edge_update(edge_list[e], iteration);
      end
    endtask

    function automatic bit sends(input int e, input logic [2:0] feature, input int threshold);
      return int'(next_state[e][8 * feature +: 8]) >= threshold;
    endfunction

    // Count the edges of the next pass that selects a and b decide differently, or 0 unless every tile has one
    function automatic int told_apart(input int count, input int threshold, input logic [2:0] a, input logic [2:0] b);
      bit differs [4];
      int edges;
      foreach (differs[tile]) begin
        differs[tile] = 1'b0;
      end
      edges = 0;
      for (int e = 0; e < count; e++) begin
        if (sends(e, a, threshold) != sends(e, b, threshold)) begin
          differs[e % 4] = 1'b1;
          edges++;
        end
      end
      foreach (differs[tile]) begin
        if (!differs[tile]) begin
          return 0;
        end
      end
      return edges;
    endfunction

    // Pick the threshold that tells a from b on the most edges, or 0 if none does so in every tile
    function automatic int telling_threshold(input int count, input logic [2:0] a, input logic [2:0] b);
      int best;
      int best_edges;
      int edges;
      best = 0;
      best_edges = 0;
      for (int threshold = 1; threshold < 128; threshold++) begin
        edges = told_apart(count, threshold, a, b);
        if (edges > best_edges) begin
          best = threshold;
          best_edges = edges;
        end
      end
      return best;
    endfunction

    // Pick a select other than a, from a random start, that a threshold tells from a in every tile
    task automatic other_select(input int count, input logic [2:0] a, output logic [2:0] b, output logic [7:0] threshold);
      int first;
      int found;
      first = random_range(rng_main, 1, 7);
      for (int step = 0; step < 7; step++) begin
        b = a + 3'((first + step - 1) % 7 + 1);
        found = telling_threshold(count, a, b);
        if (found > 0) begin
          threshold = 8'(found);
          return;
        end
      end
      fail($sformatf("no threshold tells feature %0d from any other in every tile of this graph", a));
    endtask

    // ------------------------------------------------------------------
    // Cases with a feature select

    task automatic read_feature(input string name, output logic [2:0] value);
      logic [3:0] file [1];
      int         handle;
      handle = $fopen({case_folder, "/", name, "/feature.hex"}, "r");
      if (handle == 0) begin
        fail($sformatf("case %s has no feature.hex in %s", name, case_folder));
      end
      $fclose(handle);
      file[0] = 'x;
      $readmemh({case_folder, "/", name, "/feature.hex"}, file);
      if ($isunknown(file[0]) || file[0] > 4'd7) begin
        fail($sformatf("case %s has an unreadable feature.hex", name));
      end
      value = file[0][2:0];
    endtask

    // Run a case at its threshold and select, and read out either every sum or the case's node count
    task automatic run_select_case(input string name, input bit short_readout, output int pass_cycles,
                                   output int stall_cycles);
      logic [7:0]  threshold;
      logic [2:0]  feature;
      logic [31:0] value;
      read_threshold(name, threshold);
      read_feature(name, feature);
      set_feature(feature);
      set_threshold(threshold);
      if (!short_readout) begin
        run_case(name, pass_cycles, stall_cycles);
      end else begin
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
        readout_and_check(case_node_count, {name, " sums"});
        model_pass(case_iteration, case_edge_count);
      end
      note($sformatf("case %s: %0d of %0d messages pruned on feature %0d at threshold %0d", name,
                     pruned_count(case_edge_count), case_edge_count, feature, threshold));
    endtask

    // Check one pass of the loaded graph against the bench's model
    task automatic checked_pass(input int iteration, input int count, input int nodes, input string what);
      clear_sums();
      run_pass(iteration, count);
      expect_from_model(count);
      note($sformatf("%s: %0d of %0d messages pruned on feature %0d at threshold %0d", what, pruned_count(count),
                     count, feature_model, threshold_model));
      drain_and_check(count, {"states ", what});
      readout_and_check(nodes, {"sums ", what});
    endtask

    // ------------------------------------------------------------------
    // Revision 3 step: workload with a feature select

    task automatic mo_workload();
      int   cycles_short;
      int   cycles_long;
      int   stalls_short;
      int   stalls_long;
      real  edge_cycles;
      run_select_case("select_prune1024", 1'b0, cycles_short, stalls_short);
      run_select_case("select_prune2048", 1'b0, cycles_long, stalls_long);
      edge_cycles = real'(cycles_long - cycles_short) / 1024.0;
      $display("FIGURE edge_cycles_selected %0.4f", edge_cycles);
      if (stalls_short != 0 || stalls_long != 0) begin
        fail($sformatf("STALL_CYCLES %0d and %0d with a feature select, expected 0", stalls_short, stalls_long));
      end
      if (edge_cycles > 8.0) begin
        fail($sformatf("edge_cycles %0.4f with a feature select, over the limit of 8.0", edge_cycles));
      end
      if (cycles_long - cycles_short < 8 * 1024 - 2 || cycles_long - cycles_short > 8 * 1024 + 2) begin
        fail($sformatf("PASS_CYCLES differ by %0d with a feature select, expected 8,192 within 2",
                       cycles_long - cycles_short));
      end
    endtask

    // ------------------------------------------------------------------
    // Revision 3 step: every select at every threshold

    task automatic mo_features();
      int thresholds [6] = '{0, 1, 64, 127, 128, 255};
      int cycles;
      int stalls;
      int unpruned_cycles;
      for (int feature = 0; feature < 8; feature++) begin
        foreach (thresholds[i]) begin
          run_select_case($sformatf("select%0d_threshold%0d", feature, thresholds[i]), 1'b1, cycles, stalls);
          if (i == 0) begin
            unpruned_cycles = cycles;
          end else if (cycles < unpruned_cycles - 2 || cycles > unpruned_cycles + 2) begin
            fail($sformatf("PASS_CYCLES %0d on feature %0d at threshold %0d against %0d at 0", cycles, feature,
                           thresholds[i], unpruned_cycles));
          end
        end
      end
    endtask

    // ------------------------------------------------------------------
    // Revision 3 step: the feature select slot

    task automatic mo_window();
      logic [31:0] value;
      logic [2:0]  feature;
      logic [2:0]  refused;
      logic [7:0]  threshold;
      int          count;

      reg_expect(ADDR_TILE_WINDOW, 32'h0000_0310, "CAPS of revision 3");
      reg_expect(ADDR_FEATURE, {29'd0, feature_model}, "feature select after the ECO step");

      // Bits 2:0 read back, and the rest read 0
      for (int i = 0; i < 16; i++) begin
        set_feature(3'(i));
      end
      reg_write(ADDR_FEATURE, 32'hFFFF_FFF8);
      reg_expect(ADDR_FEATURE, 32'd0, "feature select after a write of 0xFFFFFFF8");
      feature_model = 3'd0;

      // Writes to every other slot leave it
      set_feature(3'd5);
      for (int slot = 0; slot < 16; slot++) begin
        if (slot != 2) begin
          value = next_random(rng_main);
          reg_write(ADDR_TILE_WINDOW + 12'(4 * slot), value);
          if (slot == 1) begin
            threshold_model = value[7:0];
          end
        end
      end
      reg_expect(ADDR_FEATURE, 32'd5, "feature select after writes to every other slot");
      reg_expect(ADDR_THRESHOLD, {24'd0, threshold_model}, "threshold after writes to every other slot");
      reg_expect(ADDR_TILE_WINDOW, CAPS_VALUE, "CAPS after writes to every slot");
      for (int slot = 3; slot < 16; slot++) begin
        reg_expect(ADDR_TILE_WINDOW + 12'(4 * slot), 32'd0, $sformatf("spare slot %0d", slot));
      end

      // The select changes between passes, each told apart from the last in every tile
      count = 400;
      make_random_edges(count, 0, MAX_NODES - 1);
      load_edges(count);
      for (int pass = 0; pass < 3; pass++) begin
        predict(0, count);
        other_select(count, feature_model, feature, threshold);
        set_feature(feature);
        set_threshold(threshold);
        checked_pass(0, count, MAX_NODES, $sformatf("of select change %0d", pass));
      end

      // A write during a pass is refused and changes nothing, and a read waits for the end of the pass
      note("feature select accesses during a pass");
      predict(0, count);
      other_select(count, feature_model, refused, threshold);
      set_threshold(threshold);
      clear_sums();
      send_command(OP_START, 0);
      reg_write_refused(ADDR_FEATURE, {29'd0, refused}, "feature select during a pass");
      reg_read(ADDR_STATUS, value);
      if (value[STATUS_PASS] !== 1'b1) begin
        fail($sformatf("pass ended before the feature select refusal was checked (STATUS 0x%08h)", value));
      end
      reg_expect(ADDR_FEATURE, {29'd0, feature_model}, "feature select read during a pass");
      reg_read(ADDR_STATUS, value);
      if (value[STATUS_PASS] !== 1'b0) begin
        fail($sformatf("feature select read ended while the pass still ran (STATUS 0x%08h)", value));
      end
      wait_idle("pass");
      check_done("pass with a refused feature select write");
      model_pass(0, count);
      expect_from_model(count);
      note($sformatf("%0d of %0d messages pruned on feature %0d, with feature %0d refused", pruned_count(count),
                     count, feature_model, refused));
      drain_and_check(count, "states of a pass with a refused feature select write");
      readout_and_check(MAX_NODES, "sums of a pass with a refused feature select write");

      // A write during a held drain is refused
      note("feature select write during a held drain");
      predict(0, count);
      other_select(count, feature_model, refused, threshold);
      set_threshold(threshold);
      ed_abort = 1'b0;
      ed_hold = 1'b0;
      fork
        collect_drain(count);
        begin
          send_command(OP_DRAIN, 0);
          ed_hold = 1'b1;
          reg_write_refused(ADDR_FEATURE, {29'd0, refused}, "feature select during a drain");
          reg_read(ADDR_STATUS, value);
          if (value[STATUS_DRAIN] !== 1'b1) begin
            fail($sformatf("STATUS 0x%08h during a held drain", value));
          end
          ed_hold = 1'b0;
        end
      join
      wait_idle("drain");
      compare_drain(count, "states drained around a refused feature select write");
      reg_expect(ADDR_FEATURE, {29'd0, feature_model}, "feature select after a write refused during a drain");
      checked_pass(0, count, MAX_NODES, "after a feature select write refused during a drain");

      // A write during a clear is taken
      note("feature select write during a clear");
      predict(0, count);
      other_select(count, feature_model, feature, threshold);
      set_threshold(threshold);
      send_command(OP_CLEAR, 0);
      reg_write(ADDR_FEATURE, {29'd0, feature});
      reg_read(ADDR_STATUS, value);
      if (value[STATUS_CLEAR] !== 1'b1) begin
        fail($sformatf("clear ended before the feature select write was checked (STATUS 0x%08h)", value));
      end
      wait_idle("clear");
      feature_model = feature;
      reg_expect(ADDR_FEATURE, {29'd0, feature}, "feature select written during a clear");
      checked_pass(0, count, MAX_NODES, "after a feature select write during a clear");
    endtask

    // ------------------------------------------------------------------
    // Revision 3 step: core reset with a feature select set

    task automatic mo_reset_core();
      logic [2:0] feature;
      logic [7:0] threshold;
      int         count;
      count = 128;
      make_random_edges(count, 0, MAX_NODES - 1);
      load_edges(count);
      predict(2, count);
      other_select(count, 3'd0, feature, threshold);
      set_feature(feature);
      set_threshold(threshold);

      // Reset in mid-pass, then read the select from the first cycle after it
      note("core reset in mid-pass with a feature select set");
      clear_sums();
      send_command(OP_START, 2);
      repeat (random_range(rng_main, 100, 900)) begin
        core_tick();
      end
      pulse_core_reset(CORE_RESET_CYCLES);
      apb_access(1'b0, ADDR_FEATURE, 32'd0);
      if (apb_error === 1'b0 && apb_rdata !== 32'd0) begin
        fail($sformatf("feature select reads 0x%08h in the first cycle after a core reset", apb_rdata));
      end
      if (apb_error) begin
        note("feature select read in the first cycle after the reset: refused");
      end else begin
        note("feature select read in the first cycle after the reset: 0");
      end
      apb_tick();
      wait_core_ready();
      check_reset_values("after a core reset with a feature select set");
      reg_expect(ADDR_FEATURE, 32'd0, "feature select after a core reset");
      reg_expect(ADDR_THRESHOLD, 32'd0, "threshold after a core reset");
      feature_model = 3'd0;
      threshold_model = 8'd0;

      // Every tile prunes on feature 0 again, at a threshold that tells it from the select before the reset
      load_edges(count);
      predict(2, count);
      threshold = 8'(telling_threshold(count, 3'd0, feature));
      if (threshold == 8'd0) begin
        fail($sformatf("no threshold tells feature 0 from feature %0d in every tile of this graph", feature));
      end
      set_threshold(threshold);
      checked_pass(2, count, MAX_NODES, "after a core reset with a feature select set");

      // Reset while idle, then write the select in the first cycle after it
      note("core reset while idle, and a feature select write right after it");
      predict(2, count);
      other_select(count, 3'd0, feature, threshold);
      set_feature(feature);
      pulse_core_reset(CORE_RESET_CYCLES);
      apb_access(1'b1, ADDR_FEATURE, {29'd0, feature});
      feature_model = apb_error ? 3'd0 : feature;
      threshold_model = 8'd0;
      if (apb_error) begin
        note("feature select write in the first cycle after the reset: refused");
      end else begin
        note("feature select write in the first cycle after the reset: taken");
      end
      apb_tick();
      wait_core_ready();
      reg_expect(ADDR_FEATURE, {29'd0, feature_model}, "feature select after a write right after a core reset");
      set_threshold(threshold);
      reg_write(ADDR_EDGE_COUNT, 32'(count));
      checked_pass(2, count, MAX_NODES, "after a feature select write right after a core reset");
    endtask

    // ------------------------------------------------------------------
    // Revision 3 step: APB reset with a feature select set

    task automatic mo_reset_apb();
      logic [2:0]  feature;
      logic [2:0]  old_value;
      logic [2:0]  new_value;
      logic [7:0]  threshold;
      logic [31:0] value;
      int          count;
      int          handshake;
      int          taken;
      count = 256;
      make_random_edges(count, 0, 63);
      load_edges(count);
      predict(1, count);
      other_select(count, 3'd0, feature, threshold);
      set_feature(feature);
      set_threshold(threshold);

      // Reset while idle, then read the select from the first cycle after it
      note("APB reset with a feature select set");
      apb_tick();
      pulse_apb_reset(APB_RESET_CYCLES);
      apb_access(1'b0, ADDR_FEATURE, 32'd0);
      if (apb_error !== 1'b0 || apb_rdata !== {29'd0, feature}) begin
        fail($sformatf("feature select read after an APB reset ended with pslverr %b and data 0x%08h", apb_error,
                       apb_rdata));
      end

      // Reset in mid-pass, and the pass prunes on the select to its end
      note("APB reset in mid-pass with a feature select set");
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
      check_done("pass through an APB reset with a feature select set");
      model_pass(1, count);
      expect_from_model(count);
      note($sformatf("%0d of %0d messages pruned on feature %0d at threshold %0d", pruned_count(count), count,
                     feature_model, threshold_model));
      drain_and_check(count, "states after an APB reset in a pass with a feature select");
      readout_and_check(64, "sums after an APB reset in a pass with a feature select");

      // Reset in each pclk cycle of a select write, which takes effect in every tile or in none
      count = 32;
      reg_write(ADDR_EDGE_COUNT, 32'(count));
      handshake = 2 + apb_wait_cycles;
      note($sformatf("a feature select write takes %0d pclk cycles", handshake));
      taken = 0;
      for (int cycle = 1; cycle <= handshake + 3; cycle++) begin
        old_value = feature_model;
        predict(1, count);
        other_select(count, old_value, new_value, threshold);
        set_threshold(threshold);
        apb_tick();
        write_then_apb_reset(cycle, ADDR_FEATURE, {29'd0, new_value});
        apb_access(1'b0, ADDR_FEATURE, 32'd0);
        if (apb_error !== 1'b0 || (apb_rdata !== {29'd0, old_value} && apb_rdata !== {29'd0, new_value})) begin
          fail($sformatf("feature select reads 0x%08h (pslverr %b) after an APB reset in cycle %0d of a write of %0d",
                         apb_rdata, apb_error, cycle, new_value));
        end
        feature_model = apb_rdata[2:0];
        if (feature_model == new_value) begin
          taken++;
          note($sformatf("APB reset in cycle %0d of a feature select write: taken", cycle));
        end else begin
          note($sformatf("APB reset in cycle %0d of a feature select write: not taken", cycle));
        end
        checked_pass(1, count, 64, $sformatf("after an APB reset in cycle %0d of a feature select write", cycle));
      end
      if (taken == 0) begin
        fail("no feature select write survived an APB reset in any cycle, so the sweep missed the handshake");
      end
    endtask

    // ------------------------------------------------------------------
    // Revision 3 step: select cleared in every tile after the run's resets

    // Run passes until every tile has met a threshold that tells feature 0 from each other select
    task automatic mo_cleared();
      bit untold [4][8];
      int left;
      int best;
      int best_pairs;
      int pairs;
      int count;
      int passes;
      bit differs;
      reg_expect(ADDR_FEATURE, 32'd0, "feature select after the run's resets");
      reg_expect(ADDR_THRESHOLD, 32'd0, "threshold after the run's resets");
      count = 64;
      reg_write(ADDR_EDGE_COUNT, 32'(count));
      left = 0;
      for (int tile = 0; tile < 4; tile++) begin
        for (int other = 1; other < 8; other++) begin
          untold[tile][other] = 1'b1;
          left++;
        end
      end
      passes = 0;
      while (left > 0) begin
        predict(1, count);
        best = 0;
        best_pairs = 0;
        for (int threshold = 1; threshold < 128; threshold++) begin
          pairs = 0;
          for (int tile = 0; tile < 4; tile++) begin
            for (int other = 1; other < 8; other++) begin
              differs = 1'b0;
              for (int e = tile; e < count; e += 4) begin
                differs |= sends(e, 3'd0, threshold) != sends(e, 3'(other), threshold);
              end
              pairs += int'(untold[tile][other] && differs);
            end
          end
          if (pairs > best_pairs) begin
            best = threshold;
            best_pairs = pairs;
          end
        end
        if (best_pairs == 0 || passes == 8) begin
          fail($sformatf("%0d pairs of tile and select are still not told from feature 0 after %0d passes", left,
                         passes));
        end
        for (int tile = 0; tile < 4; tile++) begin
          for (int other = 1; other < 8; other++) begin
            differs = 1'b0;
            for (int e = tile; e < count; e += 4) begin
              differs |= sends(e, 3'd0, best) != sends(e, 3'(other), best);
            end
            if (untold[tile][other] && differs) begin
              untold[tile][other] = 1'b0;
              left--;
            end
          end
        end
        set_threshold(8'(best));
        checked_pass(1, count, MAX_NODES, $sformatf("on feature 0 after the resets, %0d pairs left", left));
        passes++;
      end
    endtask
