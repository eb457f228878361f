// APB side of the register file

module eue_top_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_alive,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata
);

  localparam logic [31:0] ID_VALUE = 32'h4555_4531;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACKNOWLEDGE,
    REQUEST
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        request_next;
  logic        select_q;
  logic        enable_q;
  logic        write_q;
  logic [9:0]  address_q;
  logic [31:0] wdata_q;
  logic        alive_sync;
  logic        acknowledge_sync;
  logic        answered;
  logic        start;
  logic        is_id;
  logic        is_bridge;
  logic        is_read_write;
  logic        is_read_only;
  logic        is_command;
  logic        is_window;
  logic        is_weight;
  logic        local_read;
  logic        core_access;
  logic [31:0] local_data;
  logic        hold_load;
  logic        hold_clk;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;
  logic [1:0]  unused_byte_address;

  assign unused_byte_address = apb_paddr[1:0];

  // Capture the bus at the pins
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      select_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      select_q <= apb_psel;
      enable_q <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    write_q <= apb_pwrite;
    address_q <= apb_paddr[11:2];
    wdata_q <= apb_pwdata;
  end

  // Synchronize the core flags
  eue_sync2 u_alive_sync (
    .clk (pclk),
    .d   (core_alive),
    .q   (alive_sync)
  );

  eue_sync2 u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Start on a setup phase, or on an access phase that no response has
  // ended yet, so that a transfer begun while the reset was still being
  // synchronized is served.
  assign start = select_q & (~enable_q | ~answered);

  // Decode the word address
  assign is_id = (address_q == 10'd0);
  assign is_bridge = (address_q == 10'd1);
  assign is_read_write = (address_q == 10'd2) | (address_q == 10'd3);
  assign is_command = (address_q == 10'd4);
  assign is_read_only = (address_q >= 10'd5) & (address_q <= 10'd8);
  assign is_window = (address_q[9:4] == 6'b000100);
  assign is_weight = address_q[9];
  assign local_read = ~write_q & (is_id | is_bridge);
  assign core_access = is_read_write | is_command | is_window | (is_read_only & ~write_q) | (is_weight & write_q);
  assign local_data = is_id ? ID_VALUE : {31'b0, alive_sync};

  // Sequence one transfer
  always_comb begin
    state_next = state;
    request_next = request;
    hold_load = 1'b0;
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = '0;
    case (state)
      IDLE: begin
        if (start) begin
          if (local_read) begin
            respond = 1'b1;
            respond_data = local_data;
          end else if (!core_access || !alive_sync) begin
            respond = 1'b1;
            respond_error = 1'b1;
          end else begin
            hold_load = 1'b1;
            if (acknowledge_sync) begin
              state_next = WAIT_ACKNOWLEDGE;
            end else begin
              request_next = 1'b1;
              state_next = REQUEST;
            end
          end
        end
      end
      WAIT_ACKNOWLEDGE: begin
        if (!alive_sync) begin
          respond = 1'b1;
          respond_error = 1'b1;
          state_next = IDLE;
        end else if (!acknowledge_sync) begin
          request_next = 1'b1;
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (!alive_sync) begin
          respond = 1'b1;
          respond_error = 1'b1;
          request_next = 1'b0;
          state_next = IDLE;
        end else if (acknowledge_sync) begin
          respond = 1'b1;
          respond_error = response_error;
          respond_data = response_rdata;
          request_next = 1'b0;
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      answered <= 1'b0;
    end else begin
      state <= state_next;
      request <= request_next;
      apb_pready <= respond;
      apb_pslverr <= respond_error;
      apb_prdata <= respond_data;
      if (respond) begin
        answered <= 1'b1;
      end else if (!select_q || !enable_q) begin
        answered <= 1'b0;
      end
    end
  end

  // Hold the request for the core
  // The gate ignores the APB reset so that a request the core is still
  // taking keeps its address and data.
  eue_clock_gate u_hold_gate (
    .clk          (pclk),
    .enable       (hold_load),
    .reset_active (1'b0),
    .test_enable  (scan_en),
    .gclk         (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_address <= address_q;
    request_write <= write_q;
    request_wdata <= wdata_q;
  end

endmodule
