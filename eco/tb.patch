--- tb/dir_ref_model.sv
+++ tb/dir_ref_model.sv
@@ -13,6 +13,8 @@
   localparam int DIR_S = 1;
   localparam int DIR_O = 2;
 
+  localparam bit [5:0] THRESHOLD_RESET = 6'd24;
+
   class request_record;
     int unsigned     serial;
     bit [3:0]        opcode;
@@ -90,6 +92,7 @@
     request_record   by_key[bit [15:0]];
     line_record      by_set[bit [8:0]][$];
     int unsigned     serial;
+    bit [5:0]        replay_threshold;
 
     // event totals since reset
     longint unsigned requests;
@@ -113,6 +116,7 @@
       by_key.delete();
       by_set.delete();
       serial = 0;
+      replay_threshold = THRESHOLD_RESET;
       requests = 0;
       malformed = 0;
       wellformed = 0;
@@ -124,6 +128,22 @@
       evictions = 0;
     endfunction
 
+    // CTRL as read back: SLICE_ID in 2:0, REPLAY_THRESHOLD in 13:8, other bits 0
+    function bit [31:0] control_word(bit [2:0] slice);
+      return {18'd0, replay_threshold, 5'd0, slice};
+    endfunction
+
+    // a CTRL write sets both fields, so a write of the slice number alone clears the threshold
+    function void write_control(bit [31:0] data);
+      replay_threshold = data[13:8];
+    endfunction
+
+    // the bank's choice when a replay and a new request can both be granted; round robin takes the
+    // replay only after a new request was the bank's last grant
+    function bit replay_wins(int occupancy, bit last_grant_replay);
+      return occupancy >= replay_threshold || !last_grant_replay;
+    endfunction
+
     function line_record get_line(line_t line);
       if (!lines.exists(line)) begin
         line_record record = new(line);
--- tb/plankton_dir_tb.sv
+++ tb/plankton_dir_tb.sv
@@ -928,10 +928,34 @@
       return count > 64'hFFFF ? 16'hFFFF : 16'(count);
     endfunction
 
+    // CTRL as the test intends it, with the threshold kept
+    function bit [31:0] ctrl_value();
+      return model.control_word(slice_id);
+    endfunction
+
+    // random reserved bits, which a write ignores
+    function bit [31:0] ctrl_write_value(bit [2:0] id);
+      return ($urandom & 32'hFFFF_C0F8) | model.control_word(id);
+    endfunction
+
     task set_slice(bit [2:0] id);
-      write_register(REG_CTRL, {$urandom, 3'b000} | 32'(id));
+      write_register(REG_CTRL, ctrl_write_value(id));
       slice_id = id;
-      expect_register(REG_CTRL, 32'(id), "CTRL");
+      expect_register(REG_CTRL, ctrl_value(), "CTRL");
+    endtask
+
+    // a CTRL write of the slice number alone, which clears the threshold
+    task write_slice_alone();
+      write_register(REG_CTRL, 32'(slice_id));
+      model.write_control(32'(slice_id));
+      expect_register(REG_CTRL, 32'(slice_id), "CTRL after a write of SLICE_ID alone");
+    endtask
+
+    task set_threshold(bit [5:0] threshold);
+      bit [31:0] value = ($urandom & 32'hFFFF_C0F8) | {18'd0, threshold, 5'd0, slice_id};
+      write_register(REG_CTRL, value);
+      model.write_control(value);
+      expect_register(REG_CTRL, ctrl_value(), "CTRL after a threshold write");
     endtask
 
     // model counts at the last clear of the registers
@@ -965,7 +989,7 @@
       bit [31:0]       replayed;
       bit [31:0]       cancelled;
       longint unsigned new_lookups = model.wellformed - base_wellformed;
-      expect_register(REG_CTRL, 32'(slice_id), "CTRL");
+      expect_register(REG_CTRL, ctrl_value(), "CTRL");
       expect_register(REG_STATUS, 32'h0000_0040, "STATUS");
       expect_register(REG_ERRORS, {saturate(model.acks_dropped - base_dropped),
                                    saturate(model.malformed - base_malformed)}, "ERRORS");
@@ -1081,9 +1105,9 @@
       #(AHB_SKEW / 2.0);
       pins.hresetn = 1'b1;
       release_core_reset();
-      write_until_ok(REG_CTRL, {$urandom, 3'b000} | 32'(id));
+      write_until_ok(REG_CTRL, ctrl_write_value(id));
       slice_id = id;
-      expect_register(REG_CTRL, 32'(id), "CTRL");
+      expect_register(REG_CTRL, ctrl_value(), "CTRL");
       wait_init();
       expect_register(REG_STATUS, 32'h0000_0040, "STATUS after initialization");
     endtask
@@ -2151,7 +2175,7 @@
         @(step_done);
         if (model.requests != 1)
           tb_fail("the request offered when req_ready rose was not accepted at once");
-        expect_register(REG_CTRL, 0, "CTRL after core reset");
+        expect_register(REG_CTRL, 32'(THRESHOLD_RESET) << 8, "CTRL after core reset");
         expect_register(REG_REQUESTS, 1, "REQUESTS after core reset");
         wait_done(msg.requester, msg.line);
         set_slice(3'(round * 3 + 1));
@@ -2176,7 +2200,7 @@
         join_none
         #(HCLK_PERIOD * (2 + round));
         pulse_ahb_reset(round);
-        write_until_ok(REG_CTRL, 32'(slice_id));
+        write_until_ok(REG_CTRL, ctrl_value());
         finish_traffic();
       end
       settle();
@@ -2190,9 +2214,9 @@
           pulse_ahb_reset();
         join
         stop_traffic();
-        write_until_ok(REG_CTRL, 32'd5);
+        write_until_ok(REG_CTRL, model.control_word(5));
         slice_id = 5;
-        expect_register(REG_CTRL, 5, "CTRL after both resets");
+        expect_register(REG_CTRL, ctrl_value(), "CTRL after both resets");
         wait_init();
         make_pool(2'b11, 10, 8, 3);
         run_traffic(500);
@@ -2216,12 +2240,12 @@
       ahb_cmd_t    cmds[$];
       ahb_result_t results[$];
       realtime     reset_time;
-      bit [2:0]    old_id = slice_id;
-      bit [2:0]    new_id = write ? ~slice_id : slice_id;
+      bit [31:0]   old_word = ctrl_value();
+      bit [31:0]   new_word = model.control_word(write ? ~slice_id : slice_id);
       bit [31:0]   value;
 
       // a write of the complement shows a partial update in every bit
-      cmds.push_back(ahb_command(write, REG_CTRL, 32'(new_id)));
+      cmds.push_back(ahb_command(write, REG_CTRL, new_word));
       fork
         ahb_run(cmds, results);
         begin
@@ -2247,29 +2271,29 @@
                           hclk_edges(reset_time, results[0].end_time), results[0].end_time - reset_time));
 
       // a read that ended OKAY returned a whole value, old or reset
-      if (!write && results[0].done && !results[0].error && results[0].rdata !== 32'(old_id) &&
-          !(core && results[0].rdata === 0))
+      if (!write && results[0].done && !results[0].error && results[0].rdata !== old_word &&
+          !(core && results[0].rdata === 32'(THRESHOLD_RESET) << 8))
         tb_fail($sformatf("CTRL read across a reset returned %h, expected %h or the reset value",
-                          results[0].rdata, old_id));
+                          results[0].rdata, old_word));
 
       // a write across an AHB-Lite reset alone took effect whole or not at all, and whole when it ended OKAY
       if (write && !core) begin
         read_until_ok(REG_CTRL, value);
-        if (results[0].done && !results[0].error ? value !== 32'(new_id) :
-                                                   value !== 32'(old_id) && value !== 32'(new_id))
-          tb_fail($sformatf("CTRL reads %h after a write of %h across hresetn, which %s, was %h", value, new_id,
-                            results[0].done ? {"ended ", response_name(results[0].error)} : "was cut", old_id));
+        if (results[0].done && !results[0].error ? value !== new_word :
+                                                   value !== old_word && value !== new_word)
+          tb_fail($sformatf("CTRL reads %h after a write of %h across hresetn, which %s, was %h", value, new_word,
+                            results[0].done ? {"ended ", response_name(results[0].error)} : "was cut", old_word));
       end
 
       // first access right after the release
-      write_until_ok(REG_CTRL, 32'd2, 24);
+      write_until_ok(REG_CTRL, model.control_word(2), 24);
       if (core) begin
         slice_id = 2;
         wait_init();
       end
-      expect_register(REG_CTRL, 2, "CTRL after reset and rewrite");
-      write_register(REG_CTRL, 32'(slice_id));
-      expect_register(REG_CTRL, 32'(slice_id), "CTRL");
+      expect_register(REG_CTRL, model.control_word(2), "CTRL after reset and rewrite");
+      write_register(REG_CTRL, ctrl_value());
+      expect_register(REG_CTRL, ctrl_value(), "CTRL");
     endtask
 
     // counter value left by one clearing write, from the request counts at its edges
@@ -2297,7 +2321,7 @@
       // start one access: clear SNOOPS, rewrite CTRL or read REQUESTS
       case (kind)
         0: cmds.push_back(ahb_command(1, REG_SNOOPS, $urandom));
-        1: cmds.push_back(ahb_command(1, REG_CTRL, 32'(slice_id)));
+        1: cmds.push_back(ahb_command(1, REG_CTRL, ctrl_value()));
         default: cmds.push_back(ahb_command(0, REG_REQUESTS));
       endcase
       @(posedge pins.hclk);
@@ -2429,7 +2453,7 @@
 
       // drive the first NONSEQ after the first edge
       #((phase > 0.0 && phase < HCLK_PERIOD ? HCLK_PERIOD - phase : 0.0) + AHB_SKEW);
-      cmd = ahb_command(write, REG_CTRL, 32'(new_id));
+      cmd = ahb_command(write, REG_CTRL, model.control_word(new_id));
       begin
         ahb_cmd_t    cmds[$];
         ahb_result_t results[$];
@@ -2451,21 +2475,21 @@
       // a write that ended ERROR left CTRL as it was, one that ended OKAY took effect
       if (write) begin
         offer_until_ok(ahb_command(0, REG_CTRL), result, ok_edge, past_window, late);
-        if (result.rdata !== (first.error ? 32'(old_id) : 32'(new_id)))
-          tb_fail($sformatf("CTRL reads %h after a first write of %h that ended %s, was %h", result.rdata, new_id,
-                            response_name(first.error), old_id));
+        if (result.rdata !== model.control_word(first.error ? old_id : new_id))
+          tb_fail($sformatf("CTRL reads %h after a first write of %h that ended %s, was %h", result.rdata,
+                            model.control_word(new_id), response_name(first.error), model.control_word(old_id)));
         if (first.error) begin
           offer_until_ok(cmd, result, ok_edge, past_window, late);
-          expect_register(REG_CTRL, 32'(new_id), "CTRL after the write was tried again");
+          expect_register(REG_CTRL, model.control_word(new_id), "CTRL after the write was tried again");
         end
         slice_id = new_id;
       end else begin
         result = first;
         if (first.error)
           offer_until_ok(cmd, result, ok_edge, past_window, late);
-        if (result.rdata !== 32'(old_id))
+        if (result.rdata !== model.control_word(old_id))
           tb_fail($sformatf("CTRL read served after hresetn release returned %h, expected %h", result.rdata,
-                            old_id));
+                            model.control_word(old_id)));
       end
       if (bench_failed)
         return;
@@ -2504,7 +2528,7 @@
         ahb_cmd_t    cmds[$];
         ahb_result_t results[$];
         bit [2:0]    id = slice_id;
-        cmds.push_back(ahb_command(1, REG_CTRL, 32'(~slice_id)));
+        cmds.push_back(ahb_command(1, REG_CTRL, model.control_word(~slice_id)));
         cmds.push_back(ahb_command(0, REG_CTRL));
         cmds.push_back(ahb_command(0, REG_STATUS));
         cmds.push_back(ahb_command(1, REG_REQUESTS, $urandom));
@@ -2523,7 +2547,7 @@
             tb_fail($sformatf("transfer %0d to %h during a core reset ended with done %0d, ERROR %0d", i,
                               cmds[i].addr, results[i].done, results[i].error));
         wait_init();
-        expect_register(REG_CTRL, 32'(slice_id), "CTRL after a core reset");
+        expect_register(REG_CTRL, ctrl_value(), "CTRL after a core reset");
         set_slice(id);
       end
 
@@ -2549,9 +2573,9 @@
         ahb_result_t results[$];
         bit [31:0]   value;
         pulse_ahb_reset(round);
-        cmds.push_back(ahb_command(1, REG_CTRL, 32'(~slice_id), round[0] ? 2'b01 : 2'b00));
+        cmds.push_back(ahb_command(1, REG_CTRL, model.control_word(~slice_id), round[0] ? 2'b01 : 2'b00));
         cmds.push_back(ahb_command(0, REG_CTRL, 0, round[0] ? 2'b00 : 2'b01));
-        cmds.push_back(ahb_command(1, REG_CTRL, 32'(~slice_id), 2'b10, 3'b010, 0));
+        cmds.push_back(ahb_command(1, REG_CTRL, model.control_word(~slice_id), 2'b10, 3'b010, 0));
         cmds.push_back(ahb_command(0, REG_CTRL));
         @(posedge pins.hclk);
         #(AHB_SKEW);
@@ -2560,11 +2584,12 @@
           if (!results[i].done || results[i].error || results[i].waits != 0)
             tb_fail($sformatf("IDLE, BUSY or unselected transfer %0d after hresetn release: done %0d, ERROR %0d",
                               i, results[i].done, results[i].error));
-        if (!results[3].error && results[3].rdata !== 32'(slice_id))
-          tb_fail($sformatf("CTRL reads %h after IDLE and BUSY writes, expected %h", results[3].rdata, slice_id));
+        if (!results[3].error && results[3].rdata !== ctrl_value())
+          tb_fail($sformatf("CTRL reads %h after IDLE and BUSY writes, expected %h", results[3].rdata,
+                            ctrl_value()));
         read_until_ok(REG_CTRL, value);
-        if (value !== 32'(slice_id))
-          tb_fail($sformatf("CTRL reads %h after IDLE and BUSY writes, expected %h", value, slice_id));
+        if (value !== ctrl_value())
+          tb_fail($sformatf("CTRL reads %h after IDLE and BUSY writes, expected %h", value, ctrl_value()));
       end
 
       tb_note("reset_access: AHB-Lite reset in each core cycle of an access under traffic");
@@ -2593,7 +2618,7 @@
       cmds.delete();
       expected.delete();
       cmds.push_back(ahb_command(0, REG_CTRL));
-      expected.push_back(32'(slice_id));
+      expected.push_back(ctrl_value());
       cmds.push_back(ahb_command(0, REG_STATUS));
       expected.push_back(32'h40);
       cmds.push_back(ahb_command(0, REG_REQUESTS, 0, 2'b11));
@@ -2637,14 +2662,15 @@
       cmds.push_back(ahb_command(0, REG_STATUS));
       cmds.push_back(ahb_command(1, 12'h100, 32'h1234_5678));
       cmds.push_back(ahb_command(0, 12'h100));
-      cmds.push_back(ahb_command(1, REG_CTRL, 32'(slice_id), 2'b11));
+      cmds.push_back(ahb_command(1, REG_CTRL, ctrl_value(), 2'b11));
       cmds.push_back(ahb_command(0, REG_CTRL, 0, 2'b11));
       ahb_run(cmds, results);
       foreach (results[i])
         if (!results[i].done || results[i].error)
           tb_fail($sformatf("transfer %0d to %h failed", i, cmds[i].addr));
-      if (results[1].rdata !== 32'(slice_id ^ 3'd5) || results[3].rdata !== 32'h40 || results[5].rdata !== 0 ||
-          results[7].rdata !== 32'(slice_id))
+      // all ones in the write set the threshold to 63, and the reserved bits still read 0
+      if (results[1].rdata !== (32'h3F00 | 32'(slice_id ^ 3'd5)) || results[3].rdata !== 32'h40 ||
+          results[5].rdata !== 0 || results[7].rdata !== ctrl_value())
         tb_fail($sformatf("write sequence read %h %h %h %h", results[1].rdata, results[3].rdata,
                           results[5].rdata, results[7].rdata));
 
@@ -2662,7 +2688,7 @@
         if (!results[i].error)
           tb_fail($sformatf("transfer %0d of size %0d at %h was not answered with ERROR", i, cmds[i].size,
                             cmds[i].addr));
-      if (results[6].error || results[6].rdata !== 32'(slice_id))
+      if (results[6].error || results[6].rdata !== ctrl_value())
         tb_fail("a failed write changed CTRL");
 
       tb_note("ahb: an address phase while hready is low is ignored");
@@ -2680,7 +2706,7 @@
       #(AHB_SKEW);
       pins.hready_force = 1'b0;
       repeat (30) @(posedge pins.hclk);
-      expect_register(REG_CTRL, 32'(slice_id), "CTRL after an address phase with hready low");
+      expect_register(REG_CTRL, ctrl_value(), "CTRL after an address phase with hready low");
 
       tb_note("ahb: counters clear on write");
       write_register(REG_ERRORS, 32'h1);
@@ -2695,28 +2721,323 @@
       settle();
     endtask
 
-    // run one test
-    task run(string test_name, int unsigned seed);
-      tb_note($sformatf("test %s, seed %0d, clk %0.3f ns, %0d table entries", test_name, seed, period_ns,
+    // CTRL fields: reset value, read-back, the slice number written alone, resets of one domain
+    task test_threshold();
+      bit [31:0] value;
+      tb_note("threshold: CTRL after a core reset");
+      pulse_core_reset();
+      wait_init();
+      expect_register(REG_CTRL, 32'(THRESHOLD_RESET) << 8, "CTRL after core reset");
+      if (model.replay_threshold != THRESHOLD_RESET)
+        tb_fail("model threshold after core reset is not the reset value");
+      set_slice(3'($urandom_range(7)));
+
+      tb_note("threshold: each bit, 0 and 63 read back with random reserved bits");
+      for (int b = 0; b < 6; b++)
+        set_threshold(6'd1 << b);
+      set_threshold(6'd0);
+      set_threshold(6'd63);
+      set_threshold(~6'(THRESHOLD_RESET));
+      for (int i = 0; i < 6; i++) begin
+        bit [2:0] id = 3'($urandom_range(7));
+        write_register(REG_CTRL, ctrl_write_value(id) | 32'h0000_3F00);
+        model.write_control(32'h0000_3F00);
+        slice_id = id;
+        expect_register(REG_CTRL, ctrl_value(), "CTRL with a new slice number");
+        set_threshold(6'($urandom_range(63)));
+      end
+
+      tb_note("threshold: a write of the slice number alone sets the threshold to 0");
+      set_threshold(6'd41);
+      write_slice_alone();
+
+      tb_note("threshold: an AHB-Lite reset alone keeps the field, a core reset restores 24");
+      set_threshold(6'd37);
+      pulse_ahb_reset();
+      repeat (8) @(posedge pins.hclk);
+      expect_register(REG_CTRL, ctrl_value(), "CTRL after an AHB-Lite reset alone");
+      value = {$urandom, 3'b000};
+      pulse_core_reset();
+      wait_init();
+      expect_register(REG_CTRL, 32'(THRESHOLD_RESET) << 8, "CTRL after a core reset");
+      set_slice(value[5:3]);
+
+      tb_note("threshold: writes under traffic");
+      make_pool(2'b11, 20, 4, 3);
+      random_mix(32, 30, 0);
+      start_traffic(800);
+      for (int i = 0; i < 6; i++) begin
+        set_threshold(6'($urandom_range(63)));
+        cycles(40);
+      end
+      set_threshold(THRESHOLD_RESET);
+      finish_traffic();
+      settle();
+    endtask
+
+    // arbitration cases: lines held busy to set the occupancy, and the lines of one contest
+    line_t       fillers[$];
+    int          contests[2][2];
+    int          replay_won[2][2];
+
+    function line_t filler_line(int i);
+      return line_at(i[0], 160 + i / 2, 90);
+    endfunction
+
+    // each filler is a forward entry whose ack is held
+    task add_filler();
+      int     i = fillers.size();
+      line_t  line = filler_line(i);
+      hold_forward(agent_t'(8 + i % 20), line, 0, agent_t'(30 + i % 16));
+      fillers.push_back(line);
+    endtask
+
+    task drop_filler();
+      int    i = fillers.size() - 1;
+      line_t line = fillers.pop_back();
+      agents.hold_line[line] = 0;
+      wait_done(agent_t'(30 + i % 16), line);
+    endtask
+
+    task set_fillers(int count);
+      while (fillers.size() < count)
+        add_filler();
+      while (fillers.size() > count)
+        drop_filler();
+    endtask
+
+    // a busy line with one request in its chain; the forward is acked only when released
+    task busy_with_chain(line_t line, agent_t owner, agent_t forward_to, bit [3:0] forward_opcode,
+                         agent_t waiter, bit [3:0] waiter_opcode, output request_msg_t waiter_msg);
+      hold_forward(owner, line, 0, forward_to, forward_opcode);
+      waiter_msg = issue(waiter, waiter_opcode, line);
+      wait_accepted();
+      cycles(10);
+    endtask
+
+    // One contest in a bank: a replay of line R and a new request wait together. The memory
+    // channel is stalled until six Reads fill the memory queue, which stops every grant while the
+    // ack that readies the replay is taken. Once mem_ready rises, both lookups find their outputs'
+    // queues empty, so the order of their first snoop or response is the order of their grants.
+    task contest(bit bank, bit last_replay, int full_threshold = -1, int chain_extra = 0,
+                 int lock_request = 0);
+      line_t           r_line = line_at(bank, 236 + 2 * int'(bank), 91);
+      line_t           h_line = line_at(bank, 240 + 2 * int'(bank), 91);
+      line_t           q_line;
+      line_t           blockers[8];
+      request_msg_t    replayed;
+      request_msg_t    fresh;
+      request_msg_t    unused;
+      request_record   replay_record;
+      request_record   new_record;
+      bit [31:0]       status;
+      int              occupancy = fillers.size() + 1;
+      bit              expected;
+      bit              replay_first;
+      string           last_name;
+      string           winner_name;
+      agent_t          q_agent = 58;
+      bit [3:0]        q_opcode = OP_EVICT;
+      agent_t          chained[$];
+
+      // line R: busy, with the replay candidate at the head of its chain
+      busy_with_chain(r_line, 1, 2, lock_request[0] ? OP_READ_UNIQUE : OP_READ_SHARED, 3,
+                      lock_request[1] ? OP_READ_UNIQUE : OP_READ_SHARED, replayed);
+      for (int k = 0; k < chain_extra; k++) begin
+        agent_t   agent = agent_t'(16 + $urandom_range(11));
+        bit [3:0] opcode = agents.natural_opcode(agent, r_line, 70, 70);
+        if (opcode != 0) begin
+          void'(issue(agent, opcode, r_line));
+          chained.push_back(agent);
+        end
+      end
+      wait_accepted();
+
+      // line H: its replay becomes the bank's last grant
+      busy_with_chain(h_line, 4, 5, OP_READ_SHARED, 6, OP_READ_SHARED, unused);
+      if (full_threshold >= 0) begin
+        line_t waiting = line_at(!bank, 234, 92);
+        add_filler();
+        read_register(REG_STATUS, status);
+        if (status[5:0] != 6'(table_entries))
+          tb_fail($sformatf("STATUS.TABLE_USED reads %0d, expected a full table", status[5:0]));
+        void'(issue(59, OP_READ_SHARED, waiting));
+        set_threshold(6'(full_threshold));
+        cycles(40);
+        if (!agents.has_pending(59, waiting))
+          tb_fail("a new request was answered while the table was full");
+        drop_filler();
+        wait_done(59, waiting);
+      end
+      agents.hold_line[h_line] = 0;
+      wait_done(6, h_line);
+      if (!last_replay) begin
+        void'(issue(60, OP_EVICT, line_at(bank, 244, 93)));
+        wait_done(60, line_at(bank, 244, 93));
+      end
+
+      // stall grants with six Reads from the other bank in the memory queue
+      mem_low_left = 1000000;
+      for (int b = 0; b < 8; b++) begin
+        blockers[b] = line_at(!bank, 250 + b / 2, 94 + b % 2);
+        void'(issue(agent_t'(50 + b), OP_READ_SHARED, blockers[b]));
+      end
+      wait_accepted();
+      cycles(40);
+
+      // the new request waits at the head of the bank's queue
+      q_line = line_at(bank, 246, 93);
+      if (lock_request[2]) begin
+        q_line = line_at(bank, 238 + 2 * int'(bank), 91);
+        q_agent = agent_t'(16 + $urandom_range(11));
+        q_opcode = agents.natural_opcode(q_agent, q_line, 70, 70);
+        if (q_opcode == 0) begin
+          q_agent = 58;
+          q_line = line_at(bank, 246, 93);
+          q_opcode = OP_EVICT;
+        end
+      end
+      fresh = issue(q_agent, q_opcode, q_line);
+      wait_accepted();
+      cycles(10);
+      read_register(REG_STATUS, status);
+      if (status[5:0] != 6'(occupancy))
+        tb_fail($sformatf("STATUS.TABLE_USED reads %0d before the contest, expected %0d", status[5:0], occupancy));
+
+      // ready the replay, then let grants go on
+      agents.hold_line[r_line] = 0;
+      while (agents.acks_waiting(r_line) != 0)
+        @(step_done);
+      cycles(20);
+      mem_low_left = 0;
+      wait_done(3, r_line);
+      wait_done(q_agent, q_line);
+
+      replay_record = model.by_key[{replayed.requester, replayed.txn}];
+      new_record = model.by_key[{fresh.requester, fresh.txn}];
+      if (!replay_record.has_output || !new_record.has_output)
+        tb_fail("a contest request has no snoop or response");
+      replay_first = replay_record.first_output_cycle < new_record.first_output_cycle;
+      expected = model.replay_wins(occupancy, last_replay);
+      last_name = last_replay ? "replay" : "new request";
+      winner_name = replay_first ? "replay" : "new request";
+      tb_note($sformatf("arbitration: bank %0d, occupancy %0d, threshold %0d, last grant %s: %s first",
+                        bank, occupancy, model.replay_threshold, last_name, winner_name));
+      if (replay_first != expected)
+        tb_fail($sformatf("bank %0d granted the %s first at occupancy %0d, threshold %0d", bank,
+                          winner_name, occupancy, model.replay_threshold));
+      contests[occupancy >= model.replay_threshold][last_replay]++;
+      replay_won[occupancy >= model.replay_threshold][last_replay] += replay_first;
+
+      for (int b = 0; b < 8; b++)
+        wait_done(agent_t'(50 + b), blockers[b]);
+      foreach (chained[k])
+        wait_done(chained[k], r_line);
+      wait_done(2, r_line);
+    endtask
+
+    task test_arbitration();
+      int above;
+      int below;
+      int above_won;
+      int below_won;
+      agents.write_percent = 0;
+      agents.ack_delay_max = 0;
+      set_memory_latency(2, 4);
+      watchdog_paused = 1;
+
+      tb_note("arbitration: occupancy one below, at and above the reset threshold");
+      for (int occupancy = THRESHOLD_RESET - 1; occupancy <= THRESHOLD_RESET + 1; occupancy++) begin
+        set_fillers(occupancy - 1);
+        contest(0, 1);
+        contest(1, 1);
+      end
+
+      tb_note("arbitration: threshold written while the table is full");
+      set_fillers(table_entries - 3);
+      contest(0, 1, 63);
+      contest(1, 1, table_entries - 2);
+
+      tb_note("arbitration: threshold 0 from a write of the slice number alone");
+      set_fillers(0);
+      write_slice_alone();
+      contest(0, 1);
+      contest(1, 0);
+      contest(1, 1);
+
+      tb_note("arbitration: threshold 63 at the highest occupancy that admits a new request");
+      set_threshold(63);
+      set_fillers(table_entries - 3);
+      contest(0, 1);
+      contest(1, 0);
+
+      tb_note("arbitration: lock requests on hot lines around a random threshold");
+      set_fillers(20);
+      for (int i = 0; i < 4; i++)
+        contests[i / 2][i % 2] = 0;
+      for (int i = 0; i < 4; i++)
+        replay_won[i / 2][i % 2] = 0;
+      for (int round = 0; round < 32; round++) begin
+        int occupancy = fillers.size() + 1;
+        if (round[0])
+          set_threshold(6'(occupancy - $urandom_range(6)));
+        else
+          set_threshold(6'(occupancy + 1 + $urandom_range(8)));
+        contest(round[2], round[1], -1, $urandom_range(3), $urandom_range(7));
+      end
+      above = contests[1][0] + contests[1][1];
+      below = contests[0][0] + contests[0][1];
+      above_won = replay_won[1][0] + replay_won[1][1];
+      below_won = replay_won[0][0] + replay_won[0][1];
+      tb_note($sformatf("arbitration: at or above the threshold replays won %0d of %0d contests", above_won, above));
+      tb_note($sformatf("arbitration: below the threshold replays won %0d of %0d contests (%0d of %0d after a replay)",
+                        below_won, below, replay_won[0][1], contests[0][1]));
+      $display("FIGURE replay_share_above_pct %0d", above == 0 ? 0 : 100 * above_won / above);
+      $display("FIGURE replay_share_below_pct %0d", below == 0 ? 0 : 100 * below_won / below);
+      if (above_won != above || replay_won[0][1] != 0 || replay_won[0][0] != contests[0][0])
+        tb_fail("contest shares do not follow the threshold rule");
+      if (contests[1][1] == 0 || contests[0][1] == 0 || contests[0][0] == 0)
+        tb_fail("the lock rounds missed a kind of contest");
+
+      set_threshold(THRESHOLD_RESET);
+      set_fillers(0);
+      watchdog_paused = 0;
+      settle();
+    endtask
+
+    // run the tests of a comma-separated list after one bring-up
+    task run(string test_list, int unsigned seed);
+      string names[$];
+      int    start = 0;
+      for (int i = 0; i <= test_list.len(); i++)
+        if (i == test_list.len() || test_list[i] == ",") begin
+          names.push_back(test_list.substr(start, i - 1));
+          start = i + 1;
+        end
+      tb_note($sformatf("test %s, seed %0d, clk %0.3f ns, %0d table entries", test_list, seed, period_ns,
                         table_entries));
       bring_up(3'($urandom_range(7)));
-      case (test_name)
-        "workload":     test_workload();
-        "latency":      test_latency();
-        "collisions":   test_collisions();
-        "chains":       test_chains();
-        "victims":      test_victims();
-        "full":         test_full();
-        "credits":      test_credits();
-        "malformed":    test_malformed();
-        "races":        test_races();
-        "resets":       test_resets();
-        "reset_access": test_reset_access();
-        "ahb":          test_ahb();
-        default:        tb_fail($sformatf("unknown test %s", test_name));
-      endcase
+      foreach (names[i]) begin
+        case (names[i])
+          "workload":     test_workload();
+          "latency":      test_latency();
+          "collisions":   test_collisions();
+          "chains":       test_chains();
+          "victims":      test_victims();
+          "full":         test_full();
+          "credits":      test_credits();
+          "malformed":    test_malformed();
+          "races":        test_races();
+          "resets":       test_resets();
+          "reset_access": test_reset_access();
+          "ahb":          test_ahb();
+          "threshold":    test_threshold();
+          "arbitration":  test_arbitration();
+          default:        tb_fail($sformatf("unknown test %s", names[i]));
+        endcase
+      end
       if (!bench_failed) begin
-        tb_note($sformatf("%s: %0d requests, %0d snoops, %0d responses, %0d memory requests checked", test_name,
+        tb_note($sformatf("%s: %0d requests, %0d snoops, %0d responses, %0d memory requests checked", test_list,
                           accepted, model.snoops, model.responses, model.memory_requests));
         $display("BENCH PASS");
       end
--- design.json
+++ design.json
@@ -31,7 +31,7 @@
     "files": ["tb/dir_tb_pkg.sv", "tb/dir_ref_model.sv", "tb/plankton_dir_tb.sv"],
     "inc": [],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=latency", "+test=collisions", "+test=chains", "+test=victims", "+test=full", "+test=credits", "+test=malformed", "+test=races", "+test=resets", "+test=reset_access", "+test=ahb"]
+    "plusargs": ["+test=workload", "+test=latency,malformed,ahb", "+test=collisions", "+test=chains", "+test=victims", "+test=full", "+test=credits", "+test=races", "+test=resets", "+test=reset_access", "+test=threshold", "+test=arbitration"]
   },
   "spec": "doc/specification.rst",
   "model": "tb/dir_ref_model.sv",
