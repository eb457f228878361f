// Four-state bench for the first pass
// Checks that no control output is unknown at any clock edge from the end of
// the resets, and that no register read over APB, after the resets and after
// the pass, returns an unknown bit of data or error.

`timescale 1ns/1ps

module eue_fourstate_tb;

  localparam real CORE_HALF_NS = 0.625;
  localparam real APB_HALF_NS = 5.0;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int APB_RESET_CYCLES = 6;
  localparam int PASS_TIMEOUT_POLLS = 2000;
  localparam real WATCHDOG_NS = 2.0e6;

  logic         clk;
  logic         rst_n;
  logic         nl_valid;
  logic         nl_ready;
  logic [9:0]   nl_index;
  logic [63:0]  nl_data;
  logic         rs_valid;
  logic         rs_ready;
  logic [9:0]   rs_index;
  logic [127:0] rs_data;
  logic         el_valid;
  logic         el_ready;
  logic [83:0]  el_data;
  logic         ed_valid;
  logic         ed_ready;
  logic [63:0]  ed_data;
  logic         pclk;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  eue_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .nl_valid    (nl_valid),
    .nl_ready    (nl_ready),
    .nl_index    (nl_index),
    .nl_data     (nl_data),
    .rs_valid    (rs_valid),
    .rs_ready    (rs_ready),
    .rs_index    (rs_index),
    .rs_data     (rs_data),
    .el_valid    (el_valid),
    .el_ready    (el_ready),
    .el_data     (el_data),
    .ed_valid    (ed_valid),
    .ed_ready    (ed_ready),
    .ed_data     (ed_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  logic [15:0] meta [3];
  logic [31:0] weights [512];
  logic [63:0] nodes [1024];
  logic [83:0] edges [2048];
  string       case_dir;
  logic        checking;
  int          unknown_count;
  int          edge_checks;
  logic [31:0] read_data;
  logic        read_error;
  int          register_reads;
  int          unknown_reads;
  logic        pass_done;

  // Run both clocks
  initial begin
    clk = 1'b0;
    forever #(CORE_HALF_NS) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(0.3);
    forever #(APB_HALF_NS) pclk = ~pclk;
  end

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    $error("fourstate: watchdog, run still going at %0t", $time);
    $display("fourstate: FAIL");
    $finish;
  end

  // Check the control outputs at every edge of either clock
  task automatic check_controls(input string clock_name);
    logic [5:0] controls;
    controls = {nl_ready, el_ready, rs_valid, ed_valid, apb_pready, apb_pslverr};
    edge_checks++;
    if ($isunknown(controls)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $error("fourstate: unknown control output at %0t on %s: nl_ready %b el_ready %b rs_valid %b ed_valid %b apb_pready %b apb_pslverr %b",
               $time, clock_name, nl_ready, el_ready, rs_valid, ed_valid, apb_pready, apb_pslverr);
      end
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      check_controls("clk");
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      check_controls("pclk");
    end
  end

  // APB access with wait states
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1) begin
      @(posedge pclk);
    end
    read_data = apb_prdata;
    read_error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Read every readable address of the register map and the tile window,
  // and one address of the weight window, which answers with an error
  task automatic read_registers(input string when);
    logic [11:0] addresses [26];
    for (int index = 0; index < 9; index++) begin
      addresses[index] = 12'(4 * index);
    end
    for (int slot = 0; slot < 16; slot++) begin
      addresses[9 + slot] = 12'h100 + 12'(4 * slot);
    end
    addresses[25] = 12'h800;
    foreach (addresses[index]) begin
      apb_access(1'b0, addresses[index], '0);
      register_reads++;
      if ($isunknown({read_data, read_error})) begin
        unknown_reads++;
        $error("fourstate: unknown read data %s at 0x%03h: prdata %b pslverr %b", when, addresses[index], read_data, read_error);
      end
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_access(1'b1, address, data);
    if (read_error !== 1'b0) begin
      $error("fourstate: write of 0x%08h to 0x%03h ended with pslverr %b", data, address, read_error);
    end
  endtask

  // Send one beat on a core-side stream
  task automatic send_node(input logic [9:0] index, input logic [63:0] data);
    @(posedge clk);
    #0.1;
    nl_valid = 1'b1;
    nl_index = index;
    nl_data = data;
    @(posedge clk);
    while (nl_ready !== 1'b1) begin
      @(posedge clk);
    end
    #0.1;
    nl_valid = 1'b0;
  endtask

  task automatic send_edge(input logic [83:0] data);
    @(posedge clk);
    #0.1;
    el_valid = 1'b1;
    el_data = data;
    @(posedge clk);
    while (el_ready !== 1'b1) begin
      @(posedge clk);
    end
    #0.1;
    el_valid = 1'b0;
  endtask

  initial begin
    // Drive every input to a known value
    rst_n = 1'b0;
    presetn = 1'b0;
    nl_valid = 1'b0;
    nl_index = '0;
    nl_data = '0;
    rs_ready = 1'b1;
    el_valid = 1'b0;
    el_data = '0;
    ed_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    checking = 1'b0;
    unknown_count = 0;
    edge_checks = 0;
    register_reads = 0;
    unknown_reads = 0;
    pass_done = 1'b0;

    // Read the case
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/small3";
    end
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/weights.hex"}, weights);
    $readmemh({case_dir, "/nodes.hex"}, nodes);
    $readmemh({case_dir, "/edges.hex"}, edges, 0, int'(meta[0]) - 1);
    $display("fourstate: case %s, %0d edges, %0d nodes, iteration %0d", case_dir, meta[0], meta[1], meta[2]);

    // Hold both resets, then start checking
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    fork
      begin
        @(posedge pclk);
        #1;
        presetn = 1'b1;
      end
      begin
        #0.1;
        rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    $display("fourstate: resets released at %0t, checking control outputs from here", $time);

    // Wait for the core domain to come out of reset
    read_data = '0;
    while (read_data[0] !== 1'b1) begin
      apb_access(1'b0, 12'h004, '0);
    end
    read_registers("after the resets");

    // Load weights, counts, node states and edges
    $display("fourstate: loading 512 weight words");
    for (int word = 0; word < 512; word++) begin
      apb_write(12'h800 + 12'(4 * word), weights[word]);
    end
    apb_write(12'h008, 32'(meta[0]));
    apb_write(12'h00C, 32'(meta[1]));
    $display("fourstate: loading %0d node states and %0d edges", meta[1], meta[0]);
    for (int node = 0; node < int'(meta[1]); node++) begin
      send_node(10'(node), nodes[node]);
    end
    for (int index = 0; index < int'(meta[0]); index++) begin
      send_edge(edges[index]);
    end

    // Run the first pass
    apb_write(12'h010, 32'h1 | (32'(meta[2]) << 4));
    $display("fourstate: pass started at %0t", $time);
    begin
      int polls;
      polls = 0;
      read_data = '0;
      while (read_data[4] !== 1'b1 && polls < PASS_TIMEOUT_POLLS) begin
        apb_access(1'b0, 12'h014, '0);
        if ($isunknown(read_data[4:0])) begin
          $error("fourstate: STATUS reads %b", read_data[4:0]);
        end
        polls++;
      end
      pass_done = read_data[4] === 1'b1;
      if (!pass_done) begin
        $error("fourstate: pass not done after %0d STATUS reads (STATUS %b)", polls, read_data[4:0]);
      end else begin
        $display("fourstate: STATUS done after %0d reads at %0t", polls, $time);
      end
    end

    read_registers("after the pass");

    // Report
    repeat (8) @(posedge pclk);
    $display("fourstate: %0d clock edges checked, %0d with an unknown control output", edge_checks, unknown_count);
    $display("fourstate: %0d register reads, %0d with unknown data", register_reads, unknown_reads);
    if (unknown_count == 0 && unknown_reads == 0 && register_reads == 52 && pass_done) begin
      $display("fourstate: PASS");
    end else begin
      $error("fourstate: FAIL");
    end
    $finish;
  end

endmodule
