// Plankton-DIR top-level testbench

`include "dir_tb_pins.svh"

package dir_tb_bench_pkg;

  import dir_tb_pkg::*;
  import dir_ref_model_pkg::*;

  localparam int  CHAIN_SLOTS = 256;
  localparam real HCLK_PERIOD = 5.0;
  localparam real HCLK_OFFSET = 0.35;
  localparam real CORE_SKEW   = 0.1;
  localparam real AHB_SKEW    = 0.5;

  // reset windows in hclk edges, the last of each only when a synchronizer resolves late
  localparam int AHB_RESET_EDGES       = 4;
  localparam int AHB_RESET_EDGES_LATE  = 5;
  localparam int CORE_RESET_OKAY_EDGES = 5;

  typedef struct {
    longint unsigned due;
    agent_t          agent;
    txn_t            txn;
    line_t           line;
    value_t          value;
  } fill_t;
  typedef struct {
    bit [1:0]  trans;
    bit        sel;
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
  } ahb_cmd_t;
  typedef struct {
    bit              error;
    bit [31:0]       rdata;
    int              waits;
    bit              done;
    bit              undecoded;
    bit              core_reset;
    realtime         address_time;
    realtime         end_time;
    longint unsigned requests_presented;
    longint unsigned requests_end;
  } ahb_result_t;

  class dir_bench;
    virtual dir_tb_pins pins;
    int                 table_entries;
    real                period_ns;

    function new(virtual dir_tb_pins pins, int table_entries, real period_ns);
      this.pins = pins;
      this.table_entries = table_entries;
      this.period_ns = period_ns;
      memory = new;
      agents = new(memory);
      model = new(table_entries);
    endfunction

    // bench state
    dir_ref_model model;
    tb_agents     agents;
    tb_memory     memory;
    event         step_done;

    // request driver and traffic
    bit              offer_active = 0;
    request_msg_t    offer_msg;
    bit              offer_bad = 0;
    request_msg_t    directed[$];
    bit              directed_bad[$];
    bit              valid_gaps = 0;
    bit              traffic_on = 0;
    int              traffic_mode = 0;
    int              traffic_budget = 0;
    int              traffic_percent = 100;
    line_t           pool[$];
    int              agent_count = 64;
    int              unique_percent = 30;
    int              upgrade_percent = 40;
    int              odd_percent = 0;
    bit              workload_bank = 0;
    longint unsigned accepted = 0;
    longint unsigned last_accept_cycle = 0;

    // memory channel
    int              mem_ready_percent = 100;
    int              mem_low_left = 0;
    int              mem_latency_min = 2;
    int              mem_latency_max = 6;
    fill_t           fills[$];
    bit              mem_prev_valid = 0;
    bit              mem_prev_ready = 0;
    memory_msg_t     mem_prev_data;

    // credits
    int              snp_depth = 8;
    int              rsp_depth = 8;
    int              snp_owed = 0;
    int              rsp_owed = 0;
    int              snp_at_slice = 0;
    int              rsp_at_slice = 0;
    bit              snp_return_on = 1;
    bit              rsp_return_on = 1;
    int              credit_percent = 100;
    int              ack_credits = 0;
    longint unsigned acks_sent = 0;
    longint unsigned ack_returns = 0;
    bit              ack_send_on = 1;
    bit              pulse_credits_in_reset = 0;

    // reset tracking
    bit              core_reset_seen = 0;
    int              reset_steps = 0;
    bit              init_done_seen = 0;
    longint unsigned release_cycle = 0;
    bit              first_reset = 1;

    // registers
    bit [2:0]        slice_id = 0;
    longint unsigned base_requests = 0;
    longint unsigned base_wellformed = 0;
    longint unsigned base_malformed = 0;
    longint unsigned base_snoops = 0;
    longint unsigned base_responses = 0;
    longint unsigned base_memory = 0;
    longint unsigned base_acks = 0;
    longint unsigned base_dropped = 0;

    // watchdog
    longint unsigned last_progress = 0;
    bit              watchdog_paused = 0;
    int              watchdog_cycles = 3000;
    longint unsigned cycle_limit = 400000;

    // core reset seen by the bench: the links reset with the slice
    function void reset_links();
      model.reset();
      agents.clear();
      fills.delete();
      directed.delete();
      directed_bad.delete();
      offer_active = 0;
      snp_owed = 0;
      rsp_owed = 0;
      snp_at_slice = 0;
      rsp_at_slice = 0;
      ack_credits = 0;
      acks_sent = 0;
      ack_returns = 0;
      mem_prev_valid = 0;
      mem_prev_ready = 0;
      slice_id = 0;
      mark_counter_bases();
      init_done_seen = 0;
    endfunction

    function bit work_outstanding();
      return offer_active || directed.size() != 0 || !model.quiet() || !agents.idle() || fills.size() != 0;
    endfunction

    // spend the slice's credit for one message, which the receiver then owes back
    function void spend_credit(string channel, string text, inout int at_slice, inout int owed);
      if (at_slice == 0)
        tb_fail($sformatf("%s sent without a credit: %s", channel, text));
      else
        at_slice--;
      owed++;
      current_message = text;
      if (verbose)
        tb_note(current_message);
    endfunction

    // give one owed credit back, at the credit rate
    function bit return_credit(bit enabled, inout int at_slice, inout int owed);
      if (!enabled || owed <= 0 || $urandom_range(99) >= credit_percent)
        return 0;
      owed--;
      at_slice++;
      return 1;
    endfunction

    // outputs sampled in one cycle
    function void take_response(response_msg_t msg);
      spend_credit("response", response_text(msg), rsp_at_slice, rsp_owed);
      check_response_format(msg);
      model.on_response(msg);
      if (!bench_failed)
        agents.on_response(msg);
      last_progress = cycle;
    endfunction

    function void take_snoop(snoop_msg_t msg);
      spend_credit("snoop", snoop_text(msg), snp_at_slice, snp_owed);
      check_snoop_format(msg);
      model.on_snoop(msg);
      if (!bench_failed)
        agents.on_snoop(msg);
      last_progress = cycle;
    endfunction

    function void take_memory(memory_msg_t msg);
      current_message = memory_text(msg);
      if (verbose)
        tb_note(current_message);
      check_memory_format(msg);
      model.on_memory(msg);
      if (bench_failed)
        return;
      if (msg.opcode == MEM_WRITE)
        memory.write(msg.line, agents.pull(msg.agent, msg.txn, msg.line));
      else begin
        fill_t fill;
        fill.due = cycle + $urandom_range(mem_latency_max, mem_latency_min);
        fill.agent = msg.agent;
        fill.txn = msg.txn;
        fill.line = msg.line;
        fill.value = memory.read(msg.line);
        fills.push_back(fill);
      end
      last_progress = cycle;
    endfunction

    // cycles in core reset: nothing moves, and credit returns are ignored
    function void reset_step(bit sampled_ready, bit sampled_credit, bit any_valid);
      if (!core_reset_seen) begin
        core_reset_seen = 1;
        reset_steps = 0;
        reset_links();
        if (verbose)
          tb_note("core reset asserted");
      end
      reset_steps++;
      if (reset_steps > (first_reset ? 2 : 0) && (sampled_ready || sampled_credit))
        tb_fail("req_ready or ack_credit high while rst_n is asserted");
      if (reset_steps > (first_reset ? 3 : 1) && any_valid)
        tb_fail("snoop, response or memory request offered while rst_n is asserted");
      pins.req_valid = offer_active || $urandom_range(1);
      pins.req_data = {$urandom, $urandom, $urandom};
      pins.ack_valid = 0;
      pins.ack_data = {$urandom, $urandom};
      pins.snp_credit = pulse_credits_in_reset ? 1'($urandom_range(1)) : 1'b0;
      pins.rsp_credit = pulse_credits_in_reset ? 1'($urandom_range(1)) : 1'b0;
      pins.mem_ready = 1'($urandom_range(1));
    endfunction

    function void pick_offer();
      if (directed.size() != 0) begin
        offer_msg = directed.pop_front();
        offer_bad = directed_bad.pop_front();
        offer_active = 1;
        return;
      end
      if (!traffic_on || traffic_budget <= 0 || !init_done_seen)
        return;
      if ($urandom_range(99) >= traffic_percent)
        return;
      if (traffic_mode == 1 ? workload_request(offer_msg) : random_request(offer_msg)) begin
        offer_bad = 0;
        offer_active = 1;
        traffic_budget--;
      end
    endfunction

    // random requests from the agents' own states
    function bit random_request(output request_msg_t msg);
      msg = '0;
      for (int tries = 0; tries < 8; tries++) begin
        line_t    line = pool[$urandom_range(pool.size() - 1)];
        agent_t   agent = agent_t'($urandom_range(agent_count - 1));
        bit [3:0] opcode;
        if (agents.has_pending(agent, line))
          continue;
        opcode = agents.natural_opcode(agent, line, unique_percent, upgrade_percent);
        if ($urandom_range(99) < odd_percent) begin
          case (agents.get_state(agent, line))
            CACHE_I: opcode = $urandom_range(1) ? OP_UPGRADE : ($urandom_range(1) ? OP_EVICT : OP_WRITEBACK);
            CACHE_S: opcode = OP_READ_UNIQUE;
            CACHE_E: opcode = $urandom_range(1) ? OP_UPGRADE : OP_READ_SHARED;
            default: opcode = OP_WRITEBACK;
          endcase
        end
        msg = agents.issue(agent, opcode, line);
        return 1;
      end
      return 0;
    endfunction

    // workload: banks alternate, and each line is only touched by its owner or from I
    function bit workload_request(output request_msg_t msg);
      msg = '0;
      for (int tries = 0; tries < 32; tries++) begin
        line_t      line = make_line(slice_id, workload_bank, 8'($urandom_range(255)), 28'($urandom_range(1) + 16));
        line_record lr;
        agent_t     agent;
        bit [3:0]   opcode;
        if (agents.line_pending(line) != 0)
          continue;
        lr = model.get_line(line);
        if (lr.state == DIR_O) begin
          agent = lr.owner;
          opcode = agents.get_state(agent, line) == CACHE_M ? OP_WRITEBACK : OP_EVICT;
        end else begin
          agent = agent_t'($urandom_range(63));
          opcode = $urandom_range(99) < unique_percent ? OP_READ_UNIQUE : OP_READ_SHARED;
        end
        msg = agents.issue(agent, opcode, line);
        workload_bank = !workload_bank;
        return 1;
      end
      return 0;
    endfunction

    // one core clock cycle, evaluated between edges
    function void step();
      bit            s_req_ready = pins.req_ready;
      bit            s_ack_credit = pins.ack_credit;
      bit            s_snp_valid = pins.snp_valid;
      snoop_msg_t    s_snp_data = pins.snp_data;
      bit            s_rsp_valid = pins.rsp_valid;
      response_msg_t s_rsp_data = pins.rsp_data;
      bit            s_mem_valid = pins.mem_valid;
      memory_msg_t   s_mem_data = pins.mem_data;
      ack_item       item;

      cycle++;
      current_message = "";
      if (bench_failed)
        return;
      if (cycle > cycle_limit)
        tb_fail("cycle limit reached");

      if (!pins.rst_n) begin
        reset_step(s_req_ready, s_ack_credit, s_snp_valid || s_rsp_valid || s_mem_valid);
        return;
      end
      if (core_reset_seen) begin
        core_reset_seen = 0;
        first_reset = 0;
        release_cycle = cycle;
        init_done_seen = 0;
      end

      // initialization after release
      if (!init_done_seen) begin
        if (s_req_ready) begin
          if (cycle - release_cycle < INIT_CYCLES)
            tb_fail($sformatf("req_ready rose %0d cycles after rst_n release", cycle - release_cycle));
          init_done_seen = 1;
          snp_owed = snp_depth;
          rsp_owed = rsp_depth;
          last_progress = cycle;
          if (verbose)
            tb_note($sformatf("req_ready rose %0d cycles after rst_n release", cycle - release_cycle));
        end else if (cycle - release_cycle > INIT_CYCLES + 32)
          tb_fail("req_ready still low long after initialization");
        if (s_ack_credit && cycle - release_cycle < INIT_CYCLES)
          tb_fail("ack credit returned during initialization");
      end

      // outputs at this edge: responses ahead of snoops
      if (s_rsp_valid)
        take_response(s_rsp_data);
      if (s_snp_valid)
        take_snoop(s_snp_data);
      if (s_ack_credit) begin
        ack_returns++;
        ack_credits++;
        if (ack_returns > acks_sent + ACK_BUFFER_DEPTH)
          tb_fail("more ack credits returned than the ack buffer holds");
      end
      if (bench_failed)
        return;

      // memory data returns
      for (int i = 0; i < fills.size();) begin
        if (fills[i].due <= cycle) begin
          agents.on_fill(fills[i].agent, fills[i].txn, fills[i].line, fills[i].value);
          fills.delete(i);
        end else
          i++;
      end

      // inputs for the next edge
      if (!offer_active)
        pick_offer();
      pins.req_valid = offer_active && !(valid_gaps && $urandom_range(99) < 15);
      pins.req_data = pins.req_valid ? 80'(offer_msg) : {$urandom, $urandom, $urandom};

      // the offer meets the req_ready sampled at this edge
      if (pins.req_valid && s_req_ready) begin
        current_message = $sformatf("%s%s of agent %0d txn %0d line %h", offer_bad ? "malformed " : "",
                                    opcode_name(offer_msg.opcode), offer_msg.requester, offer_msg.txn,
                                    offer_msg.line);
        if (verbose)
          tb_note(current_message);
        model.accept(offer_msg, offer_bad);
        offer_active = 0;
        accepted++;
        last_accept_cycle = cycle;
        last_progress = cycle;
      end

      pins.ack_valid = 1'b0;
      pins.ack_data = {$urandom, $urandom};
      if (ack_send_on && ack_credits > 0 && init_done_seen) begin
        item = agents.next_ack();
        if (item != null) begin
          pins.ack_valid = 1'b1;
          pins.ack_data = item.msg;
          ack_credits--;
          acks_sent++;
          current_message = $sformatf("ack op%0d dirty %0d from %0d index %0d buffer %0d", item.msg.opcode,
                                      item.msg.dirty, item.msg.sender, item.msg.index, item.msg.buffer);
          if (verbose)
            tb_note(current_message);
          void'(model.on_ack(item.msg, item.bad));
          last_progress = cycle;
        end
      end

      pins.snp_credit = return_credit(snp_return_on, snp_at_slice, snp_owed);
      pins.rsp_credit = return_credit(rsp_return_on, rsp_at_slice, rsp_owed);

      if (mem_low_left > 0) begin
        pins.mem_ready = 1'b0;
        mem_low_left--;
      end else
        pins.mem_ready = $urandom_range(99) < mem_ready_percent;

      // memory requests held until mem_ready
      if (mem_prev_valid && !mem_prev_ready && (!s_mem_valid || s_mem_data != mem_prev_data))
        tb_fail($sformatf("memory request %s changed to valid %0d %s while mem_ready was low",
                          memory_text(mem_prev_data), s_mem_valid, memory_text(s_mem_data)));
      if (s_mem_valid && pins.mem_ready)
        take_memory(s_mem_data);
      mem_prev_valid = s_mem_valid;
      mem_prev_ready = pins.mem_ready;
      mem_prev_data = s_mem_data;

      // watchdog
      if (!work_outstanding() || watchdog_paused)
        last_progress = cycle;
      else if (cycle - last_progress > watchdog_cycles)
        tb_fail($sformatf("no progress for %0d cycles: %s; %s", watchdog_cycles, model.quiet_text(),
                          agents.idle_text()));
    endfunction

    // one cycle, then wake the scripts
    task cycle_step();
      step();
      ->step_done;
    endtask

    // script helpers
    task cycles(int count);
      repeat (count) @(step_done);
    endtask

    function bit quiet();
      return init_done_seen && !work_outstanding() && ack_credits == ACK_BUFFER_DEPTH && !mem_prev_valid &&
             agents.acks.size() == 0;
    endfunction

    task wait_quiet(int limit = 30000);
      longint unsigned start = cycle;
      while (!quiet()) begin
        @(step_done);
        if (cycle - start > limit)
          tb_fail($sformatf("slice did not drain: %s; %s; %0d ack credits", model.quiet_text(),
                            agents.idle_text(), ack_credits));
      end
    endtask

    task wait_init();
      longint unsigned start = cycle;
      while (!init_done_seen) begin
        @(step_done);
        if (cycle - start > INIT_CYCLES + 200)
          tb_fail("initialization did not end");
      end
    endtask

    function line_t line_at(bit bank, int set, int tag);
      return make_line(slice_id, bank, 8'(set), 28'(tag));
    endfunction

    function request_msg_t issue(agent_t agent, bit [3:0] opcode, line_t line);
      request_msg_t msg = agents.issue(agent, opcode, line);
      directed.push_back(msg);
      directed_bad.push_back(0);
      return msg;
    endfunction

    function void issue_bad(request_msg_t msg);
      directed.push_back(msg);
      directed_bad.push_back(1);
    endfunction

    task wait_done(agent_t agent, line_t line, int limit = 20000);
      longint unsigned start = cycle;
      while (agents.has_pending(agent, line) || directed.size() != 0) begin
        @(step_done);
        if (cycle - start > limit)
          tb_fail($sformatf("request of agent %0d on line %h not answered", agent, line));
      end
    endtask

    task wait_accepted(int limit = 20000);
      longint unsigned start = cycle;
      while (directed.size() != 0 || offer_active) begin
        @(step_done);
        if (cycle - start > limit)
          tb_fail("directed requests not accepted");
      end
    endtask

    task wait_snooped(line_t line, int limit = 5000);
      longint unsigned start = cycle;
      while (!model.line_snooped(line)) begin
        @(step_done);
        if (cycle - start > limit)
          tb_fail($sformatf("line %h never got its snoop", line));
      end
    endtask

    task own(agent_t agent, line_t line, bit modified);
      int saved = agents.write_percent;
      agents.write_percent = modified ? 100 : 0;
      void'(issue(agent, OP_READ_UNIQUE, line));
      wait_done(agent, line);
      agents.write_percent = saved;
    endtask

    // an owned line whose forward has gone out, with the owner's ack held
    task hold_forward(agent_t owner, line_t line, bit modified, agent_t reader, bit [3:0] opcode = OP_READ_SHARED);
      own(owner, line, modified);
      agents.hold_line[line] = 1;
      void'(issue(reader, opcode, line));
      wait_snooped(line);
    endtask

    task share(line_t line, agent_t first, agent_t second);
      own(first, line, 0);
      void'(issue(second, OP_READ_SHARED, line));
      wait_done(second, line);
    endtask

    // background traffic: start it, wait until its budget is spent, or cut it off
    function void start_traffic(int count);
      traffic_budget = count;
      traffic_on = 1;
    endfunction

    task finish_traffic();
      while (traffic_budget > 0)
        @(step_done);
      traffic_on = 0;
    endtask

    function void stop_traffic();
      traffic_on = 0;
      traffic_budget = 0;
    endfunction

    task run_traffic(int count, int limit = 200000);
      longint unsigned start = cycle;
      start_traffic(count);
      while (traffic_budget > 0) begin
        @(step_done);
        if (cycle - start > limit)
          tb_fail("traffic did not finish");
      end
      traffic_on = 0;
    endtask

    // traffic with gaps in req_valid while a request is offered
    task run_gapped_traffic(int count);
      valid_gaps = 1;
      run_traffic(count);
      valid_gaps = 0;
    endtask

    function void make_pool(bit [1:0] banks, int first_set, int sets, int tags, int first_tag = 1);
      pool.delete();
      for (int b = 0; b < 2; b++) begin
        if (!banks[b])
          continue;
        for (int s = 0; s < sets; s++)
          for (int t = 0; t < tags; t++)
            pool.push_back(line_at(b[0], (first_set + s) % 256, first_tag + t));
      end
    endfunction

    // random traffic from the first agents, with the shares of ReadUnique and of unexpected opcodes
    function void random_mix(int agents_used, int unique_share, int odd_share);
      agent_count = agents_used;
      unique_percent = unique_share;
      odd_percent = odd_share;
    endfunction

    function void set_credit_depth(int depth);
      snp_depth = depth;
      rsp_depth = depth;
    endfunction

    function void set_memory_latency(int shortest, int longest);
      mem_latency_min = shortest;
      mem_latency_max = longest;
    endfunction

    // AHB-Lite master

    // reset edges seen by the register checks
    realtime hresetn_rise_time = -1000.0;
    realtime rst_n_rise_time = -1000.0;
    realtime rst_n_fall_time = -1000.0;

    int      ahb_reset_edges = 0;

    // hclk edges from start to an edge at when, both ends counted
    // An edge at the same time as start is counted, since a synchronizer can still take the new level
    // there. The small offset keeps a whole number of periods from rounding down.
    function int hclk_edges(realtime start, realtime when);
      if (when < start)
        return 0;
      return int'($floor((when - start) / HCLK_PERIOD + 1.0e-4)) + 1;
    endfunction

    function int edges_after_ahb_reset(realtime when);
      if (hresetn_rise_time < 0.0 || when < hresetn_rise_time)
        return 1000;
      return hclk_edges(hresetn_rise_time, when);
    endfunction

    // count hclk edges inside an AHB-Lite reset and hold hreadyout high from the third
    function void hclk_edge_in_reset();
      if (!pins.hresetn)
        ahb_reset_edges++;
      else
        ahb_reset_edges = 0;
    endfunction

    function void check_ready_in_reset();
      if (!pins.hresetn && ahb_reset_edges >= 3 && pins.ahb_hreadyout !== 1'b1)
        tb_fail($sformatf("hreadyout %b after hclk edge %0d of an AHB-Lite reset", pins.ahb_hreadyout,
                          ahb_reset_edges));
    endfunction

    function string transfer_name(bit write);
      return write ? "write" : "read";
    endfunction

    function string response_name(bit error);
      return error ? "ERROR" : "OKAY";
    endfunction

    // the rules for one finished register transfer
    function void judge_transfer(ahb_cmd_t cmd, ahb_result_t result);
      bit ill_formed = cmd.size != 3'b010 || cmd.addr[1:0] != 2'b00;
      int ahb_edges = edges_after_ahb_reset(result.address_time);
      bit core_window = result.core_reset || result.address_time <= rst_n_rise_time + 21.0;
      if (ahb_edges <= AHB_RESET_EDGES && !result.error)
        tb_fail($sformatf("register %s at %h answered OKAY at hclk edge %0d after hresetn release",
                          transfer_name(cmd.write), cmd.addr, ahb_edges));
      else if (!result.error && result.waits == 0)
        tb_fail($sformatf("register %s at %h answered without wait states", transfer_name(cmd.write),
                          cmd.addr));
      else if (!result.error) begin
        if (ill_formed)
          tb_fail($sformatf("transfer of size %0d at %h answered OKAY", cmd.size, cmd.addr));
        if (cmd.write ? (result.waits < 4 || result.waits > 6) : (result.waits < 3 || result.waits > 5))
          tb_fail($sformatf("register %s at %h took %0d wait states", transfer_name(cmd.write), cmd.addr,
                            result.waits));
      end else if (!ill_formed && !core_window && ahb_edges > AHB_RESET_EDGES_LATE)
        tb_fail($sformatf("register %s at %h answered ERROR", transfer_name(cmd.write), cmd.addr));
    endfunction

    function ahb_cmd_t ahb_command(bit write, bit [11:0] addr, bit [31:0] wdata = 0,
                                             bit [1:0] trans = 2'b10, bit [2:0] size = 3'b010, bit sel = 1);
      ahb_cmd_t cmd;
      cmd.trans = trans;
      cmd.sel = sel;
      cmd.write = write;
      cmd.addr = addr;
      cmd.size = size;
      cmd.wdata = wdata;
      return cmd;
    endfunction

    function bit real_transfer(ahb_cmd_t cmd);
      return cmd.sel && cmd.trans[1];
    endfunction

    task ahb_idle();
      pins.ahb_hsel = 1'b0;
      pins.ahb_htrans = 2'b00;
      pins.ahb_hwrite = 1'b0;
      pins.ahb_haddr = 12'($urandom);
      pins.ahb_hsize = 3'b010;
    endtask

    task ahb_present(ahb_cmd_t cmd);
      pins.ahb_hsel = cmd.sel;
      pins.ahb_htrans = cmd.trans;
      pins.ahb_hwrite = cmd.write;
      pins.ahb_haddr = cmd.addr;
      pins.ahb_hsize = cmd.size;
    endtask

    // one master process serves every script, so that its code exists once
    ahb_cmd_t    batch_cmds[$];
    ahb_result_t batch_results[$];
    int          batch_limit = 400;
    bit          batch_immediate = 0;
    bit          batch_pending = 0;
    bit          batch_done = 0;
    event        batch_start;
    event        batch_finished;

    task ahb_run(input ahb_cmd_t cmds[$], output ahb_result_t results[$], input int limit = 400,
                           input bit immediate = 0);
      while (batch_pending)
        @(batch_finished);
      batch_cmds = cmds;
      batch_limit = limit;
      batch_immediate = immediate;
      batch_done = 0;
      batch_pending = 1;
      ->batch_start;
      while (!batch_done)
        @(batch_finished);
      results = batch_results;
    endtask

    task ahb_server();
      forever begin
        while (!batch_pending)
          @(batch_start);
        ahb_serve();
        batch_pending = 0;
        batch_done = 1;
        ->batch_finished;
      end
    endtask

    // pipelined transfers, stopped early when hresetn falls
    task ahb_serve();
      ahb_cmd_t    cmds[$] = batch_cmds;
      int          limit = batch_limit;
      bit          immediate = batch_immediate;
      ahb_result_t results[$];
      int          count = cmds.size();
      int          next = 0;
      int          on_bus = -1;
      int          in_data = -1;
      int          finished = 0;
      bit          error_first = 0;
      bit          wait_low = 1;
      ahb_result_t blank;
      blank.error = 0;
      blank.rdata = 0;
      blank.waits = 0;
      blank.done = 0;
      blank.undecoded = 0;
      blank.core_reset = 0;
      blank.address_time = 0.0;
      blank.end_time = 0.0;
      blank.requests_presented = 0;
      blank.requests_end = 0;
      results.delete();
      for (int i = 0; i < count; i++)
        results.push_back(blank);
      if (!immediate) begin
        @(posedge pins.hclk);
        #(AHB_SKEW);
      end

      // A transfer offered while hclk is low meets the coming edge, so its bus is sampled at once
      // instead of at a falling edge that it has already passed.
      if (immediate && !pins.hclk)
        wait_low = 0;
      if (count > 0) begin
        ahb_present(cmds[0]);
        results[0].requests_presented = model.requests;
        on_bus = 0;
        next = 1;
      end
      while (finished < count) begin
        bit        ready;
        bit        readyout;
        bit        resp;
        bit [31:0] rdata;
        if (wait_low)
          @(negedge pins.hclk);
        wait_low = 1;
        if (!pins.hresetn || bench_failed)
          break;
        ready = pins.hready_force ? pins.hready_value : pins.ahb_hreadyout;
        readyout = pins.ahb_hreadyout;
        resp = pins.ahb_hresp;
        rdata = pins.ahb_hrdata;
        if (!pins.rst_n && in_data >= 0)
          results[in_data].core_reset = 1;
        if (!pins.rst_n && on_bus >= 0)
          results[on_bus].core_reset = 1;

        // response checks in the data phase
        if (in_data >= 0) begin
          if (!readyout) begin
            results[in_data].waits++;
            if (error_first)
              tb_fail("ERROR response longer than two cycles");
            error_first = resp;
            if (results[in_data].waits > limit)
              tb_fail($sformatf("AHB access to %h hung", cmds[in_data].addr));
          end else if (resp != error_first)
            tb_fail($sformatf("ERROR response to %h without its first cycle", cmds[in_data].addr));
        end else if (!readyout || resp)
          tb_fail("hreadyout low or ERROR with no transfer in its data phase");

        @(posedge pins.hclk);
        if (!pins.hresetn)
          break;
        if (!ready)
          continue;
        if (in_data >= 0) begin
          results[in_data].error = resp;
          results[in_data].rdata = rdata;
          results[in_data].done = 1;
          results[in_data].end_time = $realtime;
          results[in_data].requests_end = model.requests;
          results[in_data].undecoded = !resp && results[in_data].waits == 0;
          finished++;
          if (!real_transfer(cmds[in_data]) && (resp || results[in_data].waits != 0))
            tb_fail($sformatf("IDLE, BUSY or unselected transfer got waits or ERROR at %h", cmds[in_data].addr));
          if (real_transfer(cmds[in_data]))
            judge_transfer(cmds[in_data], results[in_data]);
        end
        error_first = 0;
        in_data = on_bus;
        on_bus = -1;
        if (in_data >= 0)
          results[in_data].address_time = $realtime;
        #(AHB_SKEW);
        if (next < count) begin
          ahb_present(cmds[next]);
          results[next].requests_presented = model.requests;
          on_bus = next;
          next++;
        end else
          ahb_idle();
        pins.ahb_hwdata = (in_data >= 0 && cmds[in_data].write) ? cmds[in_data].wdata : $urandom;
      end
      #(AHB_SKEW);
      ahb_idle();
      batch_results = results;
    endtask

    task ahb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata,
                              output bit error, output bit done, output bit undecoded);
      ahb_cmd_t    cmds[$];
      ahb_result_t results[$];
      cmds.push_back(ahb_command(write, addr, wdata));
      ahb_run(cmds, results);
      rdata = results[0].rdata;
      error = results[0].error;
      done = results[0].done;
      undecoded = results[0].undecoded;
    endtask

    task read_register(bit [11:0] addr, output bit [31:0] value);
      bit error;
      bit done;
      bit undecoded;
      ahb_access(0, addr, 0, value, error, done, undecoded);
      if (error || !done || undecoded)
        tb_fail($sformatf("read of register %h failed", addr));
    endtask

    task write_register(bit [11:0] addr, bit [31:0] value);
      bit [31:0] unused;
      bit        error;
      bit        done;
      bit        undecoded;
      ahb_access(1, addr, value, unused, error, done, undecoded);
      if (error || !done || undecoded)
        tb_fail($sformatf("write of register %h failed", addr));
    endtask

    task expect_register(bit [11:0] addr, bit [31:0] expected, string name);
      bit [31:0] value;
      read_register(addr, value);
      if (value !== expected)
        tb_fail($sformatf("%s reads %h, expected %h", name, value, expected));
    endtask

    // the first access after a reset may end with ERROR while the other domain leaves reset
    task read_until_ok(bit [11:0] addr, output bit [31:0] value, input int attempts = 12);
      for (int i = 0; i < attempts; i++) begin
        bit error;
        bit done;
        bit undecoded;
        ahb_access(0, addr, 0, value, error, done, undecoded);
        if (done && !error && !undecoded)
          return;
      end
      tb_fail($sformatf("register %h still answers ERROR after %0d attempts", addr, attempts));
    endtask

    task write_until_ok(bit [11:0] addr, bit [31:0] value, int attempts = 12);
      for (int i = 0; i < attempts; i++) begin
        bit [31:0] unused;
        bit        error;
        bit        done;
        bit        undecoded;
        ahb_access(1, addr, value, unused, error, done, undecoded);
        if (done && !error && !undecoded)
          return;
      end
      tb_fail($sformatf("register %h still answers ERROR after %0d attempts", addr, attempts));
    endtask

    function bit [15:0] saturate(longint unsigned count);
      return count > 64'hFFFF ? 16'hFFFF : 16'(count);
    endfunction

    task set_slice(bit [2:0] id);
      write_register(REG_CTRL, {$urandom, 3'b000} | 32'(id));
      slice_id = id;
      expect_register(REG_CTRL, 32'(id), "CTRL");
    endtask

    // model counts at the last clear of the registers
    function void mark_counter_bases();
      base_requests = model.requests;
      base_wellformed = model.wellformed;
      base_malformed = model.malformed;
      base_snoops = model.snoops;
      base_responses = model.responses;
      base_memory = model.memory_requests;
      base_acks = model.acks;
      base_dropped = model.acks_dropped;
    endfunction

    task clear_counters();
      write_register(REG_ERRORS, $urandom);
      write_register(REG_REQUESTS, $urandom);
      write_register(REG_LOOKUPS, $urandom);
      write_register(REG_REPLAYS, $urandom);
      write_register(REG_CANCELS, $urandom);
      write_register(REG_SNOOPS, $urandom);
      write_register(REG_RESPONSES, $urandom);
      write_register(REG_MEMORY, $urandom);
      write_register(REG_ACKS, $urandom);
      mark_counter_bases();
    endtask

    // registers of a quiet slice; replays and cancels are checked where the case fixes them
    task check_registers(int replays = -1, int cancels_min = 0, int cancels_max = -1);
      bit [31:0]       lookups;
      bit [31:0]       replayed;
      bit [31:0]       cancelled;
      longint unsigned new_lookups = model.wellformed - base_wellformed;
      expect_register(REG_CTRL, 32'(slice_id), "CTRL");
      expect_register(REG_STATUS, 32'h0000_0040, "STATUS");
      expect_register(REG_ERRORS, {saturate(model.acks_dropped - base_dropped),
                                   saturate(model.malformed - base_malformed)}, "ERRORS");
      expect_register(12'h00C, 0, "register gap at 0x00C");
      expect_register(REG_REQUESTS, 32'(model.requests - base_requests), "REQUESTS");
      expect_register(REG_SNOOPS, 32'(model.snoops - base_snoops), "SNOOPS");
      expect_register(REG_RESPONSES, 32'(model.responses - base_responses), "RESPONSES");
      expect_register(REG_MEMORY, 32'(model.memory_requests - base_memory), "MEMORY");
      expect_register(REG_ACKS, 32'(model.acks - base_acks), "ACKS");
      read_register(REG_LOOKUPS, lookups);
      read_register(REG_REPLAYS, replayed);
      read_register(REG_CANCELS, cancelled);
      if (longint'(lookups) - longint'(replayed) != longint'(new_lookups))
        tb_fail($sformatf("LOOKUPS %0d less REPLAYS %0d is not the %0d well-formed requests", lookups,
                          replayed, new_lookups));
      if (replays >= 0 && replayed != replays)
        tb_fail($sformatf("REPLAYS reads %0d, expected %0d", replayed, replays));
      if (cancelled < cancels_min || (cancels_max >= 0 && cancelled > cancels_max))
        tb_fail($sformatf("CANCELS reads %0d, expected %0d to %0d", cancelled, cancels_min, cancels_max));
      tb_note($sformatf("registers: %0d requests, %0d lookups, %0d replays, %0d cancels, %0d snoops, %0d acks",
                        model.requests - base_requests, lookups, replayed, cancelled, model.snoops - base_snoops,
                        model.acks - base_acks));
    endtask

    // directory against the agents' copies and memory
    function void check_coherence();
      foreach (model.lines[l]) begin
        line_record lr = model.lines[l];
        bit         clean = 1;
        for (int a = 0; a < 64; a++) begin
          bit [1:0] held = agents.get_state(agent_t'(a), l);
          case (lr.state)
            DIR_O: begin
              if (a == lr.owner ? held < CACHE_E : held != CACHE_I)
                tb_fail($sformatf("line %h owned by %0d, agent %0d holds state %0d", l, lr.owner, a, held));
              if (a == lr.owner && held == CACHE_M)
                clean = 0;
            end
            DIR_S:
              if (held >= CACHE_E || (held == CACHE_S && !lr.sharers[a]))
                tb_fail($sformatf("line %h shared by %h, agent %0d holds state %0d", l, lr.sharers, a, held));
            default:
              if (held != CACHE_I)
                tb_fail($sformatf("line %h invalid, agent %0d holds state %0d", l, a, held));
          endcase
        end
        if (clean && memory.read(l) != agents.golden_value(l))
          tb_fail($sformatf("memory holds stale data for clean line %h", l));
      end
      model.check_sets();
    endfunction

    task settle(int replays = -1, int cancels_min = 0, int cancels_max = -1);
      wait_quiet();
      check_coherence();
      check_registers(replays, cancels_min, cancels_max);
    endtask

    // resets at their minimum length, aligned just after a clock edge
    function int core_reset_cycles();
      real need = 32.0 * period_ns;
      if (8.0 * HCLK_PERIOD > need)
        need = 8.0 * HCLK_PERIOD;
      return int'($ceil(need / period_ns - 0.001));
    endfunction

    task assert_core_reset();
      @(posedge pins.clk);
      #(CORE_SKEW);
      pins.rst_n = 1'b0;
    endtask

    task release_core_reset();
      @(posedge pins.clk);
      #(CORE_SKEW);
      pins.rst_n = 1'b1;
    endtask

    task pulse_core_reset(int extra = 0);
      assert_core_reset();
      repeat (core_reset_cycles() - 1 + extra) @(posedge pins.clk);
      release_core_reset();
    endtask

    function real reset_length();
      return core_reset_cycles() * period_ns;
    endfunction

    task pulse_ahb_reset(int extra = 0);
      @(posedge pins.hclk);
      #(AHB_SKEW / 2.0);
      pins.hresetn = 1'b0;
      #(reset_length() + extra * HCLK_PERIOD);
      pins.hresetn = 1'b1;
    endtask

    // a core reset that keeps the slice number
    task restart_core();
      bit [2:0] id = slice_id;
      pulse_core_reset();
      wait_init();
      set_slice(id);
    endtask

    // bring-up from the random start state
    task bring_up(bit [2:0] id);
      #(0.2);
      pins.rst_n = 1'b0;
      pins.hresetn = 1'b0;
      ahb_idle();
      repeat (core_reset_cycles() + 4) @(posedge pins.clk);
      @(posedge pins.hclk);
      #(AHB_SKEW / 2.0);
      pins.hresetn = 1'b1;
      release_core_reset();
      write_until_ok(REG_CTRL, {$urandom, 3'b000} | 32'(id));
      slice_id = id;
      expect_register(REG_CTRL, 32'(id), "CTRL");
      wait_init();
      expect_register(REG_STATUS, 32'h0000_0040, "STATUS after initialization");
    endtask

    // sustained workload over both banks
    task test_workload();
      longint unsigned window_start;
      longint unsigned window_accepts;
      longint unsigned window_cycles;
      tb_note("workload: requests alternate banks over 1024 lines");
      set_credit_depth(15);
      set_memory_latency(4, 30);
      mem_ready_percent = 92;
      agents.write_percent = 40;
      unique_percent = 30;
      traffic_mode = 1;
      start_traffic(24000);
      cycles(400);

      // the specification's figure holds with mem_ready high, so the window keeps it high
      mem_ready_percent = 100;
      cycles(200);
      window_start = cycle;
      window_accepts = accepted;
      cycles(20000);
      window_accepts = accepted - window_accepts;
      window_cycles = cycle - window_start;
      mem_ready_percent = 92;
      finish_traffic();
      tb_note($sformatf("workload: %0d requests accepted in %0d cycles", window_accepts, window_cycles));
      $display("FIGURE lookups_per_kcycle %0d", window_accepts * 1000 / window_cycles);
      settle(0, 0, 0);
    endtask

    // first snoop or response from an idle slice, over request types, states and both phases
    longint unsigned worst_first = 0;

    task measure(string name, agent_t agent, bit [3:0] opcode, line_t line, int phase);
      request_msg_t    msg;
      request_record   r;
      longint unsigned taken;
      wait_quiet();
      cycles(4);
      while (cycle % 2 != phase)
        @(step_done);
      msg = issue(agent, opcode, line);
      wait_done(agent, line);
      wait_quiet();
      r = model.by_key[{msg.requester, msg.txn}];
      if (!r.has_output)
        tb_fail($sformatf("latency case %s has no snoop or response", name));
      taken = r.first_output_cycle - r.accept_cycle;
      if (taken > worst_first)
        worst_first = taken;
      tb_note($sformatf("latency %-24s phase %0d: %0d cycles", name, phase, taken));
    endtask

    // starting states of a latency case, where a shared line's second sharer is the next agent
    localparam int PREP_I       = 0;
    localparam int PREP_S       = 1;
    localparam int PREP_S_ALONE = 2;
    localparam int PREP_O_CLEAN = 3;
    localparam int PREP_O_DIRTY = 4;

    // one latency case on the next set
    task latency_case(string name, int prep, agent_t holder, agent_t requester, bit [3:0] opcode, bit bank,
                      int phase, inout int set);
      line_t  line = line_at(bank, set, 3);
      agent_t second = agent_t'(holder + 1);
      set++;
      case (prep)
        PREP_S:
          share(line, holder, second);
        PREP_S_ALONE: begin
          share(line, holder, second);
          void'(issue(second, OP_EVICT, line));
          wait_done(second, line);
        end
        PREP_O_CLEAN:
          own(holder, line, 0);
        PREP_O_DIRTY:
          own(holder, line, 1);
        default: ;
      endcase
      measure(name, requester, opcode, line, phase);
    endtask

    task test_latency();
      int set = 1;
      agents.write_percent = 0;
      set_credit_depth(15);
      set_memory_latency(3, 3);
      for (int phase = 0; phase < 2; phase++) begin
        for (int bank = 0; bank < 2; bank++) begin
          // reads
          latency_case("ReadShared I", PREP_I, 0, 1, OP_READ_SHARED, bank, phase, set);
          latency_case("ReadShared S", PREP_S, 2, 4, OP_READ_SHARED, bank, phase, set);
          latency_case("ReadShared O other", PREP_O_CLEAN, 5, 6, OP_READ_SHARED, bank, phase, set);
          latency_case("ReadShared O self", PREP_O_CLEAN, 7, 7, OP_READ_SHARED, bank, phase, set);
          latency_case("ReadUnique I", PREP_I, 0, 8, OP_READ_UNIQUE, bank, phase, set);
          latency_case("ReadUnique S", PREP_S, 9, 11, OP_READ_UNIQUE, bank, phase, set);
          latency_case("ReadUnique S self", PREP_S_ALONE, 12, 12, OP_READ_UNIQUE, bank, phase, set);
          latency_case("ReadUnique O other", PREP_O_DIRTY, 14, 15, OP_READ_UNIQUE, bank, phase, set);
          latency_case("ReadUnique O self", PREP_O_CLEAN, 16, 16, OP_READ_UNIQUE, bank, phase, set);

          // upgrades
          latency_case("Upgrade S others", PREP_S, 17, 17, OP_UPGRADE, bank, phase, set);
          latency_case("Upgrade S alone", PREP_S_ALONE, 19, 19, OP_UPGRADE, bank, phase, set);
          latency_case("Upgrade O self", PREP_O_CLEAN, 21, 21, OP_UPGRADE, bank, phase, set);
          latency_case("Upgrade S not sharer", PREP_S, 22, 24, OP_UPGRADE, bank, phase, set);
          latency_case("Upgrade I", PREP_I, 0, 25, OP_UPGRADE, bank, phase, set);

          // evicts and writebacks
          latency_case("Evict S", PREP_S, 26, 26, OP_EVICT, bank, phase, set);
          latency_case("Evict O self", PREP_O_CLEAN, 28, 28, OP_EVICT, bank, phase, set);
          latency_case("Evict other", PREP_O_CLEAN, 29, 30, OP_EVICT, bank, phase, set);
          latency_case("Writeback O self", PREP_O_DIRTY, 31, 31, OP_WRITEBACK, bank, phase, set);
          latency_case("Writeback other", PREP_O_CLEAN, 32, 33, OP_WRITEBACK, bank, phase, set);

          // a miss in a full set takes a victim
          for (int t = 0; t < 4; t++)
            own(agent_t'(34 + t), line_at(bank, set, 4 + t), 0);
          measure("ReadShared victim", 40, OP_READ_SHARED, line_at(bank, set, 8), phase);
          set++;
        end
      end
      $display("FIGURE first_response_cycles %0d", worst_first);
      if (worst_first > 6)
        tb_fail($sformatf("first snoop or response took %0d cycles, more than 6", worst_first));
      settle(0, 0, 0);
    endtask

    // back-to-back lookups in one bank and requests around the last ack
    task test_collisions();
      int set = 10;
      agents.write_percent = 50;
      tb_note("collisions: same line back to back");
      for (int round = 0; round < 12; round++) begin
        bit    bank = round[0];
        line_t line = line_at(bank, set++, 5);
        case (round % 4)
          0: ;
          1: own(agent_t'(round), line, round[1]);
          2: share(line, agent_t'(round), agent_t'(round + 20));
          default: begin
            share(line, agent_t'(round), agent_t'(round + 20));
            void'(issue(agent_t'(round + 30), OP_READ_SHARED, line));
            wait_done(agent_t'(round + 30), line);
          end
        endcase
        for (int k = 0; k < 4; k++) begin
          agent_t   agent = agent_t'(40 + k);
          bit [3:0] opcode = agents.natural_opcode(agent, line, 50, 50);
          void'(issue(agent, opcode, line));
        end
        wait_quiet();
      end

      tb_note("collisions: same set back to back");
      for (int round = 0; round < 8; round++) begin
        bit bank = round[0];
        for (int t = 0; t < 3; t++)
          own(agent_t'(t + 1), line_at(bank, set, 10 + t), round[1]);
        for (int t = 0; t < 4; t++)
          void'(issue(agent_t'(20 + t), t[0] ? OP_READ_UNIQUE : OP_READ_SHARED, line_at(bank, set, 10 + t)));
        wait_quiet();
        set++;
      end
      settle();

      tb_note("collisions: the victim line right behind its eviction");
      for (int round = 0; round < 4; round++) begin
        bit    bank = round[0];
        line_t lines[5];
        for (int t = 0; t < 5; t++)
          lines[t] = line_at(bank, set, 20 + t);
        for (int t = 0; t < 4; t++)
          own(agent_t'(t + 1), lines[t], round[1]);
        for (int t = 0; t < 3; t++) begin
          agents.hold_line[lines[t]] = 1;
          void'(issue(agent_t'(10 + t), OP_READ_SHARED, lines[t]));
          wait_snooped(lines[t]);
        end
        watchdog_paused = 1;
        void'(issue(20, OP_READ_SHARED, lines[4]));
        void'(issue(21, OP_READ_SHARED, lines[3]));
        cycles(60);
        for (int t = 0; t < 3; t++)
          agents.hold_line[lines[t]] = 0;
        watchdog_paused = 0;
        wait_quiet();
        set++;
      end
      check_coherence();
      clear_counters();

      tb_note("collisions: a new request in each cycle around the last ack");
      for (int offset = -5; offset <= 8; offset++) begin
        for (int kind = 0; kind < 2; kind++) begin
          bit    bank = kind[0];
          line_t line = line_at(bank, set++, 30);
          if (kind == 0) begin
            share(line, 1, 2);
            void'(issue(2, OP_EVICT, line));
            wait_done(2, line);
            agents.hold_line[line] = 1;
            void'(issue(3, OP_READ_UNIQUE, line));
            wait_snooped(line);
          end else
            hold_forward(1, line, offset[0], 3);
          while (agents.acks_waiting(line) == 0)
            @(step_done);
          cycles(3);
          if (offset < 0) begin
            void'(issue(4, OP_READ_SHARED, line));
            cycles(-offset);
            agents.hold_line[line] = 0;
          end else begin
            agents.hold_line[line] = 0;
            cycles(offset);
            void'(issue(4, OP_READ_SHARED, line));
          end
          wait_quiet();
        end
      end
      settle();

      tb_note("collisions: invalidation acks back to back");
      for (int sharers = 2; sharers <= 6; sharers++) begin
        for (int bank = 0; bank < 2; bank++) begin
          line_t line = line_at(bank[0], set++, 31);
          own(1, line, 0);
          for (int a = 2; a <= sharers; a++) begin
            void'(issue(agent_t'(a), OP_READ_SHARED, line));
            wait_done(agent_t'(a), line);
          end
          agents.hold_line[line] = 1;
          void'(issue(40, sharers % 2 == 0 ? OP_READ_UNIQUE : OP_UPGRADE, line));
          wait_snooped(line);
          while (agents.acks_waiting(line) < sharers)
            @(step_done);
          agents.hold_line[line] = 0;
          cycles(2);
          void'(issue(41, OP_READ_SHARED, line));
          wait_quiet();
        end
      end
      settle();

      tb_note("collisions: a modified line forwarded on ReadUnique, written back and read again");
      agents.ack_delay_max = 0;
      for (int round = 0; round < 4; round++) begin
        line_t line = line_at(round[0], 244 + round, 60);
        own(1, line, 1);
        agents.write_percent = round[1] ? 100 : 0;
        void'(issue(2, OP_READ_UNIQUE, line));
        wait_done(2, line);
        agents.write_percent = 50;
        if (agents.get_state(2, line) != CACHE_M)
          tb_fail("a modified line forwarded on ReadUnique was not taken in M");
        void'(issue(2, OP_WRITEBACK, line));
        wait_quiet();
        void'(issue(3, OP_READ_SHARED, line));
        wait_quiet();
      end
      settle();

      tb_note("collisions: random traffic on a few sets of one bank");
      make_pool(2'b01, 200, 2, 5);
      random_mix(24, 40, 5);
      agents.ack_delay_max = 6;
      run_traffic(3000);
      make_pool(2'b10, 210, 1, 6);
      run_traffic(2000);
      settle();
    endtask

    // chains: exact replays, the writeback race inside a chain, lock traffic
    task test_chains();
      line_t line;
      agents.write_percent = 60;
      tb_note("chains: requests queued behind a busy line");
      clear_counters();
      line = line_at(0, 40, 2);
      hold_forward(1, line, 1, 2);
      watchdog_paused = 1;
      for (int a = 3; a < 13; a++)
        void'(issue(agent_t'(a), a % 3 == 0 ? OP_READ_UNIQUE : OP_READ_SHARED, line));
      void'(issue(20, OP_EVICT, line));
      void'(issue(21, OP_WRITEBACK, line));
      wait_accepted();
      cycles(40);
      expect_register(REG_STATUS, 32'h0000_0040 | (32'(1 + 12) << 8) | 32'd1, "STATUS with one chain of 12");
      agents.hold_line[line] = 0;
      watchdog_paused = 0;
      settle(12);

      tb_note("chains: writeback crossing a forward");
      for (int round = 0; round < 6; round++) begin
        line = line_at(round[0], 41 + round, 2);
        own(1, line, 1);
        agents.hold_line[line] = 1;
        watchdog_paused = 1;
        void'(issue(2, round[1] ? OP_READ_UNIQUE : OP_READ_SHARED, line));
        void'(issue(1, OP_WRITEBACK, line));
        void'(issue(3, OP_READ_SHARED, line));
        wait_accepted();
        cycles(30);
        agents.hold_line[line] = 0;
        watchdog_paused = 0;
        wait_quiet();
      end
      settle();

      tb_note("chains: lock traffic on hot lines of one bank");
      pool.delete();
      for (int t = 0; t < 4; t++)
        pool.push_back(line_at(1, 60 + t, 2));
      random_mix(48, 60, 5);
      upgrade_percent = 60;
      agents.ack_delay_max = 12;
      run_traffic(2500);
      pool.push_back(line_at(0, 60, 2));
      pool.push_back(line_at(0, 61, 2));
      agents.ack_delay_max = 3;
      run_traffic(2500);
      settle();
    endtask

    // every way of a set owned, each forward held with a chain behind it, then misses that must wait
    // in the set, as many as the requests in each chain
    task block_set(line_t lines[6], int depth, int wait_cycles);
      for (int t = 0; t < 4; t++)
        own(agent_t'(t + 1), lines[t], t[0]);
      watchdog_paused = 1;
      for (int t = 0; t < 4; t++) begin
        agents.hold_line[lines[t]] = 1;
        void'(issue(agent_t'(10 + t), OP_READ_SHARED, lines[t]));
        wait_snooped(lines[t]);
        void'(issue(agent_t'(20 + t), OP_READ_UNIQUE, lines[t]));
        if (depth > 1)
          void'(issue(agent_t'(24 + t), OP_READ_SHARED, lines[t]));
      end
      void'(issue(30, OP_READ_SHARED, lines[4]));
      if (depth > 1)
        void'(issue(31, OP_READ_UNIQUE, lines[4]));
      cycles(wait_cycles);
      if (!agents.has_pending(30, lines[4]))
        tb_fail("a miss in a set with every way busy was answered");
    endtask

    // victims: hot sets, every way busy, the predecessor's busy way
    task test_victims();
      line_t lines[6];
      int    snooped_before;
      longint unsigned evictions_before;
      agents.write_percent = 50;
      for (int bank = 1; bank >= 0; bank--) begin
        bit [31:0] cancelled;
        tb_note($sformatf("victims: every way of a bank %0d set busy with waiting chains", bank));
        clear_counters();
        for (int t = 0; t < 6; t++)
          lines[t] = line_at(bank[0], 90 + bank, 2 + t);
        block_set(lines, 1, 200);

        // the cancelled miss stays out of arbitration until an entry that blocked it is freed
        read_register(REG_CANCELS, cancelled);
        if (cancelled != 1)
          tb_fail($sformatf("CANCELS reads %0d while the blocked miss waits, expected 1", cancelled));
        for (int t = 0; t < 4; t++) begin
          agents.hold_line[lines[t]] = 0;
          cycles(40);
        end
        watchdog_paused = 0;
        settle(4, 1);
      end

      tb_note("victims: an invalid way is taken before any victim");
      for (int round = 0; round < 8; round++) begin
        bit              bank = round[0];
        int              gone = round / 2;
        longint unsigned evictions_seen;
        for (int t = 0; t < 5; t++)
          lines[t] = line_at(bank, 110 + round, 2 + t);
        for (int t = 0; t < 4; t++)
          own(agent_t'(t + 1), lines[t], t[1]);
        void'(issue(agent_t'(gone + 1), agents.get_state(agent_t'(gone + 1), lines[gone]) == CACHE_M ?
                    OP_WRITEBACK : OP_EVICT, lines[gone]));
        wait_quiet();
        evictions_seen = model.evictions;
        void'(issue(5, OP_READ_SHARED, lines[4]));
        wait_quiet();
        if (model.evictions != evictions_seen)
          tb_fail("a miss took a victim while its set had an invalid way");

        // every line still in the set must still be known to the directory
        for (int t = 0; t < 5; t++)
          if (t != gone)
            void'(issue(6, OP_READ_SHARED, lines[t]));
        wait_quiet();
      end
      settle();

      tb_note("victims: a way left in S with an empty vector is taken before any victim");
      for (int round = 0; round < 4; round++) begin
        bit              bank = round[0];
        line_t           line = line_at(bank, 140 + round, 2);
        longint unsigned evictions_seen;
        for (int t = 1; t < 4; t++)
          own(agent_t'(10 + t), line_at(bank, 140 + round, 2 + t), 0);

        // both copies are dropped by Evicts that wait in the chain, so the way stays in S
        hold_forward(1, line, 0, 2);
        watchdog_paused = 1;
        while (agents.acks_waiting(line) == 0)
          @(step_done);
        void'(issue(1, OP_EVICT, line));
        for (int a = 20; a < 32; a++)
          void'(issue(agent_t'(a), OP_EVICT, line));
        wait_accepted();
        agents.hold_line[line] = 0;
        watchdog_paused = 0;
        wait_done(2, line);
        void'(issue(2, OP_EVICT, line));
        wait_quiet();
        evictions_seen = model.evictions;
        void'(issue(5, OP_READ_SHARED, line_at(bank, 140 + round, 6)));
        wait_quiet();
        if (model.evictions != evictions_seen)
          tb_fail("a miss took a victim while its set had a way in S with an empty vector");
        for (int t = 1; t < 4; t++)
          void'(issue(6, OP_READ_SHARED, line_at(bank, 140 + round, 2 + t)));
        wait_quiet();
      end
      settle();

      tb_note("victims: a miss right behind a lookup that made its way busy");
      for (int round = 0; round < 8; round++) begin
        for (int t = 0; t < 4; t++) begin
          lines[t] = line_at(round[0], 100 + round, 2 + t);
          own(agent_t'(t + 1), lines[t], round[1]);
        end
        lines[4] = line_at(round[0], 100 + round, 9);
        agents.hold_line[lines[round % 4]] = 1;
        watchdog_paused = 1;
        void'(issue(10, round[2] ? OP_READ_UNIQUE : OP_READ_SHARED, lines[round % 4]));
        void'(issue(11, OP_READ_SHARED, lines[4]));
        wait_done(11, lines[4]);
        agents.hold_line[lines[round % 4]] = 0;
        watchdog_paused = 0;
        wait_quiet();
      end
      settle();

      tb_note("victims: a victim eviction meets the Writeback of its owner");
      agents.ack_delay_max = 0;
      snooped_before = agents.writebacks_snooped;
      for (int round = 0; round < 4; round++) begin
        bit bank = round[0];
        for (int t = 0; t < 5; t++)
          lines[t] = line_at(bank, 230 + round, 50 + t);
        for (int t = 0; t < 4; t++)
          own(agent_t'(t + 1), lines[t], 1);

        // send the Writebacks right behind the miss, so that the victim's owner has one unanswered
        void'(issue(5, OP_READ_SHARED, lines[4]));
        if (round >= 2)
          cycles(round - 1);
        for (int t = 0; t < 4; t++)
          void'(issue(agent_t'(t + 1), OP_WRITEBACK, lines[t]));
        wait_quiet();
        for (int t = 0; t < 4; t++)
          void'(issue(6, OP_READ_SHARED, lines[t]));
        wait_quiet();
      end
      if (agents.writebacks_snooped == snooped_before)
        tb_fail("no victim eviction met an unanswered Writeback");
      tb_note($sformatf("victims: %0d snoops answered from a Writeback's buffer",
                        agents.writebacks_snooped - snooped_before));
      settle();

      tb_note("victims: a line modified by a forward is taken as a victim");
      for (int round = 0; round < 2; round++) begin
        bit bank = round[0];
        for (int t = 0; t < 5; t++)
          lines[t] = line_at(bank, 236 + round, 50 + t);
        own(1, lines[0], 1);
        agents.write_percent = 0;
        void'(issue(2, OP_READ_UNIQUE, lines[0]));
        wait_done(2, lines[0]);
        if (agents.get_state(2, lines[0]) != CACHE_M)
          tb_fail("a modified line forwarded on ReadUnique was not taken in M");
        for (int t = 1; t < 4; t++)
          own(agent_t'(t + 2), lines[t], 0);
        void'(issue(7, OP_READ_SHARED, lines[4]));
        wait_quiet();
        for (int t = 0; t < 4; t++)
          void'(issue(8, OP_READ_SHARED, lines[t]));
        wait_quiet();
        agents.write_percent = 50;
      end
      settle();

      tb_note("victims: every way busy with chains, acks released close together");
      for (int spacing = 0; spacing < 4; spacing++) begin
        bit bank = spacing[0];
        clear_counters();
        for (int t = 0; t < 5; t++)
          lines[t] = line_at(bank, 240 + spacing, 50 + t);
        block_set(lines, 2, 100);

        // release the acks in reverse order so that the miss at the head meets the replays
        for (int t = 3; t >= 0; t--) begin
          agents.hold_line[lines[t]] = 0;
          cycles(spacing);
        end
        watchdog_paused = 0;
        wait_done(31, lines[4]);
        for (int t = 0; t < 5; t++)
          void'(issue(32, OP_READ_SHARED, lines[t]));
        settle(-1, 1);
      end

      tb_note("victims: six hot lines in one set");
      evictions_before = model.evictions;
      pool.delete();
      for (int t = 0; t < 6; t++)
        pool.push_back(line_at(0, 120, 2 + t));
      random_mix(32, 40, 5);
      agents.ack_delay_max = 8;
      run_traffic(2500);
      pool.delete();
      for (int t = 0; t < 5; t++) begin
        pool.push_back(line_at(1, 121, 2 + t));
        pool.push_back(line_at(0, 122, 2 + t));
      end
      agents.ack_delay_max = 2;
      run_traffic(2500);
      wait_quiet();
      if (model.evictions == evictions_before)
        tb_fail("hot sets caused no victim eviction");
      tb_note($sformatf("victims: %0d evictions", model.evictions - evictions_before));
      settle(-1, 1);
    endtask

    // probe an unrelated idle line while entries are held: it must not wait for them
    task probe(bit bank, int serial);
      line_t           line = line_at(bank, 64 + serial % 64, 40 + serial / 64);
      request_msg_t    msg = issue(60, OP_READ_SHARED, line);
      request_record   r;
      longint unsigned taken;
      wait_done(60, line, 400);
      r = model.by_key[{msg.requester, msg.txn}];
      taken = r.first_output_cycle - r.accept_cycle;
      if (taken > 6)
        tb_fail($sformatf("probe of line %h took %0d cycles with %0d entries held", line, taken,
                          model.busy_lines()));
      void'(issue(60, agents.get_state(60, line) == CACHE_M ? OP_WRITEBACK : OP_EVICT, line));
      wait_done(60, line);
    endtask

    // fill the table from one bank, one held entry at a time, forward and eviction entries taking
    // turns; then release the entries one by one so that each chain replays alone
    task index_sweep(bit bank, bit evict_first);
      int        forwards = 0;
      int        evictions = 0;
      int        serial = 0;
      int        base = evict_first ? 0 : 128;
      int        queued;
      line_t     held[$];
      bit [31:0] status;
      tb_note($sformatf("full: table indices from bank %0d, %s entries first", bank,
                        evict_first ? "eviction" : "forward"));
      clear_counters();
      watchdog_paused = 1;
      for (int i = 0; i < table_entries; i++) begin
        if (i[0] == evict_first) begin
          line_t line = line_at(bank, base + i, 2);
          hold_forward(1, line, i[1], 2);
          void'(issue(3, i[1] ? OP_READ_UNIQUE : OP_READ_SHARED, line));
          void'(issue(4, OP_READ_SHARED, line));
          held.push_back(line);
          forwards++;
        end else begin
          line_t victim[4];
          for (int t = 0; t < 4; t++) begin
            victim[t] = line_at(bank, base + i, 3 + t);
            own(agent_t'(5 + t), victim[t], 0);
            agents.hold_line[victim[t]] = 1;
            held.push_back(victim[t]);
          end
          void'(issue(9, OP_READ_SHARED, line_at(bank, base + i, 7)));
          wait_done(9, line_at(bank, base + i, 7));
          evictions++;
        end
        wait_accepted();
        cycles(8);

        // an eviction entry may or may not keep a chain tail slot, and with the table full the
        // requests behind the last entry are not granted, because each new request reserves an entry
        queued = (i + 1 == table_entries && i[0] == evict_first) ? 3 * forwards - 2 : 3 * forwards;
        read_register(REG_STATUS, status);
        if (status[5:0] != 6'(i + 1) || status[6] != 1'b1 ||
            (status[16:8] != 9'(queued) && status[16:8] != 9'(queued + evictions)))
          tb_fail($sformatf("STATUS reads %h with %0d forward and %0d eviction entries held", status,
                            forwards, evictions));
        if (i + 1 < table_entries) begin
          probe(bank, serial++);
          probe(!bank, serial++);
        end
      end
      expect_register(REG_CANCELS, 0, "CANCELS after probes beside held entries");
      foreach (held[i]) begin
        agents.hold_line[held[i]] = 0;
        cycles(12);
      end
      agents.hold_line.delete();
      watchdog_paused = 0;
      settle(2 * forwards, 0, 0);
    endtask

    // full table and full chain store
    task test_full();
      line_t lines[$];
      int    snooped;
      agents.write_percent = 30;
      tb_note($sformatf("full: %0d busy lines for %0d table entries", table_entries + 6, table_entries));
      for (int i = 0; i < table_entries + 6; i++) begin
        lines.push_back(line_at(i[0], 130 + i, 2));
        own(agent_t'(i % 32), lines[i], i[1]);
      end
      watchdog_paused = 1;
      agents.hold_all = 1;
      foreach (lines[i])
        void'(issue(agent_t'(32 + i % 32), OP_READ_SHARED, lines[i]));
      cycles(400);
      snooped = 0;
      foreach (lines[i])
        if (model.line_snooped(lines[i]))
          snooped++;
      if (snooped != table_entries)
        tb_fail($sformatf("%0d lines busy at once with %0d table entries", snooped, table_entries));
      expect_register(REG_STATUS, 32'h0000_0040 | (32'(table_entries) << 8) | 32'(table_entries),
                      "STATUS with a full table");
      agents.hold_all = 0;
      watchdog_paused = 0;
      settle();

      for (int bank = 0; bank < 2; bank++)
        for (int order = 0; order < 2; order++)
          index_sweep(bank[0], order[0]);

      tb_note("full: chain store");
      lines.delete();
      for (int i = 0; i < 8; i++) begin
        lines.push_back(line_at(i[0], 180 + i, 2));
        own(agent_t'(i), lines[i], i[1]);
      end
      watchdog_paused = 1;
      agents.hold_all = 1;
      foreach (lines[i]) begin
        void'(issue(agent_t'(8 + i), OP_READ_SHARED, lines[i]));
        wait_snooped(lines[i]);
      end
      for (int a = 16; a < 64; a++)
        foreach (lines[i])
          void'(issue(agent_t'(a), (a + i) % 4 == 0 ? OP_READ_UNIQUE : OP_READ_SHARED, lines[i]));
      while (cycle - last_accept_cycle < 300)
        @(step_done);
      expect_register(REG_STATUS, 32'h0000_0040 | (32'(CHAIN_SLOTS) << 8) | 32'd8, "STATUS with a full chain store");
      agents.hold_all = 0;
      watchdog_paused = 0;
      wait_quiet(200000);
      settle();
    endtask

    // credit starvation and a stalled memory channel
    task test_credits();
      line_t line;
      agents.write_percent = 50;
      make_pool(2'b11, 60, 6, 3);
      random_mix(40, 35, 3);
      agents.ack_delay_max = 4;

      tb_note("credits: one credit per channel");
      set_credit_depth(1);
      restart_core();
      run_traffic(1200);
      settle();

      tb_note("credits: fifteen credits, returns stopped in stretches");
      set_credit_depth(15);
      restart_core();
      for (int round = 0; round < 6; round++) begin
        start_traffic(400);
        watchdog_paused = 1;
        case (round % 3)
          0: snp_return_on = 0;
          1: rsp_return_on = 0;
          default: mem_low_left = 500;
        endcase
        if (round >= 3)
          ack_send_on = 0;
        cycles(500);
        snp_return_on = 1;
        rsp_return_on = 1;
        ack_send_on = 1;
        watchdog_paused = 0;
        finish_traffic();
      end
      settle();

      tb_note("credits: slow credit returns and mem_ready mostly low");
      credit_percent = 20;
      mem_ready_percent = 25;
      run_gapped_traffic(1500);
      credit_percent = 100;
      mem_ready_percent = 100;
      settle();

      tb_note("credits: a Grant held by response credits stays ahead of a later snoop");
      for (int round = 0; round < 4; round++) begin
        line = line_at(round[0], 150 + round, 2);
        rsp_return_on = 0;
        while (rsp_at_slice > 0) begin
          line_t other = line_at(1, 160, 2 + rsp_at_slice);
          void'(issue(50, OP_EVICT, other));
          wait_done(50, other);
        end
        watchdog_paused = 1;
        void'(issue(1, OP_READ_SHARED, line));
        void'(issue(2, round[1] ? OP_READ_UNIQUE : OP_READ_SHARED, line));
        cycles(150);
        rsp_return_on = 1;
        watchdog_paused = 0;
        wait_quiet();
      end
      settle();
    endtask

    // malformed requests and acks
    function request_msg_t good_request(agent_t agent, line_t line);
      request_msg_t msg = '0;
      msg.opcode = OP_READ_SHARED;
      msg.requester = agent;
      msg.txn = 10'($urandom_range(1023));
      msg.line = line;
      return seal_request(msg);
    endfunction

    function void send_bad_ack(ack_msg_t msg, bit malformed_message);
      ack_item item = new;
      item.msg = malformed_message ? msg : seal_ack(msg);
      item.bad = malformed_message;
      item.line = '1;
      item.ready_cycle = cycle;
      agents.acks.push_front(item);
    endfunction

    function ack_msg_t ack_for(bit [1:0] opcode, bit dirty, agent_t sender, int index);
      ack_msg_t msg = '0;
      msg.opcode = opcode;
      msg.dirty = dirty;
      msg.sender = sender;
      msg.index = 6'(index);
      return msg;
    endfunction

    // a dropped ack leaves the line busy, so a later request to it must still wait
    task bogus_acks(line_t line, ack_msg_t acks[$]);
      int index = model.lines[line].index;
      foreach (acks[i]) begin
        acks[i].index = 6'(index);
        send_bad_ack(acks[i], 0);
      end
      for (int a = 56; a < 64; a++)
        if (!agents.has_pending(agent_t'(a), line)) begin
          void'(issue(agent_t'(a), OP_READ_SHARED, line));
          break;
        end
      cycles(80);
    endtask

    // a miss in a set of four held ways takes a victim, whose owner then sends the given bad ack
    task victim_acks(int set, agent_t requester, ack_msg_t ack);
      for (int t = 0; t < 4; t++)
        agents.hold_line[line_at(0, set, 2 + t)] = 1;
      void'(issue(requester, OP_READ_SHARED, line_at(0, set, 7)));
      wait_done(requester, line_at(0, set, 7));
      for (int t = 0; t < 4; t++) begin
        line_t line = line_at(0, set, 2 + t);
        if (model.line_snooped(line)) begin
          ack_msg_t bad[$];
          bad.push_back(ack);
          bad[0].sender = agent_t'(ack.sender + t);
          bogus_acks(line, bad);
        end
      end
      for (int t = 0; t < 4; t++)
        agents.hold_line[line_at(0, set, 2 + t)] = 0;
    endtask

    task test_malformed();
      line_t    line;
      int       idle_index;
      ack_msg_t ack;
      agents.write_percent = 40;
      make_pool(2'b11, 20, 4, 3);
      random_mix(32, 30, 0);
      clear_counters();

      tb_note("malformed: requests");
      for (int i = 0; i < 120; i++) begin
        request_msg_t msg = good_request(agent_t'($urandom_range(63)), line_at(i % 2, 30 + i % 7, 3));
        case (i % 6)
          0: msg.parity = !msg.parity;
          1: begin
            msg.reserved[$urandom_range(18)] = 1'b1;
            msg = seal_request(msg);
          end
          2: begin
            msg.opcode = (i % 12 == 2) ? 4'd0 : 4'($urandom_range(15, 6));
            msg = seal_request(msg);
          end
          3: begin
            msg.line[2:0] = slice_id ^ 3'($urandom_range(7, 1));
            msg = seal_request(msg);
          end
          4: begin
            msg.reserved = 19'($urandom) | 19'd1;
            msg.parity = !msg.parity;
          end
          default: begin
            msg.opcode = 4'd0;
            msg.line[2:0] = ~slice_id;
            msg = seal_request(msg);
          end
        endcase
        issue_bad(msg);
        if (i % 10 == 0)
          run_traffic(20);
      end
      wait_accepted();
      settle();

      tb_note("malformed: acks against invalidation, forward and eviction entries");
      line = line_at(0, 50, 2);
      share(line, 1, 2);
      agents.hold_line[line] = 1;
      watchdog_paused = 1;
      void'(issue(3, OP_READ_UNIQUE, line));
      wait_snooped(line);
      begin
        ack_msg_t bad[$];
        ack_msg_t msg;
        msg = ack_for(ACK_INV, 0, 1, 0);
        msg.reserved[$urandom_range(21)] = 1'b1;
        bad.push_back(ack_for(ACK_FWD, 0, 1, 0));
        bad.push_back(ack_for(ACK_WB, 1, 1, 0));
        bad.push_back(ack_for(ACK_FWD, 1, 2, 0));
        bogus_acks(line, bad);
        send_bad_ack(seal_ack(msg), 1);
        msg = ack_for(ACK_INV, 0, 2, model.lines[line].index);
        msg = seal_ack(msg);
        msg.parity = !msg.parity;
        send_bad_ack(msg, 1);
        msg = ack_for(2'd0, 0, 2, model.lines[line].index);
        send_bad_ack(seal_ack(msg), 1);
        msg = ack_for(ACK_INV, 1, 2, model.lines[line].index);
        send_bad_ack(seal_ack(msg), 1);
        msg = ack_for(ACK_INV, 0, 2, table_entries < 64 ? table_entries : 0);
        send_bad_ack(seal_ack(msg), table_entries >= 64);
        idle_index = (model.lines[line].index + 1) % table_entries;
        send_bad_ack(ack_for(ACK_INV, 0, 2, idle_index), 0);
        cycles(80);
        if (model.lines[line].busy_request == null || !model.lines[line].busy_request.busy)
          tb_fail("bench lost the held request");
      end
      agents.hold_line[line] = 0;
      wait_quiet();

      line = line_at(1, 51, 2);
      hold_forward(4, line, 1, 5);
      begin
        ack_msg_t bad[$];
        bad.push_back(ack_for(ACK_INV, 0, 4, 0));
        bad.push_back(ack_for(ACK_FWD, 0, 6, 0));
        bad.push_back(ack_for(ACK_WB, 0, 7, 0));
        bogus_acks(line, bad);
      end
      agents.hold_line[line] = 0;
      wait_quiet();

      for (int t = 0; t < 4; t++)
        own(agent_t'(8 + t), line_at(0, 52, 2 + t), 0);
      victim_acks(52, 13, ack_for(ACK_FWD, 0, 8, 0));
      watchdog_paused = 0;
      settle();

      tb_note("malformed: acks to a stable entry, a dirty InvAck, a WbAck to an eviction of shared lines");
      line = line_at(1, 53, 2);
      hold_forward(14, line, 0, 15);
      watchdog_paused = 1;
      for (int a = 20; a < 26; a++)
        void'(issue(agent_t'(a), OP_READ_SHARED, line));
      wait_accepted();
      cycles(20);
      begin
        int index = model.lines[line].index;
        agents.hold_line[line] = 0;
        cycles(3);

        // the entry now waits for no ack while its chain replays
        send_bad_ack(ack_for(ACK_FWD, 0, 14, index), 0);
        send_bad_ack(ack_for(ACK_INV, 0, 20, index), 0);
      end
      wait_quiet();

      for (int t = 0; t < 4; t++)
        share(line_at(0, 54, 2 + t), agent_t'(30 + t), agent_t'(40 + t));
      ack = ack_for(ACK_WB, 1, 30, 0);
      ack.buffer = 10'd1;
      victim_acks(54, 16, ack);
      watchdog_paused = 0;
      settle();
    endtask

    // data through M, forward, evict and reread; the writeback race; a clean-dropped owner
    task test_races();
      line_t line;
      agents.write_percent = 100;
      tb_note("races: data through M, forward, evict and reread");
      set_memory_latency(40, 120);
      for (int round = 0; round < 6; round++) begin
        line = line_at(round[0], 70 + round, 2);
        own(1, line, 1);
        void'(issue(2, OP_READ_SHARED, line));
        wait_done(2, line);
        void'(issue(1, OP_EVICT, line));
        void'(issue(2, OP_EVICT, line));
        wait_done(2, line);
        mem_low_left = 60;
        void'(issue(3, OP_READ_SHARED, line));
        wait_done(3, line);
        void'(issue(4, OP_READ_UNIQUE, line));
        wait_done(4, line);
        wait_quiet();
      end
      settle();

      tb_note("races: writeback crossing a forward with slow memory");
      for (int round = 0; round < 8; round++) begin
        line = line_at(round[0], 80 + round, 2);
        own(1, line, 1);
        mem_low_left = 150;
        if (round[1]) begin
          void'(issue(2, round[2] ? OP_READ_UNIQUE : OP_READ_SHARED, line));
          void'(issue(1, OP_WRITEBACK, line));
        end else begin
          void'(issue(1, OP_WRITEBACK, line));
          void'(issue(2, round[2] ? OP_READ_UNIQUE : OP_READ_SHARED, line));
        end
        wait_quiet();
      end
      settle();

      tb_note("races: an owner that dropped a clean line");
      agents.write_percent = 0;
      for (int round = 0; round < 4; round++) begin
        line = line_at(round[0], 90 + round, 2);
        own(1, line, 0);
        void'(issue(2, round[1] ? OP_READ_UNIQUE : OP_READ_SHARED, line));
        void'(issue(1, OP_EVICT, line));
        wait_quiet();
      end

      tb_note("races: a snoop that reaches a granted reader before its data");
      set_memory_latency(150, 200);
      for (int round = 0; round < 4; round++) begin
        line = line_at(round[0], 95 + round, 2);
        agents.write_percent = round[1] ? 100 : 0;
        void'(issue(1, OP_READ_SHARED, line));
        void'(issue(2, round[0] ? OP_READ_UNIQUE : OP_READ_SHARED, line));
        void'(issue(3, OP_READ_UNIQUE, line));
        wait_quiet();
      end
      settle();

      tb_note("races: an eviction freed while the next read of its line is in flight");
      agents.ack_delay_max = 0;
      clear_counters();
      for (int round = 0; round < 16; round++) begin
        bit    bank = round[0];
        line_t lines[5];
        line_t victim;
        bit    found = 0;
        for (int t = 0; t < 5; t++)
          lines[t] = line_at(bank, 248 + round % 8, 70 + 5 * (round / 8) + t);
        for (int t = 0; t < 4; t++)
          own(agent_t'(t + 1), lines[t], round[1]);
        watchdog_paused = 1;
        for (int t = 0; t < 4; t++)
          agents.hold_line[lines[t]] = 1;
        void'(issue(5, OP_READ_SHARED, lines[4]));

        // find the victim by its held ack
        while (!found) begin
          @(step_done);
          for (int t = 0; t < 4; t++)
            if (agents.acks_waiting(lines[t]) != 0) begin
              victim = lines[t];
              found = 1;
            end
        end

        // release the last ack of the eviction a few cycles after the read behind it
        void'(issue(6, OP_READ_SHARED, victim));
        cycles(round / 2);
        for (int t = 0; t < 4; t++)
          agents.hold_line[lines[t]] = 0;
        watchdog_paused = 0;
        wait_done(6, victim, 400);
        wait_quiet();
      end
      settle(-1, 1);

      tb_note("races: random traffic with slow memory");
      agents.write_percent = 60;
      set_memory_latency(10, 150);
      mem_ready_percent = 70;
      make_pool(2'b11, 100, 4, 2);
      random_mix(32, 40, 4);
      agents.ack_delay_max = 10;
      watchdog_cycles = 6000;
      traffic_percent = 60;
      run_gapped_traffic(3000);
      traffic_percent = 100;
      settle();
    endtask

    // resets alone, together, in mid-traffic and at minimum length
    task test_resets();
      agents.write_percent = 50;
      make_pool(2'b11, 10, 8, 3);
      random_mix(40, 30, 3);
      pulse_credits_in_reset = 1;
      for (int round = 0; round < 4; round++) begin
        request_msg_t msg;
        tb_note($sformatf("resets: core reset in mid-traffic, round %0d", round));
        start_traffic(100000);
        cycles(200 + $urandom_range(300));
        fork
          pulse_core_reset(round == 3 ? 40 : 0);
        join_none
        @(step_done);
        while (pins.rst_n)
          @(step_done);
        stop_traffic();
        while (!pins.rst_n)
          @(step_done);

        // the first request goes in the first cycle that req_ready is high
        msg = issue(agent_t'(round), OP_READ_SHARED, line_at(0, 3, 9));
        wait_init();
        @(step_done);
        if (model.requests != 1)
          tb_fail("the request offered when req_ready rose was not accepted at once");
        expect_register(REG_CTRL, 0, "CTRL after core reset");
        expect_register(REG_REQUESTS, 1, "REQUESTS after core reset");
        wait_done(msg.requester, msg.line);
        set_slice(3'(round * 3 + 1));
        make_pool(2'b11, 10, 8, 3);
        start_traffic(600);
        finish_traffic();
        settle();
      end

      tb_note("resets: AHB-Lite reset alone in mid-traffic");
      clear_counters();
      for (int round = 0; round < 3; round++) begin
        start_traffic(1500);
        fork
          begin
            bit [31:0] value;
            bit        error;
            bit        done;
            bit        undecoded;
            ahb_access(0, REG_REQUESTS, 0, value, error, done, undecoded);
          end
        join_none
        #(HCLK_PERIOD * (2 + round));
        pulse_ahb_reset(round);
        write_until_ok(REG_CTRL, 32'(slice_id));
        finish_traffic();
      end
      settle();

      tb_note("resets: both resets together at minimum length");
      for (int round = 0; round < 2; round++) begin
        start_traffic(100000);
        cycles(300);
        fork
          pulse_core_reset();
          pulse_ahb_reset();
        join
        stop_traffic();
        write_until_ok(REG_CTRL, 32'd5);
        slice_id = 5;
        expect_register(REG_CTRL, 5, "CTRL after both resets");
        wait_init();
        make_pool(2'b11, 10, 8, 3);
        run_traffic(500);
        settle();
      end

      tb_note("resets: core reset again during initialization");
      pulse_core_reset();
      cycles(100);
      pulse_core_reset();
      wait_init();
      set_slice(6);
      make_pool(2'b11, 10, 8, 3);
      run_traffic(400);
      pulse_credits_in_reset = 0;
      settle();
    endtask

    // resets in each cycle of a register access
    task access_with_reset(bit core, bit ahb, int delay_steps, bit write);
      ahb_cmd_t    cmds[$];
      ahb_result_t results[$];
      realtime     reset_time;
      bit [2:0]    old_id = slice_id;
      bit [2:0]    new_id = write ? ~slice_id : slice_id;
      bit [31:0]   value;

      // a write of the complement shows a partial update in every bit
      cmds.push_back(ahb_command(write, REG_CTRL, 32'(new_id)));
      fork
        ahb_run(cmds, results);
        begin
          #(CORE_SKEW + delay_steps * period_ns + 0.37);
          reset_time = $realtime;
          if (core)
            pins.rst_n = 1'b0;
          if (ahb)
            pins.hresetn = 1'b0;
        end
      join
      if ($realtime < reset_time + reset_length())
        #(reset_time + reset_length() - $realtime);
      pins.rst_n = 1'b1;
      pins.hresetn = 1'b1;

      // an access under way at a core reset ends with ERROR, unless it ended as the reset began
      if (core && !ahb && !results[0].done)
        tb_fail("access under way at a core reset never ended");
      if (core && results[0].done && !results[0].error &&
          hclk_edges(reset_time, results[0].end_time) > CORE_RESET_OKAY_EDGES)
        tb_fail($sformatf("access ended OKAY at hclk edge %0d of a core reset (%0.2f ns)",
                          hclk_edges(reset_time, results[0].end_time), results[0].end_time - reset_time));

      // a read that ended OKAY returned a whole value, old or reset
      if (!write && results[0].done && !results[0].error && results[0].rdata !== 32'(old_id) &&
          !(core && results[0].rdata === 0))
        tb_fail($sformatf("CTRL read across a reset returned %h, expected %h or the reset value",
                          results[0].rdata, old_id));

      // a write across an AHB-Lite reset alone took effect whole or not at all, and whole when it ended OKAY
      if (write && !core) begin
        read_until_ok(REG_CTRL, value);
        if (results[0].done && !results[0].error ? value !== 32'(new_id) :
                                                   value !== 32'(old_id) && value !== 32'(new_id))
          tb_fail($sformatf("CTRL reads %h after a write of %h across hresetn, which %s, was %h", value, new_id,
                            results[0].done ? {"ended ", response_name(results[0].error)} : "was cut", old_id));
      end

      // first access right after the release
      write_until_ok(REG_CTRL, 32'd2, 24);
      if (core) begin
        slice_id = 2;
        wait_init();
      end
      expect_register(REG_CTRL, 2, "CTRL after reset and rewrite");
      write_register(REG_CTRL, 32'(slice_id));
      expect_register(REG_CTRL, 32'(slice_id), "CTRL");
    endtask

    // counter value left by one clearing write, from the request counts at its edges
    function void check_single_clear(string name, longint unsigned value, longint unsigned now,
                                     longint unsigned at_start, longint unsigned at_end);
      if (value < now - at_end || value > now - at_start)
        tb_fail($sformatf("%s reads %0d, expected %0d to %0d for one clear", name, value, now - at_end,
                          now - at_start));
    endfunction

    // hresetn alone across one register access under traffic, then the first access after release
    task ahb_reset_round(int delay_steps, int kind, bit first_write);
      ahb_cmd_t        cmds[$];
      ahb_result_t     results[$];
      ahb_result_t     first;
      longint unsigned snoops_start;
      longint unsigned snoops_release;
      bit              interrupted_done;
      bit [31:0]       value;
      int              attempts = 0;

      start_traffic(100000);
      cycles(60 + $urandom_range(40));

      // start one access: clear SNOOPS, rewrite CTRL or read REQUESTS
      case (kind)
        0: cmds.push_back(ahb_command(1, REG_SNOOPS, $urandom));
        1: cmds.push_back(ahb_command(1, REG_CTRL, 32'(slice_id)));
        default: cmds.push_back(ahb_command(0, REG_REQUESTS));
      endcase
      @(posedge pins.hclk);
      #(AHB_SKEW / 2.0);
      snoops_start = model.snoops;
      fork
        ahb_run(cmds, results);
        begin
          #(delay_steps * period_ns + 0.37);
          pins.hresetn = 1'b0;
          #(reset_length());
          snoops_release = model.snoops;
          pins.hresetn = 1'b1;
        end
      join
      interrupted_done = results[0].done;

      // offer the first access at the first hclk edge after release, again while it gets ERROR
      cmds.delete();
      if (first_write)
        cmds.push_back(ahb_command(1, REG_REQUESTS, $urandom));
      else
        cmds.push_back(ahb_command(0, REG_REQUESTS));
      do begin
        ahb_run(cmds, results, 400, attempts == 0);
        attempts++;
        if (!results[0].done)
          tb_fail($sformatf("access %0d after hresetn release never ended", attempts));
      end while (results[0].error && attempts < 6 && !bench_failed);
      if (results[0].error)
        tb_fail($sformatf("no access served in %0d tries after hresetn release", attempts));
      tb_note($sformatf("reset_access: hresetn %0d cycles into access %0d (%0s), %0s served at try %0d, edge %0d",
                        delay_steps, kind, interrupted_done ? "ended" : "cut", transfer_name(first_write),
                        attempts, edges_after_ahb_reset(results[0].address_time)));
      first = results[0];
      if (!first_write && !(first.rdata >= first.requests_presented - base_requests &&
                            first.rdata <= first.requests_end - base_requests))
        tb_fail($sformatf("first read of REQUESTS after hresetn gave %0d, expected %0d to %0d", first.rdata,
                          first.requests_presented - base_requests, first.requests_end - base_requests));
      cycles(100);
      stop_traffic();
      wait_quiet();

      // check the counts since the clear that took effect
      read_register(REG_REQUESTS, value);
      if (first_write)
        check_single_clear("REQUESTS after the first write", value, model.requests, first.requests_presented,
                           first.requests_end);
      else if (value != 32'(model.requests - base_requests))
        tb_fail($sformatf("REQUESTS reads %0d, expected %0d", value, model.requests - base_requests));
      read_register(REG_SNOOPS, value);
      if (value != 32'(model.snoops - base_snoops)) begin
        if (kind == 0)
          check_single_clear("SNOOPS after the clear under hresetn", value, model.snoops, snoops_start,
                             snoops_release);
        else
          tb_fail($sformatf("SNOOPS reads %0d, expected %0d", value, model.snoops - base_snoops));
      end
      write_register(REG_REQUESTS, $urandom);
      write_register(REG_SNOOPS, $urandom);
      base_requests = model.requests;
      base_snoops = model.snoops;
      settle();
    endtask

    // first OKAY after an hresetn release, counted over the rounds of the release sweep
    int first_ok_rounds[int];
    int late_rounds = 0;

    // offer one transfer back to back until it is served, and note the first OKAY after the release
    task offer_until_ok(ahb_cmd_t cmd, output ahb_result_t result, inout int ok_edge, inout int past_window,
                        inout bit late);
      ahb_cmd_t    cmds[$];
      ahb_result_t results[$];
      cmds.push_back(cmd);
      for (int tries = 0; tries < 6; tries++) begin
        int at_edge;
        ahb_run(cmds, results, 400, 1);
        result = results[0];
        if (!result.done) begin
          tb_fail($sformatf("%s of CTRL after hresetn release never ended", transfer_name(cmd.write)));
          return;
        end
        at_edge = edges_after_ahb_reset(result.address_time);
        if (at_edge > AHB_RESET_EDGES_LATE && past_window == 0)
          past_window = at_edge;
        if (result.error && at_edge == AHB_RESET_EDGES_LATE)
          late = 1;
        if (!result.error) begin
          if (ok_edge == 0)
            ok_edge = at_edge;
          return;
        end
      end
      tb_fail($sformatf("%s of CTRL still answers ERROR after 6 tries", transfer_name(cmd.write)));
    endtask

    // One release of hresetn, alone or with rst_n, at a phase after an hclk edge. Phase 0 releases in
    // the time step of the edge after the edge has woken the bench, and phase 5.0 by a delay that ends
    // on the next edge, so a synchronizer can take either level there. The master leaves reset with
    // hresetn, so the first transfer that it can start has its address phase at the second hclk edge
    // at or after the release.
    task first_transfer_round(bit core, bit write, real phase);
      ahb_cmd_t    cmd;
      ahb_result_t first;
      ahb_result_t result;
      bit [2:0]    old_id;
      bit [2:0]    new_id;
      int          first_edge;
      int          ok_edge = 0;
      int          past_window = 0;
      bit          late = 0;
      string       resets;
      string       retry;

      // assert the resets just after an hclk edge and hold them past the minimum length
      @(posedge pins.hclk);
      #(AHB_SKEW / 2.0);
      if (core)
        pins.rst_n = 1'b0;
      pins.hresetn = 1'b0;
      repeat (int'($ceil(reset_length() / HCLK_PERIOD)) + 1) @(posedge pins.hclk);
      if (phase > 0.0)
        #(phase);
      pins.rst_n = 1'b1;
      pins.hresetn = 1'b1;
      old_id = slice_id;
      new_id = ~slice_id;

      // drive the first NONSEQ after the first edge
      #((phase > 0.0 && phase < HCLK_PERIOD ? HCLK_PERIOD - phase : 0.0) + AHB_SKEW);
      cmd = ahb_command(write, REG_CTRL, 32'(new_id));
      begin
        ahb_cmd_t    cmds[$];
        ahb_result_t results[$];
        cmds.push_back(cmd);
        ahb_run(cmds, results, 400, 1);
        first = results[0];
      end
      if (!first.done) begin
        tb_fail($sformatf("first %s of CTRL after hresetn release never ended", transfer_name(write)));
        return;
      end
      first_edge = edges_after_ahb_reset(first.address_time);
      if (first_edge != 2)
        tb_fail($sformatf("first transfer after hresetn release had its address phase at hclk edge %0d",
                          first_edge));
      if (!first.error)
        ok_edge = first_edge;

      // a write that ended ERROR left CTRL as it was, one that ended OKAY took effect
      if (write) begin
        offer_until_ok(ahb_command(0, REG_CTRL), result, ok_edge, past_window, late);
        if (result.rdata !== (first.error ? 32'(old_id) : 32'(new_id)))
          tb_fail($sformatf("CTRL reads %h after a first write of %h that ended %s, was %h", result.rdata, new_id,
                            response_name(first.error), old_id));
        if (first.error) begin
          offer_until_ok(cmd, result, ok_edge, past_window, late);
          expect_register(REG_CTRL, 32'(new_id), "CTRL after the write was tried again");
        end
        slice_id = new_id;
      end else begin
        result = first;
        if (first.error)
          offer_until_ok(cmd, result, ok_edge, past_window, late);
        if (result.rdata !== 32'(old_id))
          tb_fail($sformatf("CTRL read served after hresetn release returned %h, expected %h", result.rdata,
                            old_id));
      end
      if (bench_failed)
        return;

      // the first OKAY lies past the reset window and no later than the first try beyond it
      resets = core ? "hresetn and rst_n" : "hresetn";
      retry = late ? "ERROR at edge 5, " : "";
      tb_note($sformatf("reset_access: %s released %0.3f ns after an hclk edge, first %s at edge %0d %s, %s%s %0d",
                        resets, phase, transfer_name(write), first_edge, response_name(first.error), retry,
                        "first OKAY at edge", ok_edge));
      if (ok_edge <= AHB_RESET_EDGES)
        tb_fail($sformatf("first OKAY after hresetn release at hclk edge %0d", ok_edge));
      if (past_window != 0 && ok_edge > past_window)
        tb_fail($sformatf("first OKAY at hclk edge %0d, after a try at edge %0d past the reset window", ok_edge,
                          past_window));
      if (first_ok_rounds.exists(ok_edge))
        first_ok_rounds[ok_edge]++;
      else
        first_ok_rounds[ok_edge] = 1;
      late_rounds += late;
      if (core)
        wait_init();
    endtask

    task test_reset_access();
      agents.write_percent = 50;
      for (int kind = 0; kind < 3; kind++) begin
        tb_note($sformatf("reset_access: %s reset across a register access",
                          kind == 0 ? "core" : kind == 1 ? "AHB-Lite" : "both"));
        for (int delay = 0; delay < 32; delay += (kind == 2 ? 3 : 1))
          access_with_reset(kind != 1, kind != 0, delay, delay % 2 == 0);
      end

      tb_note("reset_access: register accesses during a core reset");
      for (int round = 0; round < 2; round++) begin
        ahb_cmd_t    cmds[$];
        ahb_result_t results[$];
        bit [2:0]    id = slice_id;
        cmds.push_back(ahb_command(1, REG_CTRL, 32'(~slice_id)));
        cmds.push_back(ahb_command(0, REG_CTRL));
        cmds.push_back(ahb_command(0, REG_STATUS));
        cmds.push_back(ahb_command(1, REG_REQUESTS, $urandom));
        cmds.push_back(ahb_command(0, REG_REQUESTS));
        fork
          pulse_core_reset(3 * core_reset_cycles());
          begin
            while (pins.rst_n)
              @(posedge pins.hclk);
            repeat (CORE_RESET_OKAY_EDGES + round) @(posedge pins.hclk);
            ahb_run(cmds, results);
          end
        join
        foreach (results[i])
          if (!results[i].done || !results[i].error)
            tb_fail($sformatf("transfer %0d to %h during a core reset ended with done %0d, ERROR %0d", i,
                              cmds[i].addr, results[i].done, results[i].error));
        wait_init();
        expect_register(REG_CTRL, 32'(slice_id), "CTRL after a core reset");
        set_slice(id);
      end

      tb_note("reset_access: first transfer after hresetn release over the release phase");
      first_ok_rounds.delete();
      late_rounds = 0;
      for (int point = 0; point < 14; point++) begin
        real phase = point == 0 ? 0.0 : point == 1 ? 0.001 : point == 12 ? HCLK_PERIOD - 0.001 :
                     point == 13 ? HCLK_PERIOD : 0.5 * point - 0.75;
        for (int kind = 0; kind < 4; kind++)
          first_transfer_round(kind[1], kind[0], phase);
      end
      foreach (first_ok_rounds[at_edge])
        tb_note($sformatf("reset_access: first OKAY at hclk edge %0d in %0d rounds", at_edge,
                          first_ok_rounds[at_edge]));
      tb_note($sformatf("reset_access: ERROR at hclk edge %0d in %0d of 56 rounds", AHB_RESET_EDGES_LATE,
                        late_rounds));
      set_slice(slice_id);

      tb_note("reset_access: IDLE and BUSY transfers while the slave leaves reset");
      for (int round = 0; round < 4; round++) begin
        ahb_cmd_t    cmds[$];
        ahb_result_t results[$];
        bit [31:0]   value;
        pulse_ahb_reset(round);
        cmds.push_back(ahb_command(1, REG_CTRL, 32'(~slice_id), round[0] ? 2'b01 : 2'b00));
        cmds.push_back(ahb_command(0, REG_CTRL, 0, round[0] ? 2'b00 : 2'b01));
        cmds.push_back(ahb_command(1, REG_CTRL, 32'(~slice_id), 2'b10, 3'b010, 0));
        cmds.push_back(ahb_command(0, REG_CTRL));
        @(posedge pins.hclk);
        #(AHB_SKEW);
        ahb_run(cmds, results, 400, 1);
        for (int i = 0; i < 3; i++)
          if (!results[i].done || results[i].error || results[i].waits != 0)
            tb_fail($sformatf("IDLE, BUSY or unselected transfer %0d after hresetn release: done %0d, ERROR %0d",
                              i, results[i].done, results[i].error));
        if (!results[3].error && results[3].rdata !== 32'(slice_id))
          tb_fail($sformatf("CTRL reads %h after IDLE and BUSY writes, expected %h", results[3].rdata, slice_id));
        read_until_ok(REG_CTRL, value);
        if (value !== 32'(slice_id))
          tb_fail($sformatf("CTRL reads %h after IDLE and BUSY writes, expected %h", value, slice_id));
      end

      tb_note("reset_access: AHB-Lite reset in each core cycle of an access under traffic");
      make_pool(2'b11, 10, 4, 3);
      clear_counters();
      for (int delay = 0; delay < 36; delay++)
        ahb_reset_round(delay, delay % 3, delay % 2 == 0);

      make_pool(2'b11, 10, 4, 3);
      run_traffic(300);
      settle();
    endtask

    // AHB-Lite transfers: back to back, IDLE and BUSY, errors, every register
    task test_ahb();
      ahb_cmd_t    cmds[$];
      ahb_result_t results[$];
      bit [31:0]   expected[$];
      agents.write_percent = 50;
      make_pool(2'b11, 30, 4, 3);
      random_mix(32, 30, 0);
      run_traffic(600);
      settle();

      tb_note("ahb: back-to-back reads of every register");
      cmds.delete();
      expected.delete();
      cmds.push_back(ahb_command(0, REG_CTRL));
      expected.push_back(32'(slice_id));
      cmds.push_back(ahb_command(0, REG_STATUS));
      expected.push_back(32'h40);
      cmds.push_back(ahb_command(0, REG_REQUESTS, 0, 2'b11));
      expected.push_back(32'(model.requests - base_requests));
      cmds.push_back(ahb_command(0, REG_SNOOPS, 0, 2'b11));
      expected.push_back(32'(model.snoops - base_snoops));
      cmds.push_back(ahb_command(0, 12'h00C));
      expected.push_back(0);
      cmds.push_back(ahb_command(0, REG_RESPONSES));
      expected.push_back(32'(model.responses - base_responses));
      cmds.push_back(ahb_command(0, 12'h0, 0, 2'b00));
      expected.push_back(0);
      cmds.push_back(ahb_command(0, REG_MEMORY));
      expected.push_back(32'(model.memory_requests - base_memory));
      cmds.push_back(ahb_command(0, REG_ACKS, 0, 2'b01));
      expected.push_back(0);
      cmds.push_back(ahb_command(0, REG_ACKS, 0, 2'b10));
      expected.push_back(32'(model.acks - base_acks));
      cmds.push_back(ahb_command(0, 12'h0FC));
      expected.push_back(0);
      cmds.push_back(ahb_command(0, 12'hFFC));
      expected.push_back(0);
      cmds.push_back(ahb_command(1, REG_REQUESTS, 0, 2'b10, 3'b010, 0));
      expected.push_back(0);
      ahb_run(cmds, results);
      foreach (cmds[i]) begin
        if (!results[i].done || results[i].error)
          tb_fail($sformatf("transfer %0d to %h failed", i, cmds[i].addr));
        if (real_transfer(cmds[i]) && !cmds[i].write && results[i].rdata !== expected[i])
          tb_fail($sformatf("transfer %0d reads %h at %h, expected %h", i, results[i].rdata, cmds[i].addr,
                            expected[i]));
      end
      if (cmds.size() != results.size())
        tb_fail("lost AHB results");

      tb_note("ahb: writes, read-only and unlisted registers");
      cmds.delete();
      cmds.push_back(ahb_command(1, REG_CTRL, 32'hFFFF_FFF8 | 32'(slice_id ^ 3'd5)));
      cmds.push_back(ahb_command(0, REG_CTRL));
      cmds.push_back(ahb_command(1, REG_STATUS, 32'hFFFF_FFFF));
      cmds.push_back(ahb_command(0, REG_STATUS));
      cmds.push_back(ahb_command(1, 12'h100, 32'h1234_5678));
      cmds.push_back(ahb_command(0, 12'h100));
      cmds.push_back(ahb_command(1, REG_CTRL, 32'(slice_id), 2'b11));
      cmds.push_back(ahb_command(0, REG_CTRL, 0, 2'b11));
      ahb_run(cmds, results);
      foreach (results[i])
        if (!results[i].done || results[i].error)
          tb_fail($sformatf("transfer %0d to %h failed", i, cmds[i].addr));
      if (results[1].rdata !== 32'(slice_id ^ 3'd5) || results[3].rdata !== 32'h40 || results[5].rdata !== 0 ||
          results[7].rdata !== 32'(slice_id))
        tb_fail($sformatf("write sequence read %h %h %h %h", results[1].rdata, results[3].rdata,
                          results[5].rdata, results[7].rdata));

      tb_note("ahb: ERROR responses for sizes and alignment");
      cmds.delete();
      cmds.push_back(ahb_command(1, REG_CTRL, 32'd6, 2'b10, 3'b000));
      cmds.push_back(ahb_command(0, REG_CTRL, 0, 2'b10, 3'b001));
      cmds.push_back(ahb_command(1, REG_CTRL, 32'd6, 2'b10, 3'b011));
      cmds.push_back(ahb_command(0, 12'h001));
      cmds.push_back(ahb_command(1, 12'h002, 32'd6));
      cmds.push_back(ahb_command(0, 12'h017));
      cmds.push_back(ahb_command(0, REG_CTRL));
      ahb_run(cmds, results);
      for (int i = 0; i < 6; i++)
        if (!results[i].error)
          tb_fail($sformatf("transfer %0d of size %0d at %h was not answered with ERROR", i, cmds[i].size,
                            cmds[i].addr));
      if (results[6].error || results[6].rdata !== 32'(slice_id))
        tb_fail("a failed write changed CTRL");

      tb_note("ahb: an address phase while hready is low is ignored");
      @(posedge pins.hclk);
      #(AHB_SKEW);
      pins.hready_force = 1'b1;
      pins.hready_value = 1'b0;
      ahb_present(ahb_command(1, REG_CTRL));
      @(posedge pins.hclk);
      #(AHB_SKEW);
      pins.ahb_hwdata = 32'd7;
      pins.hready_value = 1'b1;
      ahb_idle();
      @(posedge pins.hclk);
      #(AHB_SKEW);
      pins.hready_force = 1'b0;
      repeat (30) @(posedge pins.hclk);
      expect_register(REG_CTRL, 32'(slice_id), "CTRL after an address phase with hready low");

      tb_note("ahb: counters clear on write");
      write_register(REG_ERRORS, 32'h1);
      expect_register(REG_ERRORS, 0, "ERRORS after clear");
      for (int r = 0; r < 8; r++) begin
        bit [11:0] addr = 12'h010 + 12'(4 * r);
        write_register(addr, $urandom);
        expect_register(addr, 0, $sformatf("counter at %h after clear", addr));
      end
      clear_counters();
      run_traffic(300);
      settle();
    endtask

    // run one test
    task run(string test_name, int unsigned seed);
      tb_note($sformatf("test %s, seed %0d, clk %0.3f ns, %0d table entries", test_name, seed, period_ns,
                        table_entries));
      bring_up(3'($urandom_range(7)));
      case (test_name)
        "workload":     test_workload();
        "latency":      test_latency();
        "collisions":   test_collisions();
        "chains":       test_chains();
        "victims":      test_victims();
        "full":         test_full();
        "credits":      test_credits();
        "malformed":    test_malformed();
        "races":        test_races();
        "resets":       test_resets();
        "reset_access": test_reset_access();
        "ahb":          test_ahb();
        default:        tb_fail($sformatf("unknown test %s", test_name));
      endcase
      if (!bench_failed) begin
        tb_note($sformatf("%s: %0d requests, %0d snoops, %0d responses, %0d memory requests checked", test_name,
                          accepted, model.snoops, model.responses, model.memory_requests));
        $display("BENCH PASS");
      end
      $finish;
    endtask
  endclass

endpackage

module plankton_dir_tb;

  import dir_tb_pkg::*;
  import dir_tb_bench_pkg::*;

  dir_tb_pins  pins ();
  dir_bench    bench;
  real         period_ns = 1.25;
  string       test_name = "workload";
  int unsigned seed = 1;

  `include "dir_tb_dut.svh"

  // run options
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 1.25;
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    verbose = $test$plusargs("trace");
    void'($urandom(seed));
    bench = new(pins, dir_pkg::TT_ENTRIES, period_ns);
    fork
      bench.ahb_server();
    join_none
    #(0.01);
    bench.run(test_name, seed);
  end

  // clocks
  initial begin
    #(period_ns / 2.0);
    pins.clk = 1'b1;
    forever #(period_ns / 2.0) pins.clk = !pins.clk;
  end

  initial begin
    #(HCLK_OFFSET);
    pins.hclk = 1'b1;
    forever #(HCLK_PERIOD / 2.0) pins.hclk = !pins.hclk;
  end

  // one bench cycle between clk edges
  always @(negedge pins.clk)
    if (bench != null)
      bench.cycle_step();

  // reset edges for the register checks
  always @(posedge pins.hresetn)
    if (bench != null)
      bench.hresetn_rise_time = $realtime;

  always @(posedge pins.rst_n)
    if (bench != null)
      bench.rst_n_rise_time = $realtime;

  always @(negedge pins.rst_n)
    if (bench != null)
      bench.rst_n_fall_time = $realtime;

  always @(posedge pins.hclk)
    if (bench != null)
      bench.hclk_edge_in_reset();

  always @(negedge pins.hclk)
    if (bench != null)
      bench.check_ready_in_reset();

  // watchdog in simulated time
  initial begin
    #(2.0e6);
    tb_fail("simulated time limit reached");
  end

endmodule
