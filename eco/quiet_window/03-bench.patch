--- a/tb/nancy_dam_tb.sv
+++ b/tb/nancy_dam_tb.sv
@@ -135,6 +135,8 @@
   int     writes_accepted = 0;
   int     events_accepted = 0;
   int     crossings_seen = 0;
+  int     misses_seen = 0;
+  int     faults_seen[256];
   real    outputs_due_since = -1.0;
   real    last_output_time = -1000.0;
 
@@ -245,6 +247,8 @@
       if (message != "") fail({"north port: ", message});
       events_accepted++;
       if (cpl_event[63:62] == 2'd1) crossings_seen++;
+      if (cpl_event[63:62] == 2'd2) misses_seen++;
+      if (cpl_event[63:62] == 2'd3) faults_seen[cpl_event[31:24]]++;
       last_output_time = $realtime;
     end
     prev_cpl_wait = (cpl_valid === 1'b1) && !cpl_ready;
@@ -703,8 +707,13 @@
   // Share of the windows of setup_tables that count every submessage
   int        count_all_percent = 30;
 
-  // Probes of window entry bit 54
-  typedef enum int {PROBE_GOOD, PROBE_UNALIGNED, PROBE_PAST, PROBE_STALE, PROBE_MISS} probe_e;
+  // Share of the windows of setup_tables that are quiet, and the faults
+  // that put_random aims at them
+  int        quiet_percent = 25;
+  int        quiet_faults_sent = 0;
+
+  // Probes of window entry bits 54 and 55
+  typedef enum int {PROBE_GOOD, PROBE_UNALIGNED, PROBE_PAST, PROBE_STALE, PROBE_MISS, PROBE_LONG} probe_e;
 
   typedef struct {
     probe_e kind;
@@ -720,6 +729,10 @@
   bit [31:0] expect_threshold[16];
   int        expect_crossings;
   int        unflagged_crossings = 0;
+  int        expect_faults[256];
+  int        expect_misses;
+  int        faults_mark[256];
+  int        misses_mark;
 
   // Stimulus, kept in a class so the simulator builds each task once
   class bench_tasks;
@@ -867,12 +880,13 @@
         int pages = 1 + $urandom_range(2);
         bit valid = 1, perm = 1;
         bit count_all = $urandom_range(99) < count_all_percent;
+        bit quiet = $urandom_range(99) < quiet_percent;
         if (w == WIN_INVALID) valid = 0;
         if (w == WIN_NO_WRITE) perm = 0;
         if (w == WIN_EMPTY) pages = 0;
         if (w == WIN_HUGE) pages = 21'h1F_FFFF;
         if (w == WIN_WRAP) base = '1;
-        window_entry[w] = {valid, perm, 7'($urandom), count_all, 21'(pages), base};
+        window_entry[w] = {valid, perm, 6'($urandom), quiet, count_all, 21'(pages), base};
         write_window(w, window_entry[w]);
         write_counter(w, 0, $urandom_range(3));
       end
@@ -988,9 +1002,17 @@
       if (pick >= 12 && pick < 18) offset = offset | 32'($urandom_range(1, 7));
       if (pick >= 18 && pick < 22) offset = 32'(window_pages(window) * 4096 - len + 8 * $urandom_range(1, 3));
       if (pick >= 22 && pick < 25) len = 57 + $urandom_range(6);
+      if (pick >= 12 && window_entry[window][55] && bounds_fault(window, len, offset)) quiet_faults_sent++;
       put_sub(words, tag, len, $urandom_range(99) < flag_percent, offset);
     endfunction
 
+    // Rule 3 of the outcome table, against the bench's copy of the window
+    function bit bounds_fault(int window, int len, bit [31:0] offset);
+      bit [63:0] entry = window_entry[window];
+      return !entry[63] || !entry[62] || len > 56 || offset[2:0] != 0
+             || 34'(offset) + 34'(len) > 34'({entry[53:33], 12'd0});
+    endfunction
+
     // Pad to the end of a flit with tag misses, so a word read past the
     // valid bytes shows up as an extra event
     function void pad_flit(ref bit [63:0] words[$]);
@@ -1377,6 +1399,18 @@
       plan.push_back(lane1);
     endfunction
 
+    // Shuffle whole pairs so that lanes stay put
+    function void shuffle_pairs(ref probe_t plan[$]);
+      for (int i = plan.size() / 2 - 1; i > 0; i--) begin
+        int     j = $urandom_range(i);
+        probe_t lane0 = plan[2 * i], lane1 = plan[2 * i + 1];
+        plan[2 * i] = plan[2 * j];
+        plan[2 * i + 1] = plan[2 * j + 1];
+        plan[2 * j] = lane0;
+        plan[2 * j + 1] = lane1;
+      end
+    endfunction
+
     // Update the expected count and crossings for one probe
     function void judge_probe(probe_t p);
       bit [32:0] next;
@@ -1398,6 +1432,10 @@
         PROBE_PAST: offset = 32'(window_pages(p.window) * 4096 - len + 8 * $urandom_range(1, 3));
         PROBE_STALE: tag = stale_tag[p.window];
         PROBE_MISS: tag = miss_tag(pick_set(p.window % 2));
+        PROBE_LONG: begin
+          len = 57 + $urandom_range(6);
+          offset = good_offset(p.window, 64);
+        end
         default: ;
       endcase
       put_sub(words, tag, len, p.flag, offset);
@@ -1406,8 +1444,9 @@
 
     // Load windows 0 to 15 for a round. Windows 2k and 2k + 1 count every
     // submessage in alternate rounds, and in every fourth round four of them
-    // fault with the bit set. The reserved bits take the opposite value, so
-    // a read of bit 55 in place of 54 shows.
+    // fault with the bit set. Bits 61:55 take the opposite value, so a read
+    // of bit 55 in place of 54 shows, and a window that counts only flagged
+    // submessages is quiet.
     task load_probe_windows(int round);
       for (int w = 0; w < 16; w++) begin
         bit counts_all = ((w / 2 + round) % 2) == 1;
@@ -1503,16 +1542,7 @@
           plan_pair(plan, filler(w), probe(fault, w, 1'($urandom)));
         end
 
-        // Shuffle whole pairs so that lanes stay put
-        for (int i = plan.size() / 2 - 1; i > 0; i--) begin
-          int     j = $urandom_range(i);
-          probe_t lane0 = plan[2 * i], lane1 = plan[2 * i + 1];
-          plan[2 * i] = plan[2 * j];
-          plan[2 * i + 1] = plan[2 * j + 1];
-          plan[2 * j] = lane0;
-          plan[2 * j + 1] = lane1;
-        end
-
+        shuffle_pairs(plan);
         arm_probe_counters(plan);
         words = {};
         foreach (plan[i]) put_probe(words, plan[i], len);
@@ -1558,6 +1588,145 @@
       if (unflagged_crossings == 0) fail("no crossing was reached by an unflagged submessage");
     endtask
 
+    // Load windows 0 to 15 for a quiet round. Windows 2k and 2k + 1 share
+    // bit 55 in rounds 0, 1, 4 and 5 and differ in the others, windows w and
+    // w ^ 2 always differ, and each group of four takes every kind in turn.
+    // Bits 61:56 take the opposite value and bit 54 either, so a read of a
+    // neighbouring bit shows.
+    task load_quiet_windows(int round);
+      for (int w = 0; w < 16; w++) begin
+        bit quiet = (w / 2 + round + (w % 2) * (round / 2)) % 2;
+        bit counts_all = quiet ^ ((w / 8 + round) % 2);
+        int kind = (w / 4 + round) % 4;
+        bit valid = kind != 2, perm = kind != 3;
+        probe_counts_all[w] = counts_all;
+        probe_window_good[w] = valid && perm;
+        window_entry[w] = {valid, perm, {6{!quiet}}, quiet, counts_all, window_entry[w][53:0]};
+        write_window(w, window_entry[w]);
+      end
+    endtask
+
+    // A fault of the given cause, or any submessage to an invalid window or
+    // one without write permission
+    function probe_t fault_probe(int window, probe_e cause);
+      return probe(probe_window_good[window] ? cause : PROBE_GOOD, window, 1'($urandom));
+    endfunction
+
+    // Put a probe and note the event that it must raise
+    function void put_expected(ref bit [63:0] words[$], input probe_t p, int len);
+      bit fault = p.kind inside {PROBE_UNALIGNED, PROBE_PAST, PROBE_LONG} || !probe_window_good[p.window];
+      put_probe(words, p, len);
+      if (p.kind inside {PROBE_STALE, PROBE_MISS}) expect_misses++;
+      else if (fault && !window_entry[p.window][55]) expect_faults[p.window]++;
+    endfunction
+
+    function void mark_events();
+      faults_mark = faults_seen;
+      misses_mark = misses_seen;
+      foreach (expect_faults[w]) expect_faults[w] = 0;
+      expect_misses = 0;
+    endfunction
+
+    function void check_events(string section);
+      for (int w = 0; w < 256; w++)
+        if (faults_seen[w] - faults_mark[w] != expect_faults[w])
+          fail($sformatf("%s: window %0d (bit 55 %0d) raised %0d bounds faults, expected %0d",
+                         section, w, window_entry[w][55], faults_seen[w] - faults_mark[w], expect_faults[w]));
+      if (misses_seen - misses_mark != expect_misses)
+        fail($sformatf("%s: %0d tag misses, expected %0d", section, misses_seen - misses_mark, expect_misses));
+    endfunction
+
+    // Window entry bit 55 on both lanes and both banks, with windows 0 to 15
+    // reached through probe_tag
+    task test_quiet_window();
+      bit [63:0] words[$];
+      probe_t    plan[$];
+
+      $display("[%0.3f ns] counters: faults on quiet windows, probes in both lanes", $realtime);
+      for (int round = 0; round < 8; round++) begin
+        string section = $sformatf("quiet window, round %0d", round);
+        int    crossings = crossings_seen;
+        int    len = (round % 2) ? 8 : 0;
+        int    quiet_even = -1;
+        wr_ready_percent = (round < 4) ? 100 : 60;
+        load_quiet_windows(round);
+
+        // Plan each window's fault in either lane, beside a good neighbour, a
+        // fault on a window of either bank, a tag miss, and its own window
+        plan = {};
+        for (int w = 0; w < 16; w++) begin
+          probe_e cause = ((round + w) % 2) ? PROBE_UNALIGNED : PROBE_PAST;
+          if (quiet_even < 0 && w % 2 == 0 && window_entry[w][55]) quiet_even = w;
+          plan_pair(plan, fault_probe(w, cause), filler(w));
+          plan_pair(plan, filler(w), fault_probe(w, cause));
+          plan_pair(plan, fault_probe(w, cause), fault_probe(w ^ 1, cause));
+          plan_pair(plan, fault_probe(w ^ 2, cause), fault_probe(w, cause));
+          plan_pair(plan, fault_probe(w, cause), fault_probe(w, cause));
+          plan_pair(plan, probe(PROBE_GOOD, w, 1'($urandom)), fault_probe(w, cause));
+          plan_pair(plan, fault_probe(w, cause), probe(PROBE_MISS, w, 0));
+          plan_pair(plan, probe(PROBE_STALE, w, 0), fault_probe(w, cause));
+        end
+        shuffle_pairs(plan);
+        arm_probe_counters(plan);
+        mark_events();
+        words = {};
+        foreach (plan[i]) put_expected(words, plan[i], len);
+
+        // Lengths over 56 take a flit each, so they follow the pairs
+        for (int w = 0; w < 16; w++)
+          if (probe_window_good[w]) put_expected(words, probe(PROBE_LONG, w, 1'($urandom)), len);
+        put_expected(words, probe(PROBE_MISS, 1, 0), 0);
+        queue_carrier(words);
+
+        // Cut a submessage to a quiet window by the next carrier's start, and
+        // one by the end of that carrier. A quiet fault in bank 0 goes just
+        // ahead of each, since a malformed lane reads window index 0.
+        words = {};
+        for (int k = 0; k < 7; k++) put_expected(words, fault_probe(quiet_even, PROBE_UNALIGNED), 0);
+        put_sub(words, probe_tag[quiet_even], 16, 1, good_offset(quiet_even, 16));
+        repeat (2) void'(words.pop_back());
+        queue_carrier(words, 1, 0);
+        words = {};
+        put_expected(words, fault_probe(quiet_even, PROBE_PAST), 0);
+        put_sub(words, probe_tag[quiet_even], 16, 1, good_offset(quiet_even, 16));
+        void'(words.pop_back());
+        queue_carrier(words);
+        expect_faults[0] += 2;
+        drain();
+        check_probe_counts(section, crossings);
+        check_events(section);
+      end
+      wr_ready_percent = 100;
+      flip_quiet_window();
+      load_probe_windows(0);
+    endtask
+
+    // A window write between two flits of one carrier sets or clears bit 55,
+    // on windows 0, 1, 4 and 5 (valid), 8 and 9 (not valid) and 12 and 13
+    // (no write permission). The miss that ends the first flit is delivered
+    // before the write starts, and the second flit is sent after its
+    // response, so the point of the write lies between the two.
+    task flip_quiet_window();
+      bit [63:0] words[$];
+      load_quiet_windows(0);
+      $display("[%0.3f ns] counters: window writes flipping bit 55 inside a carrier", $realtime);
+      for (int turn = 0; turn < 8; turn++) begin
+        int window = 4 * (turn / 2) + turn % 2;
+        for (int half = 0; half < 2; half++) begin
+          string section = $sformatf("bit 55 flip, window %0d, flit %0d of 2", window, half + 1);
+          window_entry[window][55] = half ^ ((turn / 2 + turn) % 2);
+          write_window(window, window_entry[window]);
+          mark_events();
+          words = {};
+          for (int k = 0; k < 7; k++) put_expected(words, fault_probe(window, (k % 2) ? PROBE_UNALIGNED : PROBE_PAST), 0);
+          put_expected(words, probe(PROBE_MISS, window, 0), 0);
+          queue_carrier(words, !half, half);
+          drain();
+          check_events(section);
+        end
+      end
+    endtask
+
     // Flagged submessages racing counter and threshold writes
     task test_counters();
       bit [63:0] words[$];
@@ -1789,6 +1958,7 @@
 
         probe_tag = window_tag;
         test_count_every();
+        test_quiet_window();
       end
 
       $display("[%0.3f ns] counters: misses and faults mixed with table writes", $realtime);
@@ -2568,6 +2738,7 @@
               bit [63:0] entry = window_entry[w];
               entry[62] = ($urandom_range(3) != 0);
               if ($urandom_range(2) == 0) entry[54] = !entry[54];
+              if ($urandom_range(2) == 0) entry[55] = !entry[55];
               void'(ahb_post(1, 16'h2000 + 16'(8 * w), 3'd3, entry));
             end
             2: void'(ahb_post(1, 16'h2804 + 16'(8 * $urandom_range(WINDOWS - 1)), 3'd2, {32'($urandom_range(30)), 32'd0}));
@@ -2592,6 +2763,8 @@
         if (flitq.size() > 30) wait_clk(20);
       end
       drain();
+      $display("[%0.3f ns] random: %0d faults aimed at quiet windows", $realtime, quiet_faults_sent);
+      if (quiet_faults_sent == 0) fail("no fault was aimed at a quiet window");
     endtask
 
   endclass
