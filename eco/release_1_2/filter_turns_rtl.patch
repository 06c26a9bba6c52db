diff -ruN a/rtl/ipb_core.sv b/rtl/ipb_core.sv
--- a/rtl/ipb_core.sv
+++ b/rtl/ipb_core.sv
@@ -129,6 +129,7 @@
 
   // Filter
   logic [1:0]   filter_counter;
+  logic         filter_skipped;
   logic [1:0]   update_dropped;
   logic         sweep_done;
   logic         filter_busy;
@@ -434,6 +435,7 @@
     .cand_valid     (cand_filter_valid),
     .cand_index     (cand_filter_index),
     .cand_counter   (filter_counter),
+    .cand_skipped   (filter_skipped),
     .up_valid       (up_valid),
     .up_index       (up_index),
     .down_valid     (down_valid),
@@ -768,7 +770,7 @@
 
   assign increment = {
     1'b0, count_passed,          // 21 candidates passed
-    2'b00,                       // 20 reserved
+    1'b0, filter_skipped,        // 20 decided without counter
     1'b0, clear_decide,          // 19 line invalidations
     tag_error,                   // 18 tag parity errors
     1'b0, line_error,            // 17 data parity errors
@@ -793,7 +795,7 @@
 
   ipb_counters #(
     .COUNT    (22),
-    .RESERVED (22'h10_0000)
+    .RESERVED (22'h00_0000)
   ) u_counters (
     .clk         (gclk),
     .rst         (rst),
diff -ruN a/rtl/ipb_filter.sv b/rtl/ipb_filter.sv
--- a/rtl/ipb_filter.sv
+++ b/rtl/ipb_filter.sv
@@ -12,6 +12,7 @@
   input  logic        cand_valid,
   input  logic [11:0] cand_index,
   output logic [1:0]  cand_counter,
+  output logic        cand_skipped,
 
   // Training
   input  logic        up_valid,
@@ -33,6 +34,7 @@
   localparam int          WORD_BITS = $clog2(WORDS);
   localparam int          SLOTS     = 2;
   localparam logic [31:0] INIT_WORD = 32'hAAAA_AAAA;
+  localparam logic [2:0]  TURN_WAIT = 3'd7;
 
   function automatic logic [1:0] step(logic [1:0] counter, logic up, logic down);
     if (up && !down && counter != 2'd3) begin
@@ -110,6 +112,49 @@
   logic [SLOTS-1:0] slot_up;
 
   // --------------------------------------------------------------------------
+  // Training turns
+  // --------------------------------------------------------------------------
+
+  // Training takes the port from decisions in every 8th cycle that it waits,
+  // and in the cycle after when an update still waits, so that a full cache
+  // of dirty words cannot keep it out for as long as candidates miss.
+  logic                 train_waits;
+  logic [2:0]           turn_wait;
+  logic                 turn_first;
+  logic                 turn_second;
+  logic                 turn;
+  logic [WORD_BITS-1:0] turn_pointer;
+  logic [WORDS-1:0]     turn_pick;
+  logic [WORDS-1:0]     dirty_seen;
+
+  assign train_waits = (|entry_dirty) | (|slot_valid);
+  assign turn_first  = (turn_wait == TURN_WAIT);
+  assign turn        = turn_first | turn_second;
+
+  always_comb begin
+    turn_pick = '0;
+    turn_pick[turn_pointer] = 1'b1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      turn_wait    <= '0;
+      turn_second  <= 1'b0;
+      turn_pointer <= '0;
+    end else begin
+      turn_second <= turn_first & (slot_valid[1] | (slot_valid[0] & (|dirty_seen)));
+      if (train_waits && !turn_first) begin
+        turn_wait <= turn_wait + 3'd1;
+      end else begin
+        turn_wait <= '0;
+      end
+      if (turn_first) begin
+        turn_pointer <= turn_pointer + WORD_BITS'(1);
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Read returning
   // --------------------------------------------------------------------------
 
@@ -272,6 +317,7 @@
   logic [7:0]       cand_word;
   logic [WORDS-1:0] cand_hit;
   logic             cand_forward;
+  logic             cand_miss;
   logic             cand_read;
   logic [31:0]      hit_data;
   logic [1:0]       early_counter;
@@ -291,7 +337,9 @@
   // A word arriving in this cycle is not read again, so that an install in
   // this cycle and a stale copy from the macro never meet
   assign cand_forward  = read_valid & (read_word == cand_word);
-  assign cand_read     = cand_valid & ~|cand_hit & ~cand_forward;
+  assign cand_miss     = cand_valid & ~|cand_hit & ~cand_forward;
+  assign cand_read     = cand_miss & ~turn;
+  assign cand_skipped  = cand_miss & turn;
   assign early_counter = (|cand_hit) ? hit_data[{cand_index[3:0], 1'b0} +: 2]
                                      : merged_word[{cand_index[3:0], 1'b0} +: 2];
 
@@ -309,7 +357,7 @@
 
   always_ff @(posedge decide_clk) begin
     decide_early    <= ~cand_read;
-    decide_counter  <= early_counter;
+    decide_counter  <= cand_skipped ? 2'd2 : early_counter;
     decide_position <= cand_index[3:0];
   end
 
@@ -319,8 +367,10 @@
   // Port schedule
   // --------------------------------------------------------------------------
 
-  // Decisions go first. A cycle that no decision needs writes back a dirty
-  // word, or else reads the word of the oldest update waiting.
+  // Decisions go first outside turns. A free cycle writes back a dirty word,
+  // or else reads the word of the oldest update waiting. A first turn sees
+  // only the entry at the turn pointer, and a second turn no dirty entry, so
+  // that it reads for a waiting update.
   logic [WORDS-1:0] write_pick;
   logic [SLOTS-1:0] fetch_pick;
   logic             port_free;
@@ -330,12 +380,14 @@
   // Write-backs start at the rotation pointer. A fixed lowest-index pick
   // would clean the same entry in every free cycle while new words refill
   // it, and leave the other dirty entries unwritten.
+  assign dirty_seen = entry_dirty & ~{WORDS{turn_second}} & (turn_first ? turn_pick : '1);
+
   always_comb begin
     logic found;
     found      = 1'b0;
     write_pick = '0;
     for (int o = 0; o < WORDS; o++) begin
-      if (entry_dirty[victim_start + WORD_BITS'(o)] && !found) begin
+      if (dirty_seen[victim_start + WORD_BITS'(o)] && !found) begin
         write_pick[victim_start + WORD_BITS'(o)] = 1'b1;
         found = 1'b1;
       end
@@ -356,8 +408,8 @@
   end
 
   assign port_free  = ~sweep_active & ~cand_read;
-  assign write_back = port_free & (|entry_dirty);
-  assign fetch      = port_free & ~|entry_dirty & (|fetch_pick);
+  assign write_back = port_free & (|dirty_seen);
+  assign fetch      = port_free & ~|dirty_seen & (|fetch_pick);
 
   always_comb begin
     ram_ce    = 1'b0;
@@ -422,12 +474,14 @@
   for (genvar i = 0; i < WORDS; i++) begin : g_entry
     logic        fill;
     logic        touch;
+    logic        release_entry;
     logic        entry_clk;
     logic [7:0]  word_q;
     logic [31:0] data_q;
 
-    assign fill  = install & victim[i];
-    assign touch = up_hit[i] | down_hit[i];
+    assign fill          = install & victim[i];
+    assign touch         = up_hit[i] | down_hit[i];
+    assign release_entry = turn_first & (|slot_valid) & turn_pick[i] & ~fill & ~touch;
 
     ipb_clock_gate u_gate (
       .clk         (clk),
@@ -455,7 +509,7 @@
         entry_valid[i] <= 1'b0;
         entry_dirty[i] <= 1'b0;
       end else begin
-        entry_valid[i] <= entry_valid[i] | fill;
+        entry_valid[i] <= (entry_valid[i] | fill) & ~release_entry;
         entry_dirty[i] <= (fill & install_new) | touch | (entry_dirty[i] & ~(write_back & write_pick[i]));
       end
     end
