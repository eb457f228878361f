// Core side of the register file

module eue_top_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        core_alive,
  output logic        access_valid,
  output logic [9:0]  access_address,
  output logic        access_write,
  output logic [31:0] access_wdata,
  output logic        access_cancel,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   request_sync;
  logic   request_seen;
  logic   request_rise;
  logic   dropped;
  logic   finish;
  logic   capture_clk;
  logic   response_clk;

  eue_sync2 u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign request_rise = (state == IDLE) & request_sync & ~request_seen;
  assign finish = (state == BUSY) & access_done;

  // Tell the control logic that the request of the running access has
  // fallen, which only an APB reset does before the acknowledge. An access
  // that still waits for a pass, a drain or the loader then ends without
  // effect, so the next request is taken a few cycles after the reset.
  assign access_cancel = (state == BUSY) & (dropped | ~request_sync);

  // Run one access per rising request
  // A request seen high when the reset ends is not taken as new, since the
  // APB side ends it with an error. A request that falls during the access
  // gets no acknowledge, and a request raised again after it is taken anew.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request_seen <= 1'b1;
      dropped <= 1'b0;
      acknowledge <= 1'b0;
      access_valid <= 1'b0;
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      access_valid <= request_rise;
      case (state)
        IDLE: begin
          request_seen <= request_sync;
          if (request_rise) begin
            dropped <= 1'b0;
            state <= BUSY;
          end
        end
        BUSY: begin
          if (!request_sync) begin
            dropped <= 1'b1;
          end
          if (access_done) begin
            if (dropped || !request_sync) begin
              request_seen <= 1'b0;
              state <= IDLE;
            end else begin
              acknowledge <= 1'b1;
              state <= ACKNOWLEDGE;
            end
          end
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            request_seen <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Take the held request
  // Both gates stay shut in reset so that nothing samples the APB side
  // outside a request.
  eue_clock_gate u_capture_gate (
    .clk          (clk),
    .enable       (request_rise),
    .reset_active (1'b0),
    .test_enable  (scan_en),
    .gclk         (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_address <= request_address;
    access_write <= request_write;
    access_wdata <= request_wdata;
  end

  // Hold the response until the acknowledge falls
  eue_clock_gate u_response_gate (
    .clk          (clk),
    .enable       (finish),
    .reset_active (1'b0),
    .test_enable  (scan_en),
    .gclk         (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata <= access_rdata;
    response_error <= access_error;
  end

endmodule
