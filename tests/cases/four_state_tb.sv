// Four-state reset test of plankton_dir
`timescale 1ps/1ps

`include "dir_tb_pins.svh"

module four_state_tb;

  dir_tb_pins pins ();

  `include "dir_tb_dut.svh"

  // Clocks, asynchronous to each other
  localparam int CLK_HALF_PS = 625;
  localparam int HCLK_HALF_PS = 2500;

  always #(CLK_HALF_PS) pins.clk = !pins.clk;

  initial begin
    #(1130);
    forever #(HCLK_HALF_PS) pins.hclk = !pins.hclk;
  end

  // Check the control outputs in the middle of each cycle once the first reset has ended
  localparam int REPORT_LIMIT = 20;

  logic checking = 1'b0;
  int   unknown_count = 0;
  int   clk_checks = 0;
  int   hclk_checks = 0;

  task automatic report_unknown(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT)
        $display("four_state: UNKNOWN %s = %b at %0d ps", name, value, $time);
    end
  endtask

  always @(negedge pins.clk) if (checking) begin
    clk_checks++;
    report_unknown("req_ready", pins.req_ready);
    report_unknown("ack_credit", pins.ack_credit);
    report_unknown("snp_valid", pins.snp_valid);
    report_unknown("rsp_valid", pins.rsp_valid);
    report_unknown("mem_valid", pins.mem_valid);
  end

  always @(negedge pins.hclk) if (checking) begin
    hclk_checks++;
    report_unknown("ahb_hreadyout", pins.ahb_hreadyout);
    report_unknown("ahb_hresp", pins.ahb_hresp);
  end

  // Reach the handshake's clear terms through the DUT
  // The synthesized netlist keeps no handshake_clear net, so a netlist run checks every reset age
  // flop at every edge in its place. The script lists those flops in four_state_ages.svh.
`ifdef FOUR_STATE_NETLIST
  `include "four_state_ages.svh"
`else
  `define AHB_RESET_AGE dut.u_ahb.reset_age
  `define REGS_RESET_AGE dut.u_regs.reset_age
`endif

  // Check the clear terms in the middle of each cycle of their own clock
  int handshake_unknown_count = 0;
  int handshake_checks = 0;

  task automatic report_handshake(input string name, input logic unknown, input string value, input string moment);
    if (unknown) begin
      handshake_unknown_count++;
      if (handshake_unknown_count <= REPORT_LIMIT)
        $display("four_state: UNKNOWN %s = %s %s", name, value, moment);
    end
  endtask

  always @(negedge pins.hclk) if (checking) begin
    handshake_checks++;
`ifdef FOUR_STATE_NETLIST
    report_handshake("u_ahb.reset_age", $isunknown(`AHB_RESET_AGE), $sformatf("%b", `AHB_RESET_AGE),
                     $sformatf("at %0d ps", $time));
`else
    report_handshake("u_ahb.handshake_clear", $isunknown(dut.u_ahb.handshake_clear),
                     $sformatf("%b", dut.u_ahb.handshake_clear), $sformatf("at %0d ps", $time));
`endif
  end

  always @(negedge pins.clk) if (checking) begin
    handshake_checks++;
`ifdef FOUR_STATE_NETLIST
    report_handshake("u_regs.reset_age", $isunknown(`REGS_RESET_AGE), $sformatf("%b", `REGS_RESET_AGE),
                     $sformatf("at %0d ps", $time));
`else
    report_handshake("u_regs.handshake_clear", $isunknown(dut.u_regs.handshake_clear),
                     $sformatf("%b", dut.u_regs.handshake_clear), $sformatf("at %0d ps", $time));
`endif
  end

  // Check each reset age as its reset is released
  always @(posedge pins.hresetn) if (checking) begin
    $display("four_state: u_ahb.reset_age = %b at the release of hresetn", `AHB_RESET_AGE);
    report_handshake("u_ahb.reset_age", $isunknown(`AHB_RESET_AGE), $sformatf("%b", `AHB_RESET_AGE),
                     $sformatf("at the release of hresetn at %0d ps", $time));
  end

  always @(posedge pins.rst_n) if (checking) begin
    $display("four_state: u_regs.reset_age = %b at the release of rst_n", `REGS_RESET_AGE);
    report_handshake("u_regs.reset_age", $isunknown(`REGS_RESET_AGE), $sformatf("%b", `REGS_RESET_AGE),
                     $sformatf("at the release of rst_n at %0d ps", $time));
  end

  // Count what the slice sends
  int requests_taken = 0;
  int snoops = 0;
  int responses = 0;
  int memory_requests = 0;

  always @(posedge pins.clk) begin
    if (checking) begin
      if (pins.req_valid === 1'b1 && pins.req_ready === 1'b1) requests_taken++;
      if (pins.snp_valid === 1'b1) snoops++;
      if (pins.rsp_valid === 1'b1) responses++;
      if (pins.mem_valid === 1'b1 && pins.mem_ready === 1'b1) memory_requests++;
    end
  end

  // Build a request with even parity
  function automatic logic [79:0] request(input logic [3:0] opcode, input logic [5:0] agent,
                                          input logic [9:0] transaction, input logic [39:0] line);
    logic [79:0] message;
    message = '0;
    message[3:0] = opcode;
    message[9:4] = agent;
    message[19:10] = transaction;
    message[59:20] = line;
    message[79] = ^message[78:0];
    return message;
  endfunction

  task automatic wait_ready(input string phase);
    int cycles;
    cycles = 0;
    while (pins.req_ready !== 1'b1) begin
      @(posedge pins.clk);
      cycles++;
      if (cycles > 1000) begin
        $display("four_state: FAIL req_ready did not rise within 1000 cycles (%s)", phase);
        finish_run(1);
      end
    end
    $display("four_state: req_ready high %0d cycles into %s", cycles, phase);
  endtask

  // Offer one request until an edge accepts it
  task automatic offer_request(input logic [79:0] message);
    @(posedge pins.clk);
    #(100);
    pins.req_valid = 1'b1;
    pins.req_data = message;
    do @(posedge pins.clk); while (pins.req_ready !== 1'b1);
    #(100);
    pins.req_valid = 1'b0;
  endtask

  // Offer requests, one per accepted edge
  task automatic send_requests(input int count, input int first_agent);
    for (int index = 0; index < count; index++)
      offer_request(request(4'd1, 6'(first_agent + index), 10'(index),
                            {28'(index + 5), 8'(index * 3), 1'(index), 3'd0}));
  endtask

  // Take an owned line with a ReadUnique, then answer the forwarding snoop with a clean FwdAck
  task automatic forward_line(input logic [5:0] agent, input logic [5:0] owner, input logic [39:0] line);
    logic [47:0] ack;
    int cycles;
    offer_request(request(4'd2, agent, 10'd99, line));
    cycles = 0;
    do begin
      @(posedge pins.clk);
      cycles++;
    end while (pins.snp_valid !== 1'b1 && cycles < 200);
    if (pins.snp_valid !== 1'b1) begin
      $display("four_state: FAIL no snoop for the ReadUnique");
      finish_run(1);
    end
    ack = '0;
    ack[1:0] = 2'd2;
    ack[8:3] = owner;
    ack[14:9] = pins.snp_data[69:64];
    ack[47] = ^ack[46:0];
    #(100);
    pins.ack_valid = 1'b1;
    pins.ack_data = ack;
    @(posedge pins.clk);
    #(100);
    pins.ack_valid = 1'b0;
    $display("four_state: snoop after %0d cycles, FwdAck sent", cycles);
  endtask

  // Return credits for snoops and responses
  task automatic return_credits(input int count);
    for (int index = 0; index < count; index++) begin
      @(posedge pins.clk);
      #(100);
      pins.snp_credit = 1'b1;
      pins.rsp_credit = 1'b1;
    end
    @(posedge pins.clk);
    #(100);
    pins.snp_credit = 1'b0;
    pins.rsp_credit = 1'b0;
  endtask

  // One AHB-Lite transfer
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int cycles;
    @(posedge pins.hclk);
    #(200);
    pins.ahb_hsel = 1'b1;
    pins.ahb_htrans = 2'b10;
    pins.ahb_hwrite = write;
    pins.ahb_haddr = address;
    do @(posedge pins.hclk); while (pins.ahb_hreadyout !== 1'b1);
    #(200);
    pins.ahb_hsel = 1'b0;
    pins.ahb_htrans = 2'b00;
    pins.ahb_hwdata = data;
    cycles = 0;
    do begin
      @(posedge pins.hclk);
      cycles++;
    end while (pins.ahb_hreadyout !== 1'b1 && cycles < 100);
    if (pins.ahb_hresp === 1'b0) $display("four_state: AHB access 0x%03h (write %0d) OKAY after %0d cycles", address, write, cycles);
    else if (pins.ahb_hresp === 1'b1) $display("four_state: AHB access 0x%03h (write %0d) ERROR after %0d cycles", address, write, cycles);
    else $display("four_state: AHB access 0x%03h (write %0d) unknown response after %0d cycles", address, write, cycles);
  endtask

  task automatic finish_run(input int forced_fail);
    $display("four_state: %0d clk checks, %0d hclk checks, %0d requests taken, %0d snoops, %0d responses, %0d memory requests",
             clk_checks, hclk_checks, requests_taken, snoops, responses, memory_requests);
    $display("four_state: %0d handshake checks, %0d unknown", handshake_checks, handshake_unknown_count);
    if (snoops == 0 || responses == 0 || memory_requests == 0) begin
      $display("four_state: FAIL the run sent no snoop, response or memory request");
      forced_fail = 1;
    end
    if (unknown_count > 0 || handshake_unknown_count > 0 || forced_fail != 0)
      $display("FOUR_STATE FAIL (%0d unknown control samples, %0d unknown handshake samples)",
               unknown_count, handshake_unknown_count);
    else $display("FOUR_STATE PASS");
    $finish;
  endtask

  // Release both resets in the order that +release= names
  // Either reset may be released first, so a run releases one of them 30 ns ahead of the other, or
  // both at once. The checks start with the first release.
  localparam int RELEASE_GAP_PS = 30000;

  localparam int CORE_FIRST = 0;
  localparam int AHB_FIRST = 1;
  localparam int TOGETHER = 2;

  string release_order;
  int    release_code;

  task automatic release_core();
    pins.rst_n = 1'b1;
    $display("four_state: rst_n released at %0d ps", $time);
  endtask

  task automatic release_ahb();
    pins.hresetn = 1'b1;
    $display("four_state: hresetn released at %0d ps", $time);
  endtask

  task automatic release_resets();
    checking = 1'b1;
    if (release_code == CORE_FIRST) begin
      release_core();
      #(RELEASE_GAP_PS);
      release_ahb();
    end else if (release_code == AHB_FIRST) begin
      release_ahb();
      #(RELEASE_GAP_PS);
      release_core();
    end else begin
      release_core();
      release_ahb();
    end
  endtask

  // Hold both resets from the start, with memory always ready
  localparam int RESET_PS = 40000;

  initial begin
    release_order = "";
    void'($value$plusargs("release=%s", release_order));
    if (release_order == "core_first") release_code = CORE_FIRST;
    else if (release_order == "ahb_first") release_code = AHB_FIRST;
    else if (release_order == "together") release_code = TOGETHER;
    else begin
      $display("four_state: FAIL no release order given (+release=core_first, ahb_first or together)");
      finish_run(1);
    end
    pins.rst_n = 1'b0;
    pins.hresetn = 1'b0;
    pins.mem_ready = 1'b1;
    $display("four_state: both resets for %0d ps, then release %0s", RESET_PS, release_order);
    #(RESET_PS);
    release_resets();
    wait_ready("first reset");

    $display("four_state: traffic");
    return_credits(10);
    fork
      send_requests(6, 1);
      begin
        ahb_access(1'b1, 12'h000, 32'h0);
        ahb_access(1'b0, 12'h004, 32'h0);
      end
    join
    repeat (20) @(posedge pins.clk);
    forward_line(6'd50, 6'd1, {28'd5, 8'd0, 1'b0, 3'd0});
    repeat (80) @(posedge pins.clk);

    $display("four_state: core reset alone in traffic");
    send_requests(2, 20);
    repeat (2) @(posedge pins.clk);
    pins.rst_n = 1'b0;
    @(posedge pins.clk);
    #(100);
    pins.req_valid = 1'b1;
    pins.req_data = request(4'd1, 6'd40, 10'd7, {28'd9, 8'd17, 1'b1, 3'd0});
    #(RESET_PS);
    pins.rst_n = 1'b1;
    wait_ready("core reset");
    #(100);
    pins.req_valid = 1'b0;
    return_credits(4);
    send_requests(2, 30);
    repeat (50) @(posedge pins.clk);

    $display("four_state: AHB reset alone during an access, which it abandons");
    fork
      ahb_access(1'b0, 12'h010, 32'h0);
      begin
        @(posedge pins.hclk);
        #(3000);
        pins.hresetn = 1'b0;
        #(RESET_PS);
        pins.hresetn = 1'b1;
      end
    join
    repeat (6) @(posedge pins.hclk);
    ahb_access(1'b0, 12'h004, 32'h0);
    repeat (50) @(posedge pins.clk);
    finish_run(0);
  end

  // Watchdog
  initial begin
    #(200_000_000);
    $display("four_state: FAIL watchdog");
    finish_run(1);
  end

endmodule
