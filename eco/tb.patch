--- a/tb/eue_tb_pkg.sv
+++ b/tb/eue_tb_pkg.sv
@@ -13,10 +13,11 @@
   localparam logic [11:0] ADDR_STALL_CYCLES = 12'h01C;
   localparam logic [11:0] ADDR_LOAD_COUNT   = 12'h020;
   localparam logic [11:0] ADDR_TILE_WINDOW  = 12'h100;
+  localparam logic [11:0] ADDR_THRESHOLD    = 12'h104;
   localparam logic [11:0] ADDR_WEIGHTS      = 12'h800;
 
   localparam logic [31:0] ID_VALUE   = 32'h4555_4531;
-  localparam logic [31:0] CAPS_VALUE = 32'h0000_0110;
+  localparam logic [31:0] CAPS_VALUE = 32'h0000_0210;
 
   // Command codes
   localparam logic [2:0] OP_START   = 3'd1;
--- a/tb/eue_tb_env_pkg.sv
+++ b/tb/eue_tb_env_pkg.sv
@@ -98,6 +98,8 @@
     logic         apb_error;
     int           apb_wait_cycles;
 
+    `include "eue_tb_eco.svh"
+
     // ------------------------------------------------------------------
     // Progress, failures and the end of a run
 
@@ -272,6 +274,9 @@
     endtask
 
     task automatic send_command(input logic [2:0] op, input int iteration);
+      if (op == OP_START) begin
+        start_iteration = iteration;
+      end
       reg_write(ADDR_COMMAND, {26'd0, 2'(iteration), 1'b0, op});
     endtask
 
@@ -470,7 +475,9 @@
         enables_owed[KIND_STATE][4 + edge_macro(e)] += 2;
         enables_owed[KIND_STATE][edge_list[e][1:0]]++;
         enables_owed[KIND_STATE][edge_list[e][11:10]]++;
-        enables_owed[KIND_SUM][edge_list[e][11:10]] += 2;
+        if (message_sent(e)) begin
+          enables_owed[KIND_SUM][edge_list[e][11:10]] += 2;
+        end
       end
       for (int tile = 0; tile < 4; tile++) begin
         if (tile_edges[tile] > 0) begin
@@ -576,7 +583,9 @@
       end
       for (int e = 0; e < count; e++) begin
         edge_list[e][83:20] = updated[e];
-        sum_model[edge_list[e][19:10]] = add_message(sum_model[edge_list[e][19:10]], updated[e]);
+        if (updated[e][7:0] >= threshold_model) begin
+          sum_model[edge_list[e][19:10]] = add_message(sum_model[edge_list[e][19:10]], updated[e]);
+        end
       end
     endtask
 
@@ -1031,7 +1040,7 @@
     task automatic read_case(input string name, output bit found);
       string path;
       int    handle;
-      path = {"tests/cases/", name, "/"};
+      path = {case_folder, "/", name, "/"};
       handle = $fopen({path, "meta.hex"}, "r");
       found = handle != 0;
       if (!found) begin
@@ -1537,8 +1546,8 @@
       reg_expect(ADDR_EDGE_COUNT, 32'd2048, "EDGE_COUNT after a refused write");
       reg_expect(ADDR_NODE_COUNT, 32'd1024, "NODE_COUNT after a refused write");
 
-      // Spare slots read 0 and ignore writes
-      for (int slot = 1; slot < 16; slot++) begin
+      // Slots 2 to 15 are spare, read 0 and ignore writes
+      for (int slot = 2; slot < 16; slot++) begin
         apb_access(1'b1, ADDR_TILE_WINDOW + 12'(4 * slot), next_random(rng_main) | 32'h1);
         reg_expect(ADDR_TILE_WINDOW + 12'(4 * slot), 32'd0, $sformatf("spare slot %0d", slot));
       end
@@ -2582,6 +2591,7 @@
       void'($value$plusargs("seed=%d", seed));
       void'($value$plusargs("period_ns=%f", period_ns));
       void'($value$plusargs("watchdog_us=%f", watchdog_us));
+      eco_settings();
       rng_main = 64'h2545_F491_4F6C_DD1D ^ 64'(seed);
       rng_nl = 64'h1F83_D9AB_FB41_BD6B ^ 64'(seed);
       rng_el = 64'h5BE0_CD19_137E_2179 ^ 64'(seed);
@@ -2673,6 +2683,7 @@
         "random":       test_random();
         default:        fail($sformatf("unknown test %s", test_name));
       endcase
+      run_eco();
       note("done");
       finish_run();
     endtask
