--- a/rtl/eue_tile.sv
+++ b/rtl/eue_tile.sv
@@ -61,6 +61,7 @@
   logic         config_write;
   logic [3:0]   config_slot;
   logic [31:0]  config_read_data;
+  logic [7:0]   threshold;
   logic [63:0]  state_read_data;
   logic         pass_go;
   logic         running;
@@ -256,19 +257,22 @@
 
   // Biases and scales
   eue_tile_params u_params (
-    .clk              (clk),
-    .rst_n            (reset_n),
-    .scan_en          (scan_en),
-    .weight_read_data (weight_read_data),
-    .bias_shift       (bias_shift),
-    .scale_load       (scale_load),
-    .config_write     (config_write),
-    .bias_layer1      (bias_layer1),
-    .bias_layer2      (bias_layer2),
-    .multiplier1      (multiplier1),
-    .shift1           (shift1),
-    .multiplier2      (multiplier2),
-    .shift2           (shift2)
+    .clk               (clk),
+    .rst_n             (reset_n),
+    .scan_en           (scan_en),
+    .weight_read_data  (weight_read_data),
+    .bias_shift        (bias_shift),
+    .scale_load        (scale_load),
+    .config_write      (config_write),
+    .config_write_slot (command_addr[3:0]),
+    .config_write_data (command_data[7:0]),
+    .threshold         (threshold),
+    .bias_layer1       (bias_layer1),
+    .bias_layer2       (bias_layer2),
+    .multiplier1       (multiplier1),
+    .shift1            (shift1),
+    .multiplier2       (multiplier2),
+    .shift2            (shift2)
   );
 
   // MAC array
@@ -345,6 +349,7 @@
     .credit_take      (credit_take),
     .credit_available (credit_available),
     .marker_sent      (marker_sent),
+    .threshold        (threshold),
     .config_slot      (config_slot),
     .config_read_data (config_read_data),
     .msg_valid        (msg_valid),
--- a/rtl/eue_tile_params.sv
+++ b/rtl/eue_tile_params.sv
@@ -8,6 +8,9 @@
   input  logic         bias_shift,
   input  logic         scale_load,
   input  logic         config_write,
+  input  logic [3:0]   config_write_slot,
+  input  logic [7:0]   config_write_data,
+  output logic [7:0]   threshold,
   output logic [511:0] bias_layer1,
   output logic [255:0] bias_layer2,
   output logic [15:0]  multiplier1,
@@ -61,4 +64,13 @@
     end
   end
 
+  // Pruning threshold in slot 1
+  always_ff @(posedge config_clk) begin
+    if (!rst_n) begin
+      threshold <= '0;
+    end else if (config_write && config_write_slot == 4'd1) begin
+      threshold <= config_write_data;
+    end
+  end
+
 endmodule
--- a/rtl/eue_tile_writeback.sv
+++ b/rtl/eue_tile_writeback.sv
@@ -26,6 +26,7 @@
   input  logic        credit_take,
   output logic        credit_available,
   output logic        marker_sent,
+  input  logic [7:0]  threshold,
   input  logic [3:0]  config_slot,
   output logic [31:0] config_read_data,
   output logic        msg_valid,
@@ -35,7 +36,7 @@
   output logic        msg_last
 );
 
-  localparam logic [31:0] CAPS = 32'h0000_0110;
+  localparam logic [31:0] CAPS = 32'h0000_0210;
 
   logic        state_clk;
   logic [55:0] new_state;
@@ -165,9 +166,9 @@
 
   // Message credits
   // The array reserves a FIFO entry when it commits to an edge's layer 2,
-  // and the write-back drops the reservation as it pushes, so a write-back
-  // never finds the FIFO full.
-  assign message_push = write_now;
+  // and the write-back drops the reservation on every write-back, pruned or
+  // not, so a write-back never finds the FIFO full.
+  assign message_push = write_now & ({1'b0, new_state[6:0]} >= threshold);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -218,6 +219,12 @@
   );
 
   // Decode the configuration window
-  assign config_read_data = (config_slot == 4'd0) ? CAPS : 32'd0;
+  always_comb begin
+    case (config_slot)
+      4'd0:    config_read_data = CAPS;
+      4'd1:    config_read_data = {24'd0, threshold};
+      default: config_read_data = 32'd0;
+    endcase
+  end
 
 endmodule
