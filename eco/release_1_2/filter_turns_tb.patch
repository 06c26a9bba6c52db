diff -ruN a/model/ipb_model_pkg.sv b/model/ipb_model_pkg.sv
--- a/model/ipb_model_pkg.sv
+++ b/model/ipb_model_pkg.sv
@@ -53,6 +53,7 @@
   localparam int CNT_DATA_PARITY     = 17;
   localparam int CNT_TAG_PARITY      = 18;
   localparam int CNT_LINE_INVALID    = 19;
+  localparam int CNT_WITHOUT_COUNTER = 20;
   localparam int CNT_CAND_PASSED     = 21;
 
   // --------------------------------------------------------------------------
@@ -307,6 +308,7 @@
     ipb_candidate lookup_kills [$];
     ipb_update    updates [int][$];
     string        filter_doubts [$];
+    string        turn_doubts [$];
 
     // Lookups, responses and promotions
     ipb_lookup    lookups [$];
@@ -353,6 +355,7 @@
     int unsigned  down_count;
     int unsigned  down_doubt;
     int unsigned  probes_min;
+    int unsigned  probes_turn;
     int unsigned  error_promotions;
 
     // Figures
@@ -427,6 +430,7 @@
       lookup_kills.delete();
       updates.delete();
       filter_doubts.delete();
+      turn_doubts.delete();
       lookups.delete();
       promotions.delete();
       early_cascades.delete();
@@ -449,6 +453,7 @@
       down_count       = 0;
       down_doubt       = 0;
       probes_min       = 0;
+      probes_turn      = 0;
       error_promotions = 0;
     endfunction
 
@@ -725,12 +730,23 @@
       if (high >= threshold_min) begin
         return;
       end
+
+      // A candidate decided in a training turn took the value 2 instead of
+      // its counter, which passes at a threshold of 2 or less
       if (probe_any) begin
         probes_min++;
-        $display("MODEL NOTE cycle %0d: prefetch of %h (candidate in cycle %0d, index %h) needed a probe, counter %0d to %0d, threshold %0d",
+        if (threshold_min <= FILTER_INIT) begin
+          probes_turn++;
+        end
+        $display("MODEL NOTE cycle %0d: prefetch of %h (candidate in cycle %0d, index %h) needed a probe or a turn, counter %0d to %0d, threshold %0d",
                  cycle, source.line, source.cycle, source.index, low, high, threshold_min);
         return;
       end
+      if (threshold_min <= FILTER_INIT) begin
+        turn_doubts.push_back($sformatf("cycle %0d: prefetch of %h with counter %0d below threshold %0d, probes off and no turn",
+                                        cycle, source.line, high, threshold_min));
+        return;
+      end
       filter_doubts.push_back($sformatf("cycle %0d: prefetch of %h with counter %0d below threshold %0d and probes off",
                                         cycle, source.line, high, threshold_min));
     endfunction
@@ -1760,6 +1776,8 @@
     // Counters read over APB once the block has been idle
     function void check_counters(longint cycle, int unsigned value [COUNTERS]);
       int unsigned dropped;
+      int unsigned turns_left;
+      int unsigned probes_needed;
 
       check_exact(cycle, value, CNT_CAND_ACCEPTED,   "candidates accepted");
       check_exact(cycle, value, CNT_PREFETCHES,      "prefetch requests");
@@ -1821,16 +1839,41 @@
       if (value[CNT_TRAIN_DROPPED] > value[CNT_TRAIN_UP] + value[CNT_TRAIN_DOWN]) begin
         mismatch(cycle, "more training updates dropped than generated");
       end
+      if (value[CNT_WITHOUT_COUNTER] > value[CNT_CAND_ACCEPTED]) begin
+        mismatch(cycle, $sformatf("count 20 (%0d) exceeds count 0 (%0d)",
+                                  value[CNT_WITHOUT_COUNTER], value[CNT_CAND_ACCEPTED]));
+      end
+
+      // Each candidate decided without its counter explains at most one
+      // request that its counter would have filtered, first the requests
+      // made with probes off and then those that needed a probe
+      turns_left = value[CNT_WITHOUT_COUNTER];
+      if (turn_doubts.size() > turns_left) begin
+        if (value[CNT_TRAIN_DROPPED] == 0) begin
+          mismatch(cycle, $sformatf("%0d requests below the threshold with probes off, but count 20 is %0d; first %s",
+                                    turn_doubts.size(), turns_left, turn_doubts[0]));
+        end
+        else begin
+          $display("MODEL NOTE %0d requests below the threshold with probes off, count 20 is %0d (updates were dropped)",
+                   turn_doubts.size(), turns_left);
+        end
+        turns_left = 0;
+      end
+      else begin
+        turns_left -= turn_doubts.size();
+      end
+
       // The probes needed rest on every update being kept, as the filter
       // decisions below do
-      if (value[CNT_PROBES] < probes_min) begin
+      probes_needed = probes_min - ((probes_turn < turns_left) ? probes_turn : turns_left);
+      if (value[CNT_PROBES] < probes_needed) begin
         if (value[CNT_TRAIN_DROPPED] == 0) begin
           mismatch(cycle, $sformatf("counter 4 (probes) is %0d, but %0d requests needed a probe",
-                                    value[CNT_PROBES], probes_min));
+                                    value[CNT_PROBES], probes_needed));
         end
         else begin
           $display("MODEL NOTE counter 4 (probes) is %0d, %0d requests seemed to need a probe (updates were dropped)",
-                   value[CNT_PROBES], probes_min);
+                   value[CNT_PROBES], probes_needed);
         end
       end
 
diff -ruN a/tb/tours_ipb_tb.sv b/tb/tours_ipb_tb.sv
--- a/tb/tours_ipb_tb.sv
+++ b/tb/tours_ipb_tb.sv
@@ -1125,6 +1125,192 @@
       end
     end
   end
+
+  // --------------------------------------------------------------------------
+  // Training waits of the filter
+  // --------------------------------------------------------------------------
+
+  // The wait count and the turn pointer are kept here from the dirty bits
+  // and the slots. A count of 7 makes a first turn, also in a cycle in which
+  // training no longer waits.
+  // Every entry that falls invalid must be the one at the turn pointer in a
+  // first turn that found a slot holding an update. Such a first turn that
+  // leaves that entry valid defers the updates held across it by 8 cycles.
+  localparam int DIRTY_WAIT_MAX  = 63;
+  localparam int UPDATE_WAIT_MAX = 17;
+  localparam int TURN_WAIT       = 7;
+
+  typedef struct {
+    bit        up;
+    bit [11:0] index;
+    longint    since;
+    int        deferrals;
+  } held_update_t;
+
+  bit           turn_dirty_held [8];
+  longint       turn_dirty_since [8];
+  bit [7:0]     turn_valid_before;
+  held_update_t turn_held [$];
+  int           turn_count;
+  int           turn_pointer;
+  bit           turn_first_before;
+  bit           turn_slot_before;
+  int           turn_pointer_before;
+  longint       turn_firsts;
+  longint       turn_deferrals;
+  longint       turn_frees;
+  int           turn_failures;
+  int           dirty_wait_max;
+  int           update_wait_max;
+  int           update_wait_undeferred;
+
+  function automatic void turn_fail(string text);
+    turn_failures++;
+    if (turn_failures <= 8) begin
+      fail($sformatf("training wait: %s", text));
+    end
+  endfunction
+
+  function automatic void turn_clear();
+    foreach (turn_dirty_held[entry]) begin
+      turn_dirty_held[entry] = 0;
+    end
+    turn_held.delete();
+    turn_valid_before = '0;
+    turn_count        = 0;
+    turn_pointer      = 0;
+    turn_first_before = 0;
+    turn_slot_before  = 0;
+  endfunction
+
+  always @(posedge clk_l2) begin
+    bit [7:0]     valid;
+    bit [7:0]     dirty;
+    bit [7:0]     written;
+    bit           waiting;
+    bit           first;
+    held_update_t now [$];
+    int           next;
+    #(clk_period * 0.5);
+
+    if (dut.u_core.u_filter.rst !== 1'b0 || dut.u_core.u_filter.sweep_active !== 1'b0) begin
+      turn_clear();
+    end
+    else begin
+      for (int entry = 0; entry < 8; entry++) begin
+        valid[entry]   = dut.u_core.u_filter.entry_valid[entry] === 1'b1;
+        dirty[entry]   = dut.u_core.u_filter.entry_dirty[entry] === 1'b1;
+        written[entry] = dut.u_core.u_filter.ram_ce === 1'b1 && dut.u_core.u_filter.ram_we === 1'b1
+                         && valid[entry] && dut.u_core.u_filter.ram_addr == dut.u_core.u_filter.entry_word[entry];
+      end
+
+      // Entries freed by the first turn of the last cycle
+      for (int entry = 0; entry < 8; entry++) begin
+        if (turn_valid_before[entry] && !valid[entry]) begin
+          turn_frees++;
+          if (!turn_first_before || !turn_slot_before || entry != turn_pointer_before) begin
+            turn_fail($sformatf("entry %0d freed outside a first turn at it (turn %0b, pointer %0d)",
+                                entry, turn_first_before, turn_pointer_before));
+          end
+        end
+      end
+      if (turn_first_before && turn_slot_before && valid[turn_pointer_before]) begin
+        turn_deferrals++;
+        foreach (turn_held[position]) begin
+          turn_held[position].deferrals++;
+        end
+      end
+
+      // Dirty entries, from the cycle after their last write-back
+      for (int entry = 0; entry < 8; entry++) begin
+        if (dirty[entry]) begin
+          if (!turn_dirty_held[entry]) begin
+            turn_dirty_held[entry]  = 1;
+            turn_dirty_since[entry] = cycle;
+          end
+          if (cycle - turn_dirty_since[entry] > dirty_wait_max) begin
+            dirty_wait_max = int'(cycle - turn_dirty_since[entry]);
+          end
+          if (cycle - turn_dirty_since[entry] > DIRTY_WAIT_MAX) begin
+            turn_fail($sformatf("entry %0d dirty for %0d cycles without a write-back",
+                                entry, cycle - turn_dirty_since[entry]));
+            turn_dirty_since[entry] = cycle;
+          end
+        end
+        if (!dirty[entry] || written[entry]) begin
+          turn_dirty_held[entry] = 0;
+        end
+      end
+
+      // Held updates keep their order, so each slot is matched to the
+      // oldest held update of its contents after the last one matched
+      next = 0;
+      now.delete();
+      for (int slot = 0; slot < 2; slot++) begin
+        if (dut.u_core.u_filter.slot_valid[slot] === 1'b1) begin
+          held_update_t update;
+          int           found;
+          update.up        = dut.u_core.u_filter.slot_up[slot];
+          update.index     = dut.u_core.u_filter.slot_index[slot];
+          update.since     = cycle;
+          update.deferrals = 0;
+          found            = -1;
+          for (int position = next; position < turn_held.size() && found < 0; position++) begin
+            if (turn_held[position].up == update.up && turn_held[position].index == update.index) begin
+              found = position;
+            end
+          end
+          if (found >= 0) begin
+            update.since     = turn_held[found].since;
+            update.deferrals = turn_held[found].deferrals;
+            next             = found + 1;
+          end
+          else begin
+            next = turn_held.size();
+          end
+          if (cycle - update.since > update_wait_max) begin
+            update_wait_max = int'(cycle - update.since);
+          end
+          if (update.deferrals == 0 && cycle - update.since > update_wait_undeferred) begin
+            update_wait_undeferred = int'(cycle - update.since);
+          end
+          if (cycle - update.since > UPDATE_WAIT_MAX + 8 * update.deferrals) begin
+            turn_fail($sformatf("update of counter %03h held for %0d cycles, %0d turns deferred it",
+                                update.index, cycle - update.since, update.deferrals));
+            update.since = cycle;
+          end
+          now.push_back(update);
+        end
+      end
+      turn_held = now;
+
+      // Wait count and turn pointer
+      waiting = (|dirty) || dut.u_core.u_filter.slot_valid !== 2'b00;
+      first   = turn_count == TURN_WAIT;
+      turn_first_before   = first;
+      turn_slot_before    = dut.u_core.u_filter.slot_valid !== 2'b00;
+      turn_pointer_before = turn_pointer;
+      if (first) begin
+        turn_firsts++;
+        turn_count   = 0;
+        turn_pointer = (turn_pointer + 1) % 8;
+      end
+      else if (waiting) begin
+        turn_count++;
+      end
+      else begin
+        turn_count = 0;
+      end
+      turn_valid_before = valid;
+    end
+  end
+
+  task automatic turn_figures();
+    $display("probe: %0d first turns, %0d entries freed, %0d turns deferred updates, longest wait of an update no turn deferred %0d",
+             turn_firsts, turn_frees, turn_deferrals, update_wait_undeferred);
+    $display("FIGURE filter_dirty_wait_max %0d", dirty_wait_max);
+    $display("FIGURE filter_update_wait_max %0d", update_wait_max);
+  endtask
 `endif
 
   // ==========================================================================
@@ -1510,7 +1696,8 @@
 
   // Filter words B1 to B4 and C0 to CF with one counter each, D0 to D7 and
   // E0 to E7 with all their counters, 90 to 97, 30 to 33, 40 to 4C, A7 and
-  // 00 with one counter each, and F0 with counters 0 to 9
+  // 00 with one counter each, F0 with counters 0 to 9, 10 to 1F with
+  // counters 0 and 1, and 20 to 27 with counter 0
   localparam bit [47:0] PC_WORD_A      = 48'h0000_0000_0b10;
   localparam bit [47:0] PC_WORD_B      = 48'h0000_0000_0b25;
   localparam bit [47:0] PC_WORD_C      = 48'h0000_0000_0b3a;
@@ -1522,8 +1709,11 @@
   localparam bit [47:0] PC_CANCEL      = 48'h0000_0000_0f00;
   localparam bit [47:0] PC_FIRST_WORD  = 48'h0000_0000_0a70;
   localparam bit [47:0] PC_ROTATION    = 48'h0000_0000_0300;
+  localparam bit [47:0] PC_SWITCH      = 48'h0000_0000_0100;
   localparam int        CANCEL_FIRST   = -5;
   localparam int        CANCEL_LAST    = -1;
+  localparam int        SWITCH_WINDOW  = 1000;
+  localparam int        TURN_PERIOD    = 8;
 
   // Waits up to `limit` cycles for a prefetch request of the line
   task automatic expect_prefetch(bit [39:0] line, longint since, int limit, string what);
@@ -1554,7 +1744,8 @@
 
   // Offers the lines again until each has left as a request. The allocation
   // queue holds four candidates and drops the rest while the table is full.
-  task automatic prefetch_each(bit [39:0] lines [$], bit [47:0] pcs [$], string what);
+  // An odd spacing moves each round against the 8-cycle training turns.
+  task automatic prefetch_each(bit [39:0] lines [$], bit [47:0] pcs [$], string what, int spacing = 40);
     longint since;
     int     missing;
     since = cycle;
@@ -1572,7 +1763,7 @@
       if (missing == 0) begin
         return;
       end
-      wait_cycles(40);
+      wait_cycles(spacing);
       while (outstanding_now >= OPT_ENTRIES && !fill_hold) begin
         wait_cycles(10);
       end
@@ -1681,6 +1872,7 @@
     longint window_start;
     longint window_cycles;
     int unsigned dropped;
+    int unsigned without_counter;
     bit [39:0]   lines [$];
 
     watchdog_cycles = 40000;
@@ -1773,6 +1965,8 @@
     $display("FIGURE lookup_hit_cycles %0d", hit_latency_max);
     $display("FIGURE lookup_promote_cycles %0d", promote_latency_max);
     $display("FIGURE training_dropped %0d", dropped);
+    read_one(CNT_WITHOUT_COUNTER, without_counter);
+    $display("FIGURE workload_decided_without_counter %0d", without_counter);
     $display("workload: burst %0d fills and %0d promotions in %0d cycles, %0d lookups, dmd_ready low %0d, fill_ready low %0d",
              burst_fill, burst_prom, burst_cycles, burst_lookups, burst_dmd_low, burst_fill_low);
     if (measure_cand_accepted != measure_cand_cycles) begin
@@ -3463,6 +3657,7 @@
 
     quiet();
     read_idle(opening);
+    read_one(CNT_WITHOUT_COUNTER, opening[CNT_WITHOUT_COUNTER]);
     stream_pcs.delete();
     for (int count = 0; count < 256; count++) begin
       stream_pcs.push_back({12'h5a5, 12'h000, 12'h5a5, 8'(count * 97), 4'(count * 5)});
@@ -3490,10 +3685,12 @@
     auto_demand_percent = 0;
     quiet();
     read_idle(closing);
+    read_one(CNT_WITHOUT_COUNTER, closing[CNT_WITHOUT_COUNTER]);
 
     decision_figures("filter_", opening, closing, offered, decisions);
     $display("FIGURE filter_prefetch_lines_per_kcycle %0d",
              ((closing[CNT_PREFETCHES] - opening[CNT_PREFETCHES]) * 1000) / offered);
+    without_counter_figure("filter_", opening, closing, offered);
 `ifdef BENCH_PROBES
     $display("probe: %0d filter reads and %0d writes in %0d cycles", probe_filter_reads,
              probe_filter_writes, offered);
@@ -3617,7 +3814,7 @@
   // eight words are placed, so no update is dropped in the last 1,000
   // cycles. A gap of one or two cycles between the phases starts the change.
   // Without it the change still ends, because some entry is clean at the
-  // switch here. A switch with all eight dirty is not made.
+  // switch here. The switch with all eight dirty is the last case of the run.
   task automatic change_of_words(bit gap);
     int unsigned dropped_opening;
     int unsigned dropped_early;
@@ -3866,12 +4063,172 @@
     set_config(ADDR_PROBE, RESET_PROBE);
   endtask
 
+  // Lookups of lines not yet used, one in every 4 cycles, so that each
+  // update is written back or placed before the next one and training never
+  // waits long enough for a turn to free an entry
+  task automatic paced_lookups(bit [39:0] lines [$]);
+    foreach (lines[index]) begin
+      push_lookup(lines[index]);
+      wait_cycles(4);
+    end
+    wait_responses();
+    quiet();
+  endtask
+
+  // A first turn falls in at most one cycle of 8 and a second turn may
+  // follow it, so at most 2 candidates in 8 are decided without counter
+  task automatic without_counter_figure(string prefix, int unsigned opening [COUNTERS],
+                                        int unsigned closing [COUNTERS], longint offered);
+    longint without_counter;
+    without_counter = closing[CNT_WITHOUT_COUNTER] - opening[CNT_WITHOUT_COUNTER];
+    $display("FIGURE %sdecided_without_counter_per_kcycle %0d", prefix, (without_counter * 1000) / offered);
+    if (without_counter * TURN_PERIOD > 2 * (offered + TURN_PERIOD)) begin
+      fail($sformatf("%s%0d of %0d candidates decided without counter, more than 2 in %0d",
+                     prefix, without_counter, offered, TURN_PERIOD));
+    end
+  endtask
+
+  // A clk_l2 reset sets every counter to 2. Counter 0 of sixteen old and
+  // eight new words is then raised to 3 by a first hit. Each old word is
+  // decided once and then trained by the first hit of a line of its own, so
+  // the first eight are placed and written to, and the updates of the rest
+  // wait in the slots or are dropped. The candidates then move with no gap
+  // to the eight new words, which miss the cache with every entry dirty.
+  // Each new line is used, so no update goes down, no decided counter
+  // leaves 3 and a candidate is filtered only when it is decided without
+  // its counter.
+  task automatic switch_with_every_entry_dirty();
+    bit [39:0]   lines [$];
+    bit [47:0]   pcs [$];
+    bit [39:0]   named [$];
+    int unsigned opening [COUNTERS];
+    int unsigned closing [COUNTERS];
+    int unsigned dropped_before;
+    int unsigned dropped_early;
+    int unsigned dropped_late;
+    int unsigned without_early;
+    int unsigned without_late;
+    longint      switched;
+    longint      offered;
+    longint      filtered;
+    longint      without_counter;
+
+    quiet();
+    assert_l2_reset();
+    wait_cycles(8);
+    release_l2_reset();
+    wait_ports_open();
+    set_config(ADDR_PROBE, 0);
+
+    // Counter 0 of every word to 3
+    for (int word = 0; word < 24; word++) begin
+      lines.push_back(line_of(word, 1900));
+      pcs.push_back(PC_SWITCH + 48'(16 * word));
+    end
+    prefetch_each(lines, pcs, "switch set-up");
+    wait_fills();
+    read_one(CNT_TRAIN_DROPPED, dropped_before);
+    paced_lookups(lines);
+    expect_counter(CNT_TRAIN_DROPPED, dropped_before, "switch set-up");
+    named = lines;
+
+    // Lines whose first hits train counter 1 of the old words
+    lines.delete();
+    pcs.delete();
+    for (int word = 0; word < 16; word++) begin
+      lines.push_back(line_of(word, 1901));
+      pcs.push_back(PC_SWITCH + 48'(16 * word + 1));
+    end
+    prefetch_each(lines, pcs, "switch set-up");
+    wait_fills();
+    quiet();
+
+    set_config(ADDR_THRESHOLD, 3);
+    read_idle(opening);
+    read_one(CNT_WITHOUT_COUNTER, opening[CNT_WITHOUT_COUNTER]);
+    auto_demand_percent = 100;
+    offered             = count_cand_offered;
+
+    // Old words on lines already present, so that none allocates, and the
+    // stream of new words behind them
+    for (int word = 0; word < 16; word++) begin
+      push_candidate(named[word], PC_SWITCH + 48'(16 * word));
+    end
+    stream_pcs.delete();
+    for (int word = 16; word < 24; word++) begin
+      stream_pcs.push_back(PC_SWITCH + 48'(16 * word));
+    end
+    stream_pc_index = 0;
+    stream_line     = 40'h00_00c0_0000;
+    stream_stride   = 1;
+    stream_on       = 1;
+    foreach (lines[index]) begin
+      push_lookup(lines[index]);
+      @(posedge clk_l2);
+    end
+    switched = cycle;
+    wait_cycles(SWITCH_WINDOW - (cycle - switched));
+    read_one(CNT_TRAIN_DROPPED, dropped_early);
+    read_one(CNT_WITHOUT_COUNTER, without_early);
+    wait_cycles(2 * SWITCH_WINDOW - (cycle - switched));
+    read_one(CNT_TRAIN_DROPPED, dropped_late);
+    read_one(CNT_WITHOUT_COUNTER, without_late);
+    stream_on = 0;
+    while (candidate_queue.size() > 0) begin
+      @(posedge clk_l2);
+    end
+    offered             = count_cand_offered - offered;
+    auto_demand_percent = 0;
+    quiet();
+    read_idle(closing);
+    read_one(CNT_WITHOUT_COUNTER, closing[CNT_WITHOUT_COUNTER]);
+    set_config(ADDR_THRESHOLD, 2);
+    set_config(ADDR_PROBE, RESET_PROBE);
+
+    filtered        = closing[CNT_CAND_FILTERED] - opening[CNT_CAND_FILTERED];
+    without_counter = closing[CNT_WITHOUT_COUNTER] - opening[CNT_WITHOUT_COUNTER];
+    $display("FIGURE filter_switch_lost_early %0d", dropped_early - opening[CNT_TRAIN_DROPPED]);
+    $display("FIGURE filter_switch_lost_late %0d", dropped_late - dropped_early);
+    $display("FIGURE filter_switch_without_counter_early %0d", without_early - opening[CNT_WITHOUT_COUNTER]);
+    $display("FIGURE filter_switch_without_counter_late %0d", without_late - without_early);
+    without_counter_figure("filter_switch_", opening, closing, offered);
+    $display("switch with every entry dirty: %0d candidates, %0d filtered, %0d decided without counter, %0d of %0d updates lost, %0d down",
+             offered, filtered, without_counter,
+             closing[CNT_TRAIN_DROPPED] - opening[CNT_TRAIN_DROPPED],
+             (closing[CNT_TRAIN_UP] - opening[CNT_TRAIN_UP]) + (closing[CNT_TRAIN_DOWN] - opening[CNT_TRAIN_DOWN]),
+             closing[CNT_TRAIN_DOWN] - opening[CNT_TRAIN_DOWN]);
+
+    // Checks
+    if (dropped_late != dropped_early) begin
+      fail($sformatf("switch with every entry dirty: %0d updates dropped in cycles %0d to %0d after the switch",
+                     dropped_late - dropped_early, SWITCH_WINDOW, 2 * SWITCH_WINDOW));
+    end
+    if (without_early == opening[CNT_WITHOUT_COUNTER]) begin
+      fail("switch with every entry dirty: no candidate decided without counter after the switch");
+    end
+    if (without_late != without_early) begin
+      fail($sformatf("switch with every entry dirty: %0d candidates decided without counter in cycles %0d to %0d after the switch",
+                     without_late - without_early, SWITCH_WINDOW, 2 * SWITCH_WINDOW));
+    end
+    if (closing[CNT_TRAIN_DOWN] != opening[CNT_TRAIN_DOWN]) begin
+      fail($sformatf("switch with every entry dirty: %0d down updates, so counters left 3",
+                     closing[CNT_TRAIN_DOWN] - opening[CNT_TRAIN_DOWN]));
+    end
+    else if (filtered != without_counter) begin
+      fail($sformatf("switch with every entry dirty: %0d candidates filtered at 3, %0d decided without counter",
+                     filtered, without_counter));
+    end
+  endtask
+
   task automatic test_filter();
     bit [39:0]   line;
     bit [39:0]   first_line;
     bit [39:0]   lines [$];
     bit [47:0]   pcs [$];
     int unsigned filtered;
+    int unsigned filtered_after;
+    int unsigned without_counter;
+    int unsigned without_counter_after;
     int unsigned passed_before;
     int unsigned probes;
     int unsigned up;
@@ -3992,17 +4349,28 @@
     end
     prefetch_each(lines, pcs, "filter index set-up");
     quiet();
-    foreach (lines[index]) begin
-      push_lookup(lines[index]);
-    end
-    wait_responses();
-    quiet();
+    read_one(CNT_TRAIN_DROPPED, dropped);
+    paced_lookups(lines);
+    expect_counter(CNT_TRAIN_DROPPED, dropped, "first hits of every line");
+
+    // Every counter stands at 3, so a candidate is filtered only when it is
+    // decided in a training turn with the value 2
     set_config(ADDR_THRESHOLD, 3);
     foreach (lines[index]) begin
       lines[index] = line_of(index / 4, 1300 + index % 4);
     end
-    prefetch_each(lines, pcs, "counter trained by the first hit of its line");
+    read_one(CNT_CAND_FILTERED, filtered);
+    read_one(CNT_WITHOUT_COUNTER, without_counter);
+    prefetch_each(lines, pcs, "counter trained by the first hit of its line", 41);
     quiet();
+    read_one(CNT_CAND_FILTERED, filtered_after);
+    read_one(CNT_WITHOUT_COUNTER, without_counter_after);
+    $display("filter: index of every line, %0d candidates filtered, %0d decided without counter",
+             filtered_after - filtered, without_counter_after - without_counter);
+    if (filtered_after - filtered != without_counter_after - without_counter) begin
+      fail($sformatf("counter trained by the first hit of its line: %0d candidates filtered at 3, %0d decided without counter",
+                     filtered_after - filtered, without_counter_after - without_counter));
+    end
 
     // One PC_WORD_A candidate in every seventeen, the rest on sixteen other
     // words, all below the threshold at 2. The sixteen words take the port in
@@ -4154,6 +4522,12 @@
 
     phase("write-back of the last entry in the rotation");
     write_back_last_in_rotation();
+
+    phase("switch of words with every entry dirty");
+    switch_with_every_entry_dirty();
+`ifdef BENCH_PROBES
+    turn_figures();
+`endif
     close_run();
   endtask
 
