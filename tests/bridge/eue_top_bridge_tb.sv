// Unit testbench of the core side of the register crossing (eue_top_bridge)
//
// The bench plays the APB side's request and the control logic's answer. It
// checks one access per rising request, the acknowledge and the held
// response, the cancel flag of an access whose request has fallen, and that a
// request raised again while the cut-off access still runs is taken anew once
// that access ends. At the top, a request rises again only after an APB
// reset, whose minimum length lets the core side end the cut-off access
// first, so only this bench reaches that last case.

`timescale 1ns / 1ps

module eue_top_bridge_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        request = 1'b0;
  logic [9:0]  request_address = '0;
  logic        request_write = 1'b0;
  logic [31:0] request_wdata = '0;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_alive;
  logic        access_valid;
  logic [9:0]  access_address;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_cancel;
  logic        access_done = 1'b0;
  logic [31:0] access_rdata = '0;
  logic        access_error = 1'b0;

  real half_period_ns = 0.625;
  int  seed = 1;
  int  accesses = 0;
  int  cancels = 0;
  int  retakes = 0;

  // Run the clock at the period that the run asks for
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period_ns = period_ns / 2.0;
    end
    forever #(half_period_ns) clk = ~clk;
  end

  eue_top_bridge dut (.*);

  // Stop at the first failure
  task automatic fail(string reason);
    $display("BENCH FAIL %s (at %0t)", reason, $time);
    $fatal(1, "stopped at the first failure");
  endtask

  // Inputs change on the falling edge, outputs are read after the rising one
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic int pick(int low, int high);
    return low + int'($urandom % unsigned'(high - low + 1));
  endfunction

  // The control logic's access flag is a one-cycle pulse per taken request
  task automatic expect_access(logic [9:0] address, logic write, logic [31:0] wdata, int limit, string what);
    int waited = 0;
    while (!access_valid) begin
      if (waited == limit) begin
        fail($sformatf("%s: no access within %0d cycles", what, limit));
      end
      cycles(1);
      waited++;
    end
    if (access_address !== address || access_write !== write || (write && access_wdata !== wdata)) begin
      fail($sformatf("%s: access took address %0d write %0b data %h, expected %0d %0b %h",
        what, access_address, access_write, access_wdata, address, write, wdata));
    end
    cycles(1);
    if (access_valid) begin
      fail($sformatf("%s: the access flag stayed high for a second cycle", what));
    end
  endtask

  task automatic answer(logic [31:0] rdata, logic error);
    access_rdata = rdata;
    access_error = error;
    access_done = 1'b1;
    cycles(1);
    access_done = 1'b0;
    access_rdata = $urandom;
    access_error = 1'($urandom);
  endtask

  task automatic raise(logic [9:0] address, logic write, logic [31:0] wdata);
    request_address = address;
    request_write = write;
    request_wdata = wdata;
    request = 1'b1;
  endtask

  // A whole access: request, answer after a delay, acknowledge, release
  task automatic full_access(string what);
    logic [9:0]  address = 10'($urandom);
    logic        write = 1'($urandom);
    logic [31:0] wdata = $urandom;
    logic [31:0] rdata = $urandom;
    logic        error = 1'($urandom);
    int          waited = 0;
    raise(address, write, wdata);
    expect_access(address, write, wdata, 6, what);
    repeat (pick(0, 12)) begin
      if (access_cancel) begin
        fail($sformatf("%s: cancel raised while the request is high", what));
      end
      if (acknowledge) begin
        fail($sformatf("%s: acknowledge before the access was answered", what));
      end
      cycles(1);
    end
    answer(rdata, error);
    while (!acknowledge) begin
      if (waited == 3) begin
        fail($sformatf("%s: no acknowledge after the answer", what));
      end
      cycles(1);
      waited++;
    end
    if (response_rdata !== rdata || response_error !== error) begin
      fail($sformatf("%s: response %h error %0b, expected %h %0b", what, response_rdata, response_error, rdata, error));
    end

    // The response holds until the request falls and the acknowledge with it
    repeat (pick(0, 6)) begin
      cycles(1);
      if (!acknowledge || response_rdata !== rdata || response_error !== error) begin
        fail($sformatf("%s: the acknowledge or the response changed while the request was high", what));
      end
    end
    request = 1'b0;
    request_address = 10'($urandom);
    request_wdata = $urandom;
    waited = 0;
    while (acknowledge) begin
      if (waited == 4) begin
        fail($sformatf("%s: acknowledge still high 4 cycles after the request fell", what));
      end
      cycles(1);
      waited++;
    end
    accesses++;
    cycles(pick(0, 3));
  endtask

  // An access whose request falls before the answer; the answer then comes
  // while the request is low, and gives no acknowledge
  task automatic cut_off_access(string what);
    logic [9:0] address = 10'($urandom);
    int         waited = 0;
    raise(address, 1'b0, '0);
    expect_access(address, 1'b0, '0, 6, what);
    cycles(pick(0, 4));
    request = 1'b0;
    while (!access_cancel) begin
      if (waited == 4) begin
        fail($sformatf("%s: no cancel 4 cycles after the request fell", what));
      end
      cycles(1);
      waited++;
    end
    cycles(pick(0, 8));
    if (!access_cancel) begin
      fail($sformatf("%s: cancel fell before the access ended", what));
    end
    answer($urandom, 1'b0);
    repeat (6) begin
      if (acknowledge) begin
        fail($sformatf("%s: acknowledge for an access whose request fell", what));
      end
      if (access_cancel) begin
        fail($sformatf("%s: cancel still high after the access ended", what));
      end
      cycles(1);
    end
    cancels++;
  endtask

  // An access whose request falls and rises again, for a new access, before
  // the cut-off one is answered: the new request is taken once the old
  // access ends, and completes
  task automatic retaken_access(string what);
    logic [9:0]  address = 10'($urandom);
    logic [9:0]  next_address = 10'($urandom);
    logic        next_write = 1'($urandom);
    logic [31:0] next_wdata = $urandom;
    logic [31:0] rdata = $urandom;
    int          waited = 0;
    raise(address, 1'b0, '0);
    expect_access(address, 1'b0, '0, 6, what);
    request = 1'b0;
    cycles(pick(3, 6));
    if (!access_cancel) begin
      fail($sformatf("%s: no cancel after the request fell", what));
    end
    raise(next_address, next_write, next_wdata);
    cycles(pick(3, 10));
    if (access_valid) begin
      fail($sformatf("%s: a new access was taken while the cut-off one still ran", what));
    end
    answer($urandom, 1'b0);
    expect_access(next_address, next_write, next_wdata, 6, {what, ", the request raised again"});
    cycles(pick(0, 4));
    answer(rdata, 1'b0);
    while (!acknowledge) begin
      if (waited == 3) begin
        fail($sformatf("%s: no acknowledge for the request raised again", what));
      end
      cycles(1);
      waited++;
    end
    if (response_rdata !== rdata) begin
      fail($sformatf("%s: response %h, expected %h", what, response_rdata, rdata));
    end
    request = 1'b0;
    waited = 0;
    while (acknowledge) begin
      if (waited == 4) begin
        fail($sformatf("%s: acknowledge still high after the request fell", what));
      end
      cycles(1);
      waited++;
    end
    retakes++;
    cycles(pick(0, 3));
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cycles(2);
    if (core_alive !== 1'b0) begin
      fail("core_alive is not low in reset");
    end

    // A request seen high when the reset ends is not taken
    raise(10'd5, 1'b0, '0);
    cycles(6);
    rst_n = 1'b1;
    repeat (12) begin
      cycles(1);
      if (access_valid) begin
        fail("a request high at the end of the reset was taken");
      end
    end
    if (core_alive !== 1'b1) begin
      fail("core_alive is not high after the reset");
    end
    request = 1'b0;
    cycles(4);

    for (int round = 0; round < 40; round++) begin
      case (pick(0, 2))
        0: full_access($sformatf("access %0d", round));
        1: cut_off_access($sformatf("cut-off access %0d", round));
        default: retaken_access($sformatf("raised-again access %0d", round));
      endcase
    end
    $display("bridge: %0d whole accesses, %0d cut off, %0d raised again", accesses, cancels, retakes);
    if (accesses == 0 || cancels == 0 || retakes == 0) begin
      fail("a kind of access did not run");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(20000.0);
    fail("watchdog after 20 us");
  end

endmodule
