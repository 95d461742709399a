--- a/tb/nancy_dam_tb.sv
+++ b/tb/nancy_dam_tb.sv
@@ -700,6 +700,27 @@
     return {entry[63], entry[62], spare, entry[53:33], entry[32:0]};
   endfunction
 
+  // Share of the windows of setup_tables that count every submessage
+  int        count_all_percent = 30;
+
+  // Probes of window entry bit 54
+  typedef enum int {PROBE_GOOD, PROBE_UNALIGNED, PROBE_PAST, PROBE_STALE, PROBE_MISS} probe_e;
+
+  typedef struct {
+    probe_e kind;
+    int     window;
+    bit     flag;
+  } probe_t;
+
+  bit [23:0] probe_tag[16];
+  bit [23:0] stale_tag[16];
+  bit        probe_counts_all[16];
+  bit        probe_window_good[16];
+  bit [31:0] expect_count[16];
+  bit [31:0] expect_threshold[16];
+  int        expect_crossings;
+  int        unflagged_crossings = 0;
+
   // Stimulus, kept in a class so the simulator builds each task once
   class bench_tasks;
 
@@ -845,12 +866,13 @@
         bit [32:0] base = {1'b0, 32'($urandom)};
         int pages = 1 + $urandom_range(2);
         bit valid = 1, perm = 1;
+        bit count_all = $urandom_range(99) < count_all_percent;
         if (w == WIN_INVALID) valid = 0;
         if (w == WIN_NO_WRITE) perm = 0;
         if (w == WIN_EMPTY) pages = 0;
         if (w == WIN_HUGE) pages = 21'h1F_FFFF;
         if (w == WIN_WRAP) base = '1;
-        window_entry[w] = {valid, perm, 8'($urandom), 21'(pages), base};
+        window_entry[w] = {valid, perm, 7'($urandom), count_all, 21'(pages), base};
         write_window(w, window_entry[w]);
         write_counter(w, 0, $urandom_range(3));
       end
@@ -1332,6 +1354,210 @@
       #(0.25 * clk_period) rst_n = 1;
     endtask
 
+    function probe_t probe(probe_e kind, int window, bit flag);
+      probe_t p;
+      p.kind = kind;
+      p.window = window;
+      p.flag = flag;
+      return p;
+    endfunction
+
+    // Pick a neighbour for a probe: the window beside it in the other bank,
+    // the next one in its own bank, or a miss
+    function probe_t filler(int window);
+      case ($urandom_range(2))
+        0: return probe(PROBE_GOOD, window ^ 1, 1'($urandom));
+        1: return probe(PROBE_GOOD, window ^ 2, 1'($urandom));
+        default: return probe(PROBE_MISS, window, 1'($urandom));
+      endcase
+    endfunction
+
+    function void plan_pair(ref probe_t plan[$], input probe_t lane0, probe_t lane1);
+      plan.push_back(lane0);
+      plan.push_back(lane1);
+    endfunction
+
+    // Update the expected count and crossings for one probe
+    function void judge_probe(probe_t p);
+      bit [32:0] next;
+      if (p.kind != PROBE_GOOD || !probe_window_good[p.window]) return;
+      if (!p.flag && !probe_counts_all[p.window]) return;
+      next = 33'(expect_count[p.window]) + 33'd1;
+      if (expect_threshold[p.window] != 0 && next == 33'(expect_threshold[p.window])) begin
+        expect_crossings++;
+        if (!p.flag) unflagged_crossings++;
+      end
+      expect_count[p.window] = next[31:0];
+    endfunction
+
+    function void put_probe(ref bit [63:0] words[$], input probe_t p, int len);
+      bit [23:0] tag = probe_tag[p.window];
+      bit [31:0] offset = good_offset(p.window, len);
+      case (p.kind)
+        PROBE_UNALIGNED: offset = offset | 32'($urandom_range(1, 7));
+        PROBE_PAST: offset = 32'(window_pages(p.window) * 4096 - len + 8 * $urandom_range(1, 3));
+        PROBE_STALE: tag = stale_tag[p.window];
+        PROBE_MISS: tag = miss_tag(pick_set(p.window % 2));
+        default: ;
+      endcase
+      put_sub(words, tag, len, p.flag, offset);
+      judge_probe(p);
+    endfunction
+
+    // Load windows 0 to 15 for a round. Windows 2k and 2k + 1 count every
+    // submessage in alternate rounds, and in every fourth round four of them
+    // fault with the bit set. The reserved bits take the opposite value, so
+    // a read of bit 55 in place of 54 shows.
+    task load_probe_windows(int round);
+      for (int w = 0; w < 16; w++) begin
+        bit counts_all = ((w / 2 + round) % 2) == 1;
+        bit valid = 1, perm = 1;
+        if (round % 4 == 3 && w % 8 >= 6) begin
+          counts_all = 1;
+          if ((w % 8 == 6) == (w < 8)) valid = 0;
+          else perm = 0;
+        end
+        probe_counts_all[w] = counts_all;
+        probe_window_good[w] = valid && perm;
+        window_entry[w] = {valid, perm, {7{!counts_all}}, counts_all, window_entry[w][53:0]};
+        write_window(w, window_entry[w]);
+      end
+    endtask
+
+    // Give each window a threshold that the planned traffic reaches, on an
+    // unflagged submessage where there is one, or just misses
+    task arm_probe_counters(probe_t plan[$]);
+      for (int w = 0; w < 16; w++) begin
+        bit [31:0] count = $urandom;
+        int        counted = 0;
+        int        unflagged[$];
+        int        reach;
+        foreach (plan[i]) begin
+          if (plan[i].window != w || plan[i].kind != PROBE_GOOD || !probe_window_good[w]) continue;
+          if (!plan[i].flag && !probe_counts_all[w]) continue;
+          counted++;
+          if (!plan[i].flag) unflagged.push_back(counted);
+        end
+        if (unflagged.size() > 0 && $urandom_range(3) != 0) reach = unflagged[$urandom_range(unflagged.size() - 1)];
+        else reach = $urandom_range(1, counted + 1);
+        expect_count[w] = count;
+        expect_threshold[w] = count + 32'(reach);
+        write_counter(w, expect_threshold[w], count);
+      end
+      expect_crossings = 0;
+    endtask
+
+    task check_probe_counts(string section, int crossings_before);
+      bit [63:0] value;
+      for (int w = 0; w < 16; w++) begin
+        read_counter(w, value);
+        if (value[31:0] != expect_count[w])
+          fail($sformatf("%s: window %0d (bit 54 %0d) count %h, expected %h", section, w, probe_counts_all[w], value[31:0], expect_count[w]));
+      end
+      if (crossings_seen - crossings_before != expect_crossings)
+        fail($sformatf("%s: %0d crossings, expected %0d", section, crossings_seen - crossings_before, expect_crossings));
+    endtask
+
+    // Window entry bit 54 on both lanes and both banks, with windows 0 to 15
+    // reached through probe_tag
+    task test_count_every();
+      bit [63:0] words[$];
+      probe_t    plan[$];
+      int        stale_sets[$];
+
+      // Add invalid tag entries that name windows 0 to 15, in four sets of their own
+      while (stale_sets.size() < 4) begin
+        int set = 2 * $urandom_range(255) + stale_sets.size() % 2;
+        bit clash = 0;
+        foreach (even_sets[i]) if (even_sets[i] == set) clash = 1;
+        foreach (odd_sets[i]) if (odd_sets[i] == set) clash = 1;
+        foreach (probe_tag[w]) if (int'(probe_tag[w][8:0]) == set) clash = 1;
+        foreach (stale_sets[i]) if (stale_sets[i] == set) clash = 1;
+        if (!clash) stale_sets.push_back(set);
+      end
+      for (int w = 0; w < 16; w++) begin
+        bit [14:0] high = {11'($urandom), 4'(w)};
+        stale_tag[w] = {high, 9'(stale_sets[w / 4])};
+        write_tag(stale_sets[w / 4], w % 4, {1'b0, 8'($urandom), high, 8'(w)});
+      end
+
+      $display("[%0.3f ns] counters: windows that count every submessage, probes in both lanes", $realtime);
+      for (int round = 0; round < 8; round++) begin
+        int crossings = crossings_seen;
+        int len = (round % 2) ? 8 : 0;
+        int last = -1;
+        wr_ready_percent = (round < 4) ? 100 : 60;
+        load_probe_windows(round);
+
+        // Plan each window alone in either lane, beside its own flagged
+        // traffic, twice in one pair, and faulting or missing in either lane
+        plan = {};
+        for (int w = 0; w < 16; w++) begin
+          probe_e fault = ((round + w) % 3 == 0) ? PROBE_UNALIGNED : ((round + w) % 3 == 1) ? PROBE_PAST : PROBE_STALE;
+          plan_pair(plan, probe(PROBE_GOOD, w, 0), filler(w));
+          plan_pair(plan, filler(w), probe(PROBE_GOOD, w, 0));
+          plan_pair(plan, probe(PROBE_GOOD, w, 1), probe(PROBE_GOOD, w, 0));
+          plan_pair(plan, probe(PROBE_GOOD, w, 0), probe(PROBE_GOOD, w, 1));
+          plan_pair(plan, probe(PROBE_GOOD, w, 0), probe(PROBE_GOOD, w, 0));
+          plan_pair(plan, probe(fault, w, 0), filler(w));
+          plan_pair(plan, filler(w), probe(fault, w, 1'($urandom)));
+        end
+
+        // Shuffle whole pairs so that lanes stay put
+        for (int i = plan.size() / 2 - 1; i > 0; i--) begin
+          int     j = $urandom_range(i);
+          probe_t lane0 = plan[2 * i], lane1 = plan[2 * i + 1];
+          plan[2 * i] = plan[2 * j];
+          plan[2 * i + 1] = plan[2 * j + 1];
+          plan[2 * j] = lane0;
+          plan[2 * j + 1] = lane1;
+        end
+
+        arm_probe_counters(plan);
+        words = {};
+        foreach (plan[i]) put_probe(words, plan[i], len);
+        put_sub(words, miss_tag(pick_set(1)), 0, 0, $urandom);
+        queue_carrier(words);
+
+        // End a carrier inside an unflagged submessage to a counting window
+        for (int w = 0; w < 16; w++)
+          if (last < 0 && probe_counts_all[w] && probe_window_good[w] && w % 2 == round % 2) last = w;
+        words = {};
+        put_probe(words, probe(PROBE_GOOD, last, 0), 0);
+        put_sub(words, probe_tag[last], 16, 0, good_offset(last, 16));
+        void'(words.pop_back());
+        queue_carrier(words);
+        drain();
+        check_probe_counts($sformatf("count every submessage, round %0d", round), crossings);
+      end
+
+      // Windows 2 and 3 count every submessage in the layout of round 0
+      $display("[%0.3f ns] counters: back-to-back submessages to windows that count every submessage", $realtime);
+      load_probe_windows(0);
+      for (int round = 0; round < 12; round++) begin
+        int crossings = crossings_seen;
+        int targets[$];
+        wr_ready_percent = (round < 6) ? 100 : 50;
+        case (round % 3)
+          0: targets = '{2};
+          1: targets = '{3};
+          default: targets = '{2, 3};
+        endcase
+        plan = {};
+        for (int k = 0; k < 24; k++) plan.push_back(probe(PROBE_GOOD, targets[k % targets.size()], $urandom_range(3) == 0));
+        arm_probe_counters(plan);
+        words = {};
+        foreach (plan[i]) put_probe(words, plan[i], (round % 2) ? 8 * $urandom_range(7) : 0);
+        put_sub(words, miss_tag(pick_set(1)), 0, 0, $urandom);
+        queue_carrier(words);
+        drain();
+        check_probe_counts($sformatf("back-to-back, round %0d", round), crossings);
+      end
+      wr_ready_percent = 100;
+      $display("[%0.3f ns] counters: %0d crossings reached by unflagged submessages", $realtime, unflagged_crossings);
+      if (unflagged_crossings == 0) fail("no crossing was reached by an unflagged submessage");
+    endtask
+
     // Flagged submessages racing counter and threshold writes
     task test_counters();
       bit [63:0] words[$];
@@ -1560,6 +1786,9 @@
           for (int w = 0; w < 16; w++) read_counter_half(w, round % 2, half);
         end
         wr_ready_percent = 100;
+
+        probe_tag = window_tag;
+        test_count_every();
       end
 
       $display("[%0.3f ns] counters: misses and faults mixed with table writes", $realtime);
@@ -1738,6 +1967,12 @@
         bit [23:0] tag_a = {way_high[set_a][0], 9'(set_a)};
         bit [23:0] tag_b = {way_high[set_b][0], 9'(set_b)};
         int        win_a = way_window[set_a][0], win_b = way_window[set_b][0];
+
+        // Clear bit 54 of both windows, since the padding and an unflagged lane must not count
+        window_entry[win_a][54] = 0;
+        window_entry[win_b][54] = 0;
+        write_window(win_a, window_entry[win_a]);
+        write_window(win_b, window_entry[win_b]);
         for (int queued = 13; queued <= 16; queued++) begin
           for (int crossings = 1; crossings <= 2; crossings++) begin
             bit [31:0] count_a = $urandom, count_b = $urandom;
@@ -2226,6 +2461,79 @@
         drain();
       end
       wr_low_runs = 0;
+      flip_count_every();
+    endtask
+
+    // A window write that sets or clears bit 54 is taken, then the held
+    // flits to that window are released a few cycles later. The write may
+    // land anywhere in that carrier, which the model follows, and the
+    // carrier sent after its response must see the new bit.
+    task flip_count_every();
+      int sets[$] = {even_sets, odd_sets};
+      $display("[%0.3f ns] tables: window writes flipping bit 54 just ahead of traffic", $realtime);
+      for (int parity = 0; parity < 2; parity++) begin
+        int        set = -1, way = 0, window;
+        bit [23:0] tag;
+        foreach (sets[i])
+          for (int w = 0; w < 4; w++)
+            if (set < 0 && way_window[sets[i]][w] % 2 == parity) begin
+              set = sets[i];
+              way = w;
+            end
+        if (set < 0) begin
+          fail($sformatf("no way holds a window of parity %0d", parity));
+          continue;
+        end
+        window = way_window[set][way];
+        tag = {way_high[set][way], 9'(set)};
+
+        for (int turn = 0; turn < 20; turn++) begin
+          bit        counts_all = turn % 2;
+          int        delay = turn / 2;
+          bit [63:0] entry = {2'b11, 7'($urandom), !counts_all, window_entry[window][53:0]};
+          bit [31:0] count = $urandom;
+          bit [63:0] words[$];
+          bit [63:0] earlier, later;
+          bit [63:0] rdata;
+          bit        error;
+          int        id;
+          write_window(window, entry);
+          write_counter(window, count + 32'($urandom_range(1, 8)), count);
+          wait_clk(5);
+
+          words = {};
+          for (int k = 0; k < 8; k++) put_sub(words, tag, 0, $urandom_range(3) == 0, good_offset(window, 0));
+          put_sub(words, miss_tag(pick_set(1)), 0, 0, $urandom);
+          car_hold = 1;
+          queue_carrier(words);
+          @(posedge hclk);
+          entry[54] = counts_all;
+          entry[61:55] = 7'($urandom);
+          id = ahb_post(1, 16'h2000 + 16'(8 * window), 3'd3, entry);
+          while (!(dp.open && dp.kind == K_TABLE)) @(posedge hclk);
+          wait_clk(delay);
+          car_hold = 0;
+          ahb_wait(id, error, rdata);
+          if (error) fail("window write ended ERROR with the pipeline moving");
+          window_entry[window] = entry;
+          drain();
+
+          // Send one flagged and three unflagged submessages after the response, in both lanes
+          read_counter(window, earlier);
+          words = {};
+          put_sub(words, tag, 0, 0, good_offset(window, 0));
+          put_sub(words, tag, 0, 1, good_offset(window, 0));
+          put_sub(words, tag, 0, 0, good_offset(window, 0));
+          put_sub(words, tag, 0, 0, good_offset(window, 0));
+          put_sub(words, miss_tag(pick_set(1)), 0, 0, $urandom);
+          queue_carrier(words);
+          drain();
+          read_counter(window, later);
+          if (later[31:0] - earlier[31:0] != (counts_all ? 32'd4 : 32'd1))
+            fail($sformatf("window %0d counted %0d of 4 submessages after a write that made bit 54 %0d, expected %0d",
+                           window, later[31:0] - earlier[31:0], counts_all, counts_all ? 4 : 1));
+        end
+      end
     endtask
 
     task test_random();
@@ -2259,6 +2567,7 @@
               int w = $urandom_range(WINDOWS - 1);
               bit [63:0] entry = window_entry[w];
               entry[62] = ($urandom_range(3) != 0);
+              if ($urandom_range(2) == 0) entry[54] = !entry[54];
               void'(ahb_post(1, 16'h2000 + 16'(8 * w), 3'd3, entry));
             end
             2: void'(ahb_post(1, 16'h2804 + 16'(8 * $urandom_range(WINDOWS - 1)), 3'd2, {32'($urandom_range(30)), 32'd0}));
