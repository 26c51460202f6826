// Registers and event counters

module dir_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hs_req_toggle,
  input  logic [9:0]  hs_addr,
  input  logic        hs_write,
  // Only CTRL.SLICE_ID takes write data, and other writes clear whatever is written
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hs_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hs_ahb_in_reset,
  output logic        hs_ack_toggle,
  output logic [31:0] hs_rdata,
  output logic        hs_core_in_reset,
  output logic [2:0]  cfg_slice_id,
  input  logic [5:0]  st_table_used,
  input  logic        st_init_done,
  input  logic [8:0]  st_chain_used,
  input  logic        ev_request,
  input  logic        ev_request_error,
  input  logic        ev_ack,
  input  logic        ev_ack_error,
  input  logic        ev_lookup,
  input  logic        ev_replay,
  input  logic [1:0]  ev_cancel,
  input  logic        ev_snoop,
  input  logic        ev_response,
  input  logic        ev_memory
);

  // Word addresses
  localparam logic [9:0] CTRL_WORD     = 10'h000;
  localparam logic [9:0] STATUS_WORD   = 10'h001;
  localparam logic [9:0] ERRORS_WORD   = 10'h002;
  localparam logic [9:0] COUNTER_WORD  = 10'h004;
  localparam int         COUNTERS      = 8;

  logic                      request_seen;
  logic                      ahb_reset_seen;
  logic                      reset_q;
  logic [14:0]               reset_age;
  logic                      reset_aged;
  logic                      in_reset;
  logic                      handshake_clear;
  logic                      serve;
  logic                      write;
  logic [31:0]               read_value;
  logic                      rdata_clk;
  logic                      request_error_q;
  logic                      ack_error_q;
  logic [COUNTERS-1:0][1:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;
  logic [2:0]                counter_select;
  logic                      errors_clear;
  logic                      errors_enable;
  logic                      errors_clk;
  logic [15:0]               request_errors;
  logic [15:0]               ack_errors;
  logic [15:0]               request_errors_base;
  logic [15:0]               ack_errors_base;

  // Synchronize the AHB side
  dir_sync u_sync_request (
    .clk(clk),
    .d(hs_req_toggle),
    .q(request_seen)
  );

  dir_sync u_sync_ahb_reset (
    .clk(clk),
    .d(hs_ahb_in_reset),
    .q(ahb_reset_seen)
  );

  // Register the reset twice: the registers, the handshake and the flag to the slave take it from
  // the second flop, so that its asynchronous assertion reaches them one edge later along timed paths
  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
    hs_core_in_reset <= reset_q;
  end

  assign in_reset = hs_core_in_reset;

  // Hold the acknowledge and read data for 15 cycles of a reset, because the slave can still take
  // them until it sees hs_core_in_reset, up to three hclk cycles later. The age shifts in ones, so
  // it is known after 15 edges of a reset from any start.
  always_ff @(posedge clk) begin
    if (in_reset) begin
      reset_age <= {reset_age[13:0], 1'b1};
    end else begin
      reset_age <= 15'd0;
    end
  end

  assign reset_aged = reset_age[14];
  assign handshake_clear = ahb_reset_seen | (in_reset & reset_aged);

  // Serve one access per toggle
  assign serve = !in_reset & !ahb_reset_seen & (request_seen != hs_ack_toggle);
  assign write = serve & hs_write;

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      hs_ack_toggle <= 1'b0;
    end else if (serve) begin
      hs_ack_toggle <= !hs_ack_toggle;
    end
  end

  // Control register
  always_ff @(posedge clk) begin
    if (in_reset) begin
      cfg_slice_id <= 3'd0;
    end else if (write & (hs_addr == CTRL_WORD)) begin
      cfg_slice_id <= hs_wdata[2:0];
    end
  end

  // Register the events
  always_ff @(posedge clk) begin
    if (in_reset) begin
      request_error_q <= 1'b0;
      ack_error_q <= 1'b0;
      increment <= '0;
    end else begin
      request_error_q <= ev_request_error;
      ack_error_q <= ev_ack_error;
      increment[0] <= {1'b0, ev_request};
      increment[1] <= {1'b0, ev_lookup};
      increment[2] <= {1'b0, ev_replay};
      increment[3] <= ev_cancel;
      increment[4] <= {1'b0, ev_snoop};
      increment[5] <= {1'b0, ev_response};
      increment[6] <= {1'b0, ev_memory};
      increment[7] <= {1'b0, ev_ack};
    end
  end

  // Count errors, saturating
  assign errors_clear = write & (hs_addr == ERRORS_WORD);
  assign errors_enable = request_error_q | ack_error_q | errors_clear;
  assign request_errors_base = errors_clear ? 16'd0 : request_errors;
  assign ack_errors_base = errors_clear ? 16'd0 : ack_errors;

  dir_clock_gate u_gate_errors (
    .clk(clk),
    .enable(errors_enable),
    .force_open(in_reset),
    .scan_en(scan_en),
    .gclk(errors_clk)
  );

  always_ff @(posedge errors_clk) begin
    if (in_reset) begin
      request_errors <= 16'd0;
      ack_errors <= 16'd0;
    end else begin
      request_errors <= request_errors_base + {15'd0, request_error_q & !(&request_errors_base)};
      ack_errors <= ack_errors_base + {15'd0, ack_error_q & !(&ack_errors_base)};
    end
  end

  // Count events
  // The upper 24 bits are clocked only on a carry out of the low byte. An event in the cycle of a
  // clearing write is counted.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        clear;
    logic [7:0]  count_low;
    logic [23:0] count_high;
    logic [7:0]  low_base;
    logic [8:0]  low_sum;
    logic        low_clk;
    logic        high_clk;

    assign clear = write & (hs_addr == COUNTER_WORD + 10'(index));
    assign low_base = clear ? 8'd0 : count_low;
    assign low_sum = {1'b0, low_base} + {7'd0, increment[index]};

    dir_clock_gate u_gate_low (
      .clk(clk),
      .enable(clear | (increment[index] != 2'd0)),
      .force_open(in_reset),
      .scan_en(scan_en),
      .gclk(low_clk)
    );

    dir_clock_gate u_gate_high (
      .clk(clk),
      .enable(clear | low_sum[8]),
      .force_open(in_reset),
      .scan_en(scan_en),
      .gclk(high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (in_reset) begin
        count_low <= 8'd0;
      end else begin
        count_low <= low_sum[7:0];
      end
    end

    always_ff @(posedge high_clk) begin
      if (in_reset) begin
        count_high <= 24'd0;
      end else if (clear) begin
        count_high <= 24'd0;
      end else begin
        count_high <= count_high + 24'd1;
      end
    end

    assign counter[index] = {count_high, count_low};
  end

  // Select the read data
  assign counter_select = hs_addr[2:0] - 3'd4;

  always_comb begin
    read_value = 32'd0;
    if (hs_addr == CTRL_WORD) begin
      read_value[2:0] = cfg_slice_id;
    end else if (hs_addr == STATUS_WORD) begin
      read_value[5:0] = st_table_used;
      read_value[6] = st_init_done;
      read_value[16:8] = st_chain_used;
    end else if (hs_addr == ERRORS_WORD) begin
      read_value = {ack_errors, request_errors};
    end else if (hs_addr >= COUNTER_WORD & hs_addr < COUNTER_WORD + 10'(COUNTERS)) begin
      read_value = counter[counter_select];
    end
  end

  // Hold read data for the slave
  dir_clock_gate u_gate_rdata (
    .clk(clk),
    .enable(serve),
    .force_open(in_reset),
    .scan_en(scan_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (in_reset) begin
      if (reset_aged) begin
        hs_rdata <= 32'd0;
      end
    end else begin
      hs_rdata <= read_value;
    end
  end

endmodule
