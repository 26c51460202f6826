// AHB-Lite register slave

module dir_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // NONSEQ and SEQ are served alike, so htrans[0] is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        hs_req_toggle,
  output logic [9:0]  hs_addr,
  output logic        hs_write,
  output logic [31:0] hs_wdata,
  output logic        hs_ahb_in_reset,
  input  logic        hs_ack_toggle,
  input  logic [31:0] hs_rdata,
  input  logic        hs_core_in_reset
);

  // State encoding {write data phase, hresp, hreadyout}
  localparam logic [2:0] WAIT_CORE   = 3'b000;
  localparam logic [2:0] IDLE        = 3'b001;
  localparam logic [2:0] ERROR_FIRST = 3'b010;
  localparam logic [2:0] ERROR_LAST  = 3'b011;
  localparam logic [2:0] WRITE_DATA  = 3'b100;

  logic [2:0] state;
  logic [2:0] state_next;
  logic       ack_seen;
  logic       core_reset_seen;
  logic       reset_q;
  logic [2:0] reset_age;
  logic       reset_aged;
  logic       handshake_clear;
  logic       core_idle;
  logic       transfer;
  logic       unsupported;
  logic       start;
  logic       start_read;
  logic       capture_wdata;
  logic       request;
  logic       done;
  logic       in_reset;
  logic       address_clk;
  logic       wdata_clk;
  logic       rdata_clk;

  // Synchronize the core side
  dir_sync u_sync_ack (
    .clk(hclk),
    .d(hs_ack_toggle),
    .q(ack_seen)
  );

  dir_sync u_sync_core_reset (
    .clk(hclk),
    .d(hs_core_in_reset),
    .q(core_reset_seen)
  );

  // Register the reset twice: the slave's logic and the flag to the core take it from the second
  // flop, so that its asynchronous assertion reaches them one edge later along timed paths
  always_ff @(posedge hclk) begin
    reset_q <= !hresetn;
    hs_ahb_in_reset <= reset_q;
  end

  assign in_reset = hs_ahb_in_reset;

  // Hold the request and its data for three cycles of a reset, because the core can still be
  // sampling them until it sees hs_ahb_in_reset. The age shifts in ones, so it is known after three
  // edges of a reset from any start.
  always_ff @(posedge hclk) begin
    if (in_reset) begin
      reset_age <= {reset_age[1:0], 1'b1};
    end else begin
      reset_age <= 3'd0;
    end
  end

  assign reset_aged = reset_age[2];
  assign handshake_clear = core_reset_seen | (in_reset & reset_aged);
  assign core_idle = !core_reset_seen & (ack_seen == hs_req_toggle);

  // Decode the address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign unsupported = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);

  // Refuse every transfer with the two-cycle ERROR response while in_reset is set, which lasts until
  // after the fourth hclk edge following the release of hresetn, and start no access then
  always_comb begin
    state_next = IDLE;
    if (in_reset) begin
      if (state == ERROR_FIRST) begin
        state_next = ERROR_LAST;
      end else if (transfer & ahb_hreadyout) begin
        state_next = ERROR_FIRST;
      end
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          if (transfer) begin
            if (unsupported | !core_idle) begin
              state_next = ERROR_FIRST;
            end else if (ahb_hwrite) begin
              state_next = WRITE_DATA;
            end else begin
              state_next = WAIT_CORE;
            end
          end
        end
        WRITE_DATA: begin
          if (core_reset_seen) begin
            state_next = ERROR_FIRST;
          end else begin
            state_next = WAIT_CORE;
          end
        end
        WAIT_CORE: begin
          if (core_reset_seen) begin
            state_next = ERROR_FIRST;
          end else if (ack_seen != hs_req_toggle) begin
            state_next = WAIT_CORE;
          end
        end
        ERROR_FIRST: begin
          state_next = ERROR_LAST;
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  // Leave the state without a reset value, because in_reset must not force IDLE while a refused
  // transfer ends. In reset it reaches IDLE within two edges from any state.
  always_ff @(posedge hclk) begin
    state <= state_next;
  end

  assign ahb_hreadyout = state[0];
  assign ahb_hresp = state[1];

  // Toggle the request
  assign start = ahb_hreadyout & (state_next == WAIT_CORE | state_next == WRITE_DATA);
  assign start_read = start & !ahb_hwrite;
  assign capture_wdata = (state == WRITE_DATA) & (state_next == WAIT_CORE);
  assign request = start_read | capture_wdata;
  assign done = (state == WAIT_CORE) & (state_next == IDLE) & !in_reset;

  always_ff @(posedge hclk) begin
    if (handshake_clear) begin
      hs_req_toggle <= 1'b0;
    end else if (request) begin
      hs_req_toggle <= !hs_req_toggle;
    end
  end

  // Hold address and direction
  dir_clock_gate u_gate_address (
    .clk(hclk),
    .enable(start),
    .force_open(in_reset),
    .scan_en(scan_en),
    .gclk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (in_reset) begin
      if (reset_aged) begin
        hs_addr <= 10'd0;
        hs_write <= 1'b0;
      end
    end else begin
      hs_addr <= ahb_haddr[11:2];
      hs_write <= ahb_hwrite;
    end
  end

  // Hold write data
  dir_clock_gate u_gate_wdata (
    .clk(hclk),
    .enable(capture_wdata),
    .force_open(in_reset),
    .scan_en(scan_en),
    .gclk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (in_reset) begin
      if (reset_aged) begin
        hs_wdata <= 32'd0;
      end
    end else begin
      hs_wdata <= ahb_hwdata;
    end
  end

  // Take read data
  dir_clock_gate u_gate_rdata (
    .clk(hclk),
    .enable(done),
    .force_open(in_reset),
    .scan_en(scan_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (in_reset) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= hs_rdata;
    end
  end

endmodule
