--- rtl/dir_regs.sv
+++ rtl/dir_regs.sv
@@ -7,7 +7,7 @@
   input  logic        hs_req_toggle,
   input  logic [9:0]  hs_addr,
   input  logic        hs_write,
-  // Only CTRL.SLICE_ID takes write data, and other writes clear whatever is written
+  // Only CTRL takes write data, and other writes clear whatever is written
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0] hs_wdata,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -16,6 +16,7 @@
   output logic [31:0] hs_rdata,
   output logic        hs_core_in_reset,
   output logic [2:0]  cfg_slice_id,
+  output logic [5:0]  cfg_replay_threshold,
   input  logic [5:0]  st_table_used,
   input  logic        st_init_done,
   input  logic [8:0]  st_chain_used,
@@ -37,6 +38,7 @@
   localparam logic [9:0] ERRORS_WORD   = 10'h002;
   localparam logic [9:0] COUNTER_WORD  = 10'h004;
   localparam int         COUNTERS      = 8;
+  localparam logic [5:0] THRESHOLD_RESET = 6'd24;
 
   logic                      request_seen;
   logic                      ahb_reset_seen;
@@ -114,8 +116,10 @@
   always_ff @(posedge clk) begin
     if (in_reset) begin
       cfg_slice_id <= 3'd0;
+      cfg_replay_threshold <= THRESHOLD_RESET;
     end else if (write & (hs_addr == CTRL_WORD)) begin
       cfg_slice_id <= hs_wdata[2:0];
+      cfg_replay_threshold <= hs_wdata[13:8];
     end
   end
 
@@ -223,6 +227,7 @@
     read_value = 32'd0;
     if (hs_addr == CTRL_WORD) begin
       read_value[2:0] = cfg_slice_id;
+      read_value[13:8] = cfg_replay_threshold;
     end else if (hs_addr == STATUS_WORD) begin
       read_value[5:0] = st_table_used;
       read_value[6] = st_init_done;
--- rtl/dir_bank_arbiter.sv
+++ rtl/dir_bank_arbiter.sv
@@ -19,6 +19,9 @@
   input  logic [TT_ENTRIES-1:0]  replay_ready,
   input  logic                   parked,
 
+  // Table at or above the replay threshold
+  input  logic                   replay_first,
+
   // Queue room for any lookup
   input  logic                   lookup_room,
 
@@ -72,7 +75,7 @@
   assign grant_slot = phase != BANK;
   assign new_ok = grant_slot & new_valid & ~blocked_q & new_room & lookup_room;
   assign replay_ok = grant_slot & (|replay_ready) & ~parked & lookup_room;
-  assign grant_replay = replay_ok & (~new_ok | prefer_replay_q);
+  assign grant_replay = replay_ok & (~new_ok | prefer_replay_q | replay_first);
   assign grant_new = new_ok & ~grant_replay;
   assign grant_valid = grant_new | grant_replay;
   assign grant_index = encode_entry(pick);
@@ -80,7 +83,7 @@
   assign grant_request = new_request;
   assign grant_line = new_line;
 
-  // Alternate between queue and chains when both wait
+  // Alternate between queue and chains when both wait below the threshold
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       prefer_replay_q <= 1'b0;
--- rtl/plankton_dir.sv
+++ rtl/plankton_dir.sv
@@ -115,6 +115,7 @@
   logic [31:0] hs_rdata;
   logic        hs_core_in_reset;
   logic [2:0]  slice_id;
+  logic [5:0]  replay_threshold;
 
   dir_ahb_slave u_ahb (
     .hclk(hclk),
@@ -259,6 +260,11 @@
   assign ack_room = (5'(responses_waiting) + 5'(in_flight) <= 5'(LOOKUP_PLACES))
                   & (5'(memory_waiting) + 5'(in_flight) <= 5'(LOOKUP_PLACES));
 
+  // Put replays first while the table holds at least the threshold
+  logic replay_first;
+
+  assign replay_first = table_used >= replay_threshold;
+
   // Entry arbiters; bank 0 grants in odd cycles and bank 1 in even cycles
   dir_bank_arbiter #(
     .BANK(1'b0)
@@ -272,6 +278,7 @@
     .new_room(new_room),
     .replay_ready(replay_ready[0]),
     .parked(parked[0]),
+    .replay_first(replay_first),
     .lookup_room(lookup_room),
     .block(u_block[0]),
     .block_mask(u_block_mask[0]),
@@ -297,6 +304,7 @@
     .new_room(new_room),
     .replay_ready(replay_ready[1]),
     .parked(parked[1]),
+    .replay_first(replay_first),
     .lookup_room(lookup_room),
     .block(u_block[1]),
     .block_mask(u_block_mask[1]),
@@ -613,6 +621,7 @@
     .hs_rdata(hs_rdata),
     .hs_core_in_reset(hs_core_in_reset),
     .cfg_slice_id(slice_id),
+    .cfg_replay_threshold(replay_threshold),
     .st_table_used(table_used),
     .st_init_done(init_done_q),
     .st_chain_used(chain_used),
