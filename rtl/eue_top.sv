// Edge-update engine top

module eue_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         nl_valid,
  output logic         nl_ready,
  input  logic [9:0]   nl_index,
  input  logic [63:0]  nl_data,
  output logic         rs_valid,
  input  logic         rs_ready,
  output logic [9:0]   rs_index,
  output logic [127:0] rs_data,
  input  logic         el_valid,
  output logic         el_ready,
  input  logic [83:0]  el_data,
  output logic         ed_valid,
  input  logic         ed_ready,
  output logic [63:0]  ed_data,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  logic         core_reset_sync;
  logic         core_rst_n;
  logic         apb_rst_n;
  logic         request;
  logic [9:0]   request_address;
  logic         request_write;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic [31:0]  response_rdata;
  logic         response_error;
  logic         core_alive;
  logic         access_valid;
  logic         access_cancel;
  logic [9:0]   access_address;
  logic         access_write;
  logic [31:0]  access_wdata;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         access_error;
  logic         load_hold;
  logic         node_hold;
  logic         load_restart;
  logic [11:0]  edge_count;
  logic [11:0]  load_count;
  logic         load_idle;
  logic [10:0]  node_count;
  logic [3:0]   broadcast_valid;
  logic [2:0]   broadcast_op;
  logic [8:0]   broadcast_address;
  logic [31:0]  broadcast_data;
  logic [3:0]   broadcast_taken;
  logic [3:0]   fill_idle;
  logic         config_pop;
  logic         drain_start;
  logic         drain_running;
  logic [3:0]   drain_valid;
  logic [8:0]   drain_address;
  logic [3:0]   drain_taken;
  logic [3:0]   load_valid;
  logic [11:0]  load_op;
  logic [35:0]  load_address;
  logic [127:0] load_data;
  logic [3:0]   load_taken;
  logic [3:0]   response_valid;
  logic [127:0] response_data;
  logic [3:0]   response_pop;
  logic [3:0]   drain_pop;
  logic         readout_start;
  logic         readout_running;
  logic         pass_running;
  logic         tile_start;
  logic [1:0]   tile_iteration;
  logic [39:0]  tile_edge_count;
  logic [3:0]   tile_busy;
  logic [3:0]   tile_stall;
  logic [3:0]   gq_valid;
  logic [3:0]   gq_ready;
  logic [39:0]  gq_node;
  logic [7:0]   gq_tag;
  logic [3:0]   gr_valid;
  logic [3:0]   gr_ready;
  logic [255:0] gr_data;
  logic [7:0]   gr_tag;
  logic [3:0]   fill_valid;
  logic [3:0]   fill_ready;
  logic [11:0]  fill_op;
  logic [35:0]  fill_addr;
  logic [127:0] fill_data;
  logic [3:0]   rsp_valid;
  logic [3:0]   rsp_ready;
  logic [127:0] rsp_data;
  logic [3:0]   msg_valid;
  logic [3:0]   msg_ready;
  logic [39:0]  msg_node;
  logic [255:0] msg_data;
  logic [3:0]   msg_last;
  logic         command_valid;
  logic         command_ready;
  logic         command_op;
  logic         aggregator_busy;
  logic         pass_done;
  logic         ro_valid;
  logic         ro_ready;
  logic [9:0]   ro_index;
  logic [127:0] ro_data;
  logic [3:0]   unused_scan_in;

  // Synchronize the resets
  eue_sync2 u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_sync)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_reset_sync;
  end

  eue_sync2 u_apb_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_rst_n)
  );

  // Cross the register accesses between the clocks
  eue_top_apb u_apb (
    .pclk            (pclk),
    .rst_n           (apb_rst_n),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_alive      (core_alive),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata)
  );

  eue_top_bridge u_bridge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .core_alive      (core_alive),
    .access_valid    (access_valid),
    .access_cancel   (access_cancel),
    .access_address  (access_address),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_error    (access_error)
  );

  // Registers, commands and the pass
  eue_top_control u_control (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access_valid      (access_valid),
    .access_cancel     (access_cancel),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .load_hold         (load_hold),
    .node_hold         (node_hold),
    .load_restart      (load_restart),
    .edge_count        (edge_count),
    .load_count        (load_count),
    .load_idle         (load_idle),
    .broadcast_valid   (broadcast_valid),
    .broadcast_op      (broadcast_op),
    .broadcast_address (broadcast_address),
    .broadcast_data    (broadcast_data),
    .broadcast_taken   (broadcast_taken),
    .fill_idle         (fill_idle),
    .config_valid      (response_valid[0]),
    .config_data       (response_data[31:0]),
    .config_pop        (config_pop),
    .drain_start       (drain_start),
    .drain_running     (drain_running),
    .readout_start     (readout_start),
    .node_count        (node_count),
    .readout_running   (readout_running),
    .tile_start        (tile_start),
    .tile_iteration    (tile_iteration),
    .tile_edge_count   (tile_edge_count),
    .tile_busy         (tile_busy),
    .tile_stall        (tile_stall),
    .command_valid     (command_valid),
    .command_ready     (command_ready),
    .command_op        (command_op),
    .aggregator_busy   (aggregator_busy),
    .pass_done         (pass_done),
    .pass_running      (pass_running)
  );

  // Node banks and gathers
  eue_top_gather u_gather (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .nl_valid     (nl_valid),
    .nl_ready     (nl_ready),
    .nl_index     (nl_index),
    .nl_data      (nl_data),
    .node_hold    (node_hold),
    .pass_running (pass_running),
    .gq_valid     (gq_valid),
    .gq_ready     (gq_ready),
    .gq_node      (gq_node),
    .gq_tag       (gq_tag),
    .gr_valid     (gr_valid),
    .gr_ready     (gr_ready),
    .gr_data      (gr_data),
    .gr_tag       (gr_tag)
  );

  // Edge loading and draining
  eue_top_load u_load (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .el_valid      (el_valid),
    .el_ready      (el_ready),
    .el_data       (el_data),
    .load_hold     (load_hold),
    .pass_running  (pass_running),
    .drain_running (drain_running),
    .load_restart  (load_restart),
    .edge_count    (edge_count),
    .load_count    (load_count),
    .load_idle     (load_idle),
    .fill_valid    (load_valid),
    .fill_op       (load_op),
    .fill_address  (load_address),
    .fill_data     (load_data),
    .fill_taken    (load_taken)
  );

  eue_top_drain u_drain (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .drain_start     (drain_start),
    .edge_count      (edge_count),
    .drain_running   (drain_running),
    .request_valid   (drain_valid),
    .request_address (drain_address),
    .request_taken   (drain_taken),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .response_pop    (drain_pop),
    .ed_valid        (ed_valid),
    .ed_ready        (ed_ready),
    .ed_data         (ed_data)
  );

  // Fill buses
  assign response_pop = drain_pop | {3'b000, config_pop};

  for (genvar tile = 0; tile < 4; tile++) begin : g_fill
    eue_top_fill u_fill (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .broadcast_valid   (broadcast_valid[tile]),
      .broadcast_op      (broadcast_op),
      .broadcast_address (broadcast_address),
      .broadcast_data    (broadcast_data),
      .broadcast_taken   (broadcast_taken[tile]),
      .drain_valid       (drain_valid[tile]),
      .drain_address     (drain_address),
      .drain_taken       (drain_taken[tile]),
      .load_valid        (load_valid[tile]),
      .load_op           (load_op[3*tile +: 3]),
      .load_address      (load_address[9*tile +: 9]),
      .load_data         (load_data[32*tile +: 32]),
      .load_taken        (load_taken[tile]),
      .idle              (fill_idle[tile]),
      .fill_valid        (fill_valid[tile]),
      .fill_ready        (fill_ready[tile]),
      .fill_op           (fill_op[3*tile +: 3]),
      .fill_addr         (fill_addr[9*tile +: 9]),
      .fill_data         (fill_data[32*tile +: 32]),
      .rsp_valid         (rsp_valid[tile]),
      .rsp_ready         (rsp_ready[tile]),
      .rsp_data          (rsp_data[32*tile +: 32]),
      .response_valid    (response_valid[tile]),
      .response_pop      (response_pop[tile]),
      .response_data     (response_data[32*tile +: 32])
    );
  end

  // Receiver-sum readout
  eue_top_readout u_readout (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .readout_start   (readout_start),
    .node_count      (node_count),
    .readout_running (readout_running),
    .ro_valid        (ro_valid),
    .ro_ready        (ro_ready),
    .ro_index        (ro_index),
    .ro_data         (ro_data),
    .rs_valid        (rs_valid),
    .rs_ready        (rs_ready),
    .rs_index        (rs_index),
    .rs_data         (rs_data)
  );

  // Edge tiles
  eue_tile u_tile0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .start      (tile_start),
    .iteration  (tile_iteration),
    .edge_count (tile_edge_count[9:0]),
    .busy       (tile_busy[0]),
    .stall      (tile_stall[0]),
    .gq_valid   (gq_valid[0]),
    .gq_ready   (gq_ready[0]),
    .gq_node    (gq_node[9:0]),
    .gq_tag     (gq_tag[1:0]),
    .gr_valid   (gr_valid[0]),
    .gr_ready   (gr_ready[0]),
    .gr_data    (gr_data[63:0]),
    .gr_tag     (gr_tag[1:0]),
    .fill_valid (fill_valid[0]),
    .fill_ready (fill_ready[0]),
    .fill_op    (fill_op[2:0]),
    .fill_addr  (fill_addr[8:0]),
    .fill_data  (fill_data[31:0]),
    .rsp_valid  (rsp_valid[0]),
    .rsp_ready  (rsp_ready[0]),
    .rsp_data   (rsp_data[31:0]),
    .msg_valid  (msg_valid[0]),
    .msg_ready  (msg_ready[0]),
    .msg_node   (msg_node[9:0]),
    .msg_data   (msg_data[63:0]),
    .msg_last   (msg_last[0])
  );

  eue_tile u_tile1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .start      (tile_start),
    .iteration  (tile_iteration),
    .edge_count (tile_edge_count[19:10]),
    .busy       (tile_busy[1]),
    .stall      (tile_stall[1]),
    .gq_valid   (gq_valid[1]),
    .gq_ready   (gq_ready[1]),
    .gq_node    (gq_node[19:10]),
    .gq_tag     (gq_tag[3:2]),
    .gr_valid   (gr_valid[1]),
    .gr_ready   (gr_ready[1]),
    .gr_data    (gr_data[127:64]),
    .gr_tag     (gr_tag[3:2]),
    .fill_valid (fill_valid[1]),
    .fill_ready (fill_ready[1]),
    .fill_op    (fill_op[5:3]),
    .fill_addr  (fill_addr[17:9]),
    .fill_data  (fill_data[63:32]),
    .rsp_valid  (rsp_valid[1]),
    .rsp_ready  (rsp_ready[1]),
    .rsp_data   (rsp_data[63:32]),
    .msg_valid  (msg_valid[1]),
    .msg_ready  (msg_ready[1]),
    .msg_node   (msg_node[19:10]),
    .msg_data   (msg_data[127:64]),
    .msg_last   (msg_last[1])
  );

  eue_tile u_tile2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .start      (tile_start),
    .iteration  (tile_iteration),
    .edge_count (tile_edge_count[29:20]),
    .busy       (tile_busy[2]),
    .stall      (tile_stall[2]),
    .gq_valid   (gq_valid[2]),
    .gq_ready   (gq_ready[2]),
    .gq_node    (gq_node[29:20]),
    .gq_tag     (gq_tag[5:4]),
    .gr_valid   (gr_valid[2]),
    .gr_ready   (gr_ready[2]),
    .gr_data    (gr_data[191:128]),
    .gr_tag     (gr_tag[5:4]),
    .fill_valid (fill_valid[2]),
    .fill_ready (fill_ready[2]),
    .fill_op    (fill_op[8:6]),
    .fill_addr  (fill_addr[26:18]),
    .fill_data  (fill_data[95:64]),
    .rsp_valid  (rsp_valid[2]),
    .rsp_ready  (rsp_ready[2]),
    .rsp_data   (rsp_data[95:64]),
    .msg_valid  (msg_valid[2]),
    .msg_ready  (msg_ready[2]),
    .msg_node   (msg_node[29:20]),
    .msg_data   (msg_data[191:128]),
    .msg_last   (msg_last[2])
  );

  eue_tile u_tile3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .start      (tile_start),
    .iteration  (tile_iteration),
    .edge_count (tile_edge_count[39:30]),
    .busy       (tile_busy[3]),
    .stall      (tile_stall[3]),
    .gq_valid   (gq_valid[3]),
    .gq_ready   (gq_ready[3]),
    .gq_node    (gq_node[39:30]),
    .gq_tag     (gq_tag[7:6]),
    .gr_valid   (gr_valid[3]),
    .gr_ready   (gr_ready[3]),
    .gr_data    (gr_data[255:192]),
    .gr_tag     (gr_tag[7:6]),
    .fill_valid (fill_valid[3]),
    .fill_ready (fill_ready[3]),
    .fill_op    (fill_op[11:9]),
    .fill_addr  (fill_addr[35:27]),
    .fill_data  (fill_data[127:96]),
    .rsp_valid  (rsp_valid[3]),
    .rsp_ready  (rsp_ready[3]),
    .rsp_data   (rsp_data[127:96]),
    .msg_valid  (msg_valid[3]),
    .msg_ready  (msg_ready[3]),
    .msg_node   (msg_node[39:30]),
    .msg_data   (msg_data[255:192]),
    .msg_last   (msg_last[3])
  );

  // Aggregator
  eue_agg u_agg (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16]),
    .msg_valid (msg_valid),
    .msg_ready (msg_ready),
    .msg_node  (msg_node),
    .msg_data  (msg_data),
    .msg_last  (msg_last),
    .cmd_valid (command_valid),
    .cmd_ready (command_ready),
    .cmd_op    (command_op),
    .cmd_count (node_count),
    .busy      (aggregator_busy),
    .pass_done (pass_done),
    .ro_valid  (ro_valid),
    .ro_ready  (ro_ready),
    .ro_index  (ro_index),
    .ro_data   (ro_data)
  );

  // Leave the top's own chains to the layout
  // Chains 20 to 23 run through the top's own registers, which are
  // stitched after placement.
  assign scan_out[23:20] = 4'b0000;
  assign unused_scan_in = scan_in[23:20];

endmodule
