diff -ruN a/tb/rtxq_tb.sv b/tb/rtxq_tb.sv
--- a/tb/rtxq_tb.sv
+++ b/tb/rtxq_tb.sv
@@ -268,6 +268,7 @@
   bit req_base_known;
   int req_seen_count;
   int req_last_seen_base;
+  int base_seen [int];
   bit req_last_seen_bit0;
   int watch_head;
   int watch_moved_at;
@@ -968,6 +969,7 @@
     req_seen_count++;
     req_last_seen_base = req_base;
     req_last_seen_bit0 = req_map[0];
+    base_seen[symbol_cycle] = req_base;
     if (watch_head >= 0 && watch_moved_at < 0 && req_base != watch_head)
       watch_moved_at = symbol_cycle;
     for (int k = 0; k < SLOTS; k++) begin
@@ -1648,38 +1650,30 @@
 
   // Result of one period: 0 copy not in the collision and before it,
   // 1 collision, 2 after it
+  // Result of one period: 0 the copy held the head and both DTUs were
+  // released, 2 the copy was searched after the skip. A copy holds the skip
+  // from its search until its verdict is visible, so neither its search nor
+  // its verdict can meet the skip.
   task automatic sweep_point(bit search_sweep, int offset, int missing, ref int id, output int result);
     longint delta [12];
     int released_before;
+    int releases;
+    string name;
+    name = search_sweep ? "DR-6" : "DR-5";
     released_before = released_total;
     collision_period(id, offset, search_sweep, missing, delta);
-    if (!search_sweep) begin
-      if (delta[COUNTER_OVERWRITE] != 1 || delta[COUNTER_LATE] != 0 || delta[COUNTER_WINDOW] != 0)
-        fail($sformatf("DR-5 offset %0d: OVERWRITES +%0d, LATE_VERDICTS +%0d, WINDOW_DROPS +%0d, expected +1, +0, +0", offset,
-                       delta[COUNTER_OVERWRITE], delta[COUNTER_LATE], delta[COUNTER_WINDOW]));
-      if (delta[COUNTER_SKIP] == 0 && released_total - released_before == 2)
-        result = 0;
-      else if (delta[COUNTER_SKIP] == 1 && released_total - released_before == 1)
-        result = 2;
-      else
-        fail($sformatf("DR-5 offset %0d: %0d skips and %0d releases", offset, delta[COUNTER_SKIP],
-                       released_total - released_before));
-    end else begin
-      if (delta[COUNTER_SKIP] != 1 + missing || released_total - released_before != 1)
-        fail($sformatf("DR-6 offset %0d: %0d skips and %0d releases, expected %0d and 1", offset, delta[COUNTER_SKIP],
-                       released_total - released_before, 1 + missing));
-      if (delta[COUNTER_OVERWRITE] + delta[COUNTER_WINDOW] != 1)
-        fail($sformatf("DR-6 offset %0d: OVERWRITES +%0d, WINDOW_DROPS +%0d", offset, delta[COUNTER_OVERWRITE],
-                       delta[COUNTER_WINDOW]));
-      if (delta[COUNTER_WINDOW] == 1 && delta[COUNTER_LATE] == 0)
-        result = 2;
-      else if (delta[COUNTER_OVERWRITE] == 1 && delta[COUNTER_LATE] == 1)
-        result = 1;
-      else if (delta[COUNTER_OVERWRITE] == 1 && delta[COUNTER_LATE] == 0)
-        result = 0;
-      else
-        fail($sformatf("DR-6 offset %0d: LATE_VERDICTS +%0d", offset, delta[COUNTER_LATE]));
-    end
+    releases = released_total - released_before;
+    result = -1;
+    if (delta[COUNTER_SKIP] == missing && releases == 2 && delta[COUNTER_OVERWRITE] == 1 && delta[COUNTER_WINDOW] == 0
+        && delta[COUNTER_LATE] == 0)
+      result = 0;
+    else if (search_sweep && delta[COUNTER_SKIP] == 1 + missing && releases == 1 && delta[COUNTER_OVERWRITE] == 0
+             && delta[COUNTER_WINDOW] == 1 && delta[COUNTER_LATE] == 0)
+      result = 2;
+    else
+      fail($sformatf("%s offset %0d: %0d skips, %0d releases, OVERWRITES +%0d, WINDOW_DROPS +%0d, LATE_VERDICTS +%0d", name,
+                     offset, delta[COUNTER_SKIP], releases, delta[COUNTER_OVERWRITE], delta[COUNTER_WINDOW],
+                     delta[COUNTER_LATE]));
     id = id_add(id, 2 + missing);
   endtask
 
@@ -1699,32 +1693,337 @@
       if (value != 0 && edge_offset == 1000)
         edge_offset = offset;
     end
-    if (edge_offset == 1000 || edge_offset == -8) begin
-      fail($sformatf("%s sweep did not cross the skip cycle", name));
-      return;
-    end
-    for (int offset = edge_offset - 7; offset < edge_offset; offset++) begin
-      sweep_point(search_sweep, offset, missing, id, value);
-      result[offset + 100] = value;
+    if (search_sweep) begin
+      if (edge_offset == 1000 || edge_offset == -8) begin
+        fail($sformatf("%s sweep did not cross the skip cycle", name));
+        return;
+      end
+      for (int offset = edge_offset - 7; offset < edge_offset; offset++) begin
+        sweep_point(search_sweep, offset, missing, id, value);
+        result[offset + 100] = value;
+      end
     end
     previous = 0;
     count = '{0, 0, 0};
     foreach (result[offset]) begin
-      if (result[offset] < previous || (result[offset] == 1 && previous == 1))
+      if (result[offset] < previous) begin
         fail($sformatf("%s offset %0d: outcome %0d after %0d", name, offset - 100, result[offset], previous));
+        continue;
+      end
       previous = result[offset];
       count[result[offset]]++;
     end
     if (search_sweep)
-      $display("bench: %s sweep: %0d copies searched before the skip, %0d in the skip cycle, %0d after it", name, count[0],
-               count[1], count[2]);
+      $display("bench: %s sweep: %0d copies held the head, %0d searched after the skip", name, count[0], count[2]);
     else
-      $display("bench: DR-5 sweep: %0d copies released before the skip, %0d verdicts in or after the skip cycle", count[0],
-               count[2]);
-    if (search_sweep && count[1] != 1)
-      fail($sformatf("%s sweep did not place exactly one search in the skip cycle", name));
-    if (!search_sweep && (count[0] == 0 || count[2] == 0))
-      fail("DR-5 sweep did not cross the skip cycle");
+      $display("bench: DR-5 sweep: %0d copies held the head, %0d skipped", count[0], count[2]);
+    if (search_sweep && (count[0] == 0 || count[2] == 0))
+      fail($sformatf("%s sweep did not cross the skip cycle", name));
+    if (!search_sweep && count[2] != 0)
+      fail("DR-5 sweep: the head was skipped while its copy arrived");
+  endtask
+
+  // Copies sent in an ECO period
+  localparam int COPY_NONE = 0;
+  localparam int COPY_GOOD = 1;
+  localparam int COPY_BAD = 2;
+  localparam int COPY_OTHER = 3;
+  localparam int COPY_NEXT = 4;
+
+  int eco_skip_at;
+  int eco_counters [5] = '{COUNTER_WINDOW, COUNTER_OVERWRITE, COUNTER_LATE, COUNTER_SKIP, COUNTER_RELEASED};
+
+  // Send H bad and H + 1 good from the same phase of the expiry scan, so
+  // that H + 1's expiry skips H in the same cycle after H + 1's search
+  // (eco_skip_at) unless a copy of H is arriving. A copy of H, or of H + 2
+  // for COPY_OTHER, is searched delay cycles after H + 1's search. For
+  // COPY_NEXT, H + 2 takes the place of H + 1, which is missing until its
+  // copy, so H + 2's expiry skips H in that same cycle.
+  task automatic eco_start(int head, int kind, int delay, output int next_index, output int copy_index);
+    int copy_id;
+    while (cycle % SLOTS != 0)
+      @(posedge clk);
+    @(negedge clk);
+    base_seen.delete();
+    send(head, PLAN_BAD);
+    send(id_add(head, (kind == COPY_NEXT) ? 2 : 1));
+    next_index = records.size() - 1;
+    copy_index = -1;
+    if (kind != COPY_NONE) begin
+      case (kind)
+        COPY_OTHER: copy_id = id_add(head, 2);
+        COPY_NEXT: copy_id = id_add(head, 1);
+        default: copy_id = head;
+      endcase
+      push_idle(delay - cfg_q * cfg_n);
+      send(copy_id, (kind == COPY_BAD) ? PLAN_CRC : PLAN_CLEAN);
+      copy_index = records.size() - 1;
+    end
+    while (records[next_index].search_cycle == 0)
+      @(posedge clk);
+  endtask
+
+  // Strobe req_sym in the given cycles after a reference cycle
+  function automatic void strobe_window(int reference, int from, int to);
+    for (int c = from; c <= to; c++)
+      symbol_plan[reference + c] = 1'b1;
+  endfunction
+
+  // Check the head that req_base showed for the strobe in a cycle
+  function automatic void expect_base(string what, int symbol_cycle, int expected);
+    if (!base_seen.exists(symbol_cycle))
+      fail($sformatf("%s: no request for cycle %0d", what, symbol_cycle));
+    else if (base_seen[symbol_cycle] != expected)
+      fail($sformatf("%s: req_base %0d after cycle %0d, expected %0d", what, base_seen[symbol_cycle], symbol_cycle, expected));
+  endfunction
+
+  task automatic eco_period(int head, int kind, int delay, int strobe_from, int strobe_to, bit verdict_strobes,
+                            output longint delta [12], output int next_search, output int copy_search,
+                            output int copy_verdict);
+    longint start_value [12];
+    longint end_value [12];
+    int next_index;
+    int copy_index;
+    foreach (eco_counters[i])
+      read_counter(eco_counters[i], start_value[eco_counters[i]]);
+    eco_start(head, kind, delay, next_index, copy_index);
+    next_search = records[next_index].search_cycle;
+    strobe_window(next_search, strobe_from, strobe_to);
+    if (verdict_strobes) begin
+      while (records[copy_index].verdict_cycle == 0)
+        @(posedge clk);
+      strobe_window(records[copy_index].verdict_cycle, -1, 1);
+    end
+    wait_stream();
+    wait_cycles(cfg_bound + 3 * SLOTS);
+    settle(5000, "ECO period");
+    foreach (eco_counters[i]) begin
+      read_counter(eco_counters[i], end_value[eco_counters[i]]);
+      delta[eco_counters[i]] = end_value[eco_counters[i]] - start_value[eco_counters[i]];
+    end
+    copy_search = (copy_index >= 0) ? records[copy_index].search_cycle - next_search : 0;
+    copy_verdict = (copy_index >= 0) ? records[copy_index].verdict_cycle - next_search : 0;
+    if (copy_index >= 0 && copy_search != delay)
+      fail($sformatf("ECO period: copy searched %0d cycles after H + 1, planned %0d", copy_search, delay));
+  endtask
+
+  function automatic void expect_counts(string what, longint delta [12], int skips, int overwrites, int window_drops);
+    if (delta[COUNTER_SKIP] != skips || delta[COUNTER_OVERWRITE] != overwrites || delta[COUNTER_WINDOW] != window_drops
+        || delta[COUNTER_LATE] != 0)
+      fail($sformatf("%s: SKIPS +%0d, OVERWRITES +%0d, WINDOW_DROPS +%0d, LATE_VERDICTS +%0d, expected +%0d, +%0d, +%0d, +0", what,
+                     delta[COUNTER_SKIP], delta[COUNTER_OVERWRITE], delta[COUNTER_WINDOW], delta[COUNTER_LATE], skips,
+                     overwrites, window_drops));
+  endfunction
+
+  function automatic void expect_released(string what, int sid, bit expected);
+    if (expected && !released[sid])
+      fail($sformatf("%s: DTU %0d was not released", what, sid));
+    if (!expected && released[sid])
+      fail($sformatf("%s: DTU %0d was released", what, sid));
+  endfunction
+
+  // Directed cases of the rtxq_eco head rule
+  task automatic eco_cases(ref int id);
+    longint delta [12];
+    int next_search;
+    int copy_search;
+    int copy_verdict;
+    int verdict;
+    string what;
+    symbol_rate = 0;
+
+    // Find the skip cycle with no copy
+    eco_period(id, COPY_NONE, 0, cfg_bound - 4, cfg_bound + SLOTS + 12, 1'b0, delta, next_search, copy_search, copy_verdict);
+    eco_skip_at = -1;
+    for (int c = cfg_bound - 3; c <= cfg_bound + SLOTS + 12 && eco_skip_at < 0; c++)
+      if (base_seen.exists(next_search + c) && base_seen[next_search + c] == id_add(id, 1))
+        eco_skip_at = c;
+    if (eco_skip_at < 0) begin
+      fail("ECO: the head was not skipped within the strobes");
+      return;
+    end
+    expect_base("ECO reference", next_search + eco_skip_at - 1, id);
+    expect_counts("ECO reference", delta, 1, 0, 0);
+    expect_released("ECO reference", id_add(id, 1), 1'b1);
+    $display("bench: ECO: with no copy the head is skipped %0d cycles after the search of H + 1", eco_skip_at);
+    id = id_add(id, 2);
+
+    // Search the copy in the skip cycle itself
+    what = "ECO copy searched in the skip cycle";
+    eco_period(id, COPY_GOOD, eco_skip_at, eco_skip_at - 1, eco_skip_at + 1, 1'b0, delta, next_search, copy_search,
+               copy_verdict);
+    for (int c = -1; c <= 1; c++)
+      expect_base(what, next_search + eco_skip_at + c, id);
+    expect_counts(what, delta, 0, 1, 0);
+    expect_released(what, id, 1'b1);
+    expect_released(what, id_add(id, 1), 1'b1);
+    $display("bench: %s checked", what);
+    id = id_add(id, 2);
+
+    // Let the bound expire while the copy arrives
+    what = "ECO bound expired while the copy arrives";
+    eco_period(id, COPY_GOOD, eco_skip_at - 40, eco_skip_at - 1, eco_skip_at + 1, 1'b0, delta, next_search, copy_search,
+               copy_verdict);
+    if (copy_verdict <= eco_skip_at + 1)
+      fail($sformatf("%s: copy verdict %0d cycles after H + 1's search, not after the skip cycle", what, copy_verdict));
+    for (int c = -1; c <= 1; c++)
+      expect_base(what, next_search + eco_skip_at + c, id);
+    expect_counts(what, delta, 0, 1, 0);
+    expect_released(what, id, 1'b1);
+    expect_released(what, id_add(id, 1), 1'b1);
+    $display("bench: %s checked", what);
+    id = id_add(id, 2);
+
+    // Skip the head by the usual rule once a bad copy's verdict is visible
+    what = "ECO bad copy";
+    eco_period(id, COPY_BAD, eco_skip_at - 40, 0, -1, 1'b1, delta, next_search, copy_search, copy_verdict);
+    verdict = next_search + copy_verdict;
+    expect_base(what, verdict - 1, id);
+    expect_base(what, verdict, id);
+    expect_base(what, verdict + 1, id_add(id, 1));
+    expect_counts(what, delta, 1, 1, 0);
+    expect_released(what, id, 1'b0);
+    expect_released(what, id_add(id, 1), 1'b1);
+    $display("bench: %s checked", what);
+    id = id_add(id, 2);
+
+    // Send a copy of H + 2, which holds nothing
+    what = "ECO copy of a DTU that is not the head";
+    eco_period(id, COPY_OTHER, eco_skip_at - 40, eco_skip_at - 1, eco_skip_at, 1'b0, delta, next_search, copy_search,
+               copy_verdict);
+    expect_base(what, next_search + eco_skip_at - 1, id);
+    expect_base(what, next_search + eco_skip_at, id_add(id, 1));
+    expect_counts(what, delta, 1, 0, 0);
+    expect_released(what, id, 1'b0);
+    expect_released(what, id_add(id, 1), 1'b1);
+    expect_released(what, id_add(id, 2), 1'b1);
+    $display("bench: %s checked", what);
+    id = id_add(id, 3);
+
+    // Search a copy of H + 1 in the cycle that skips H
+    // The copy is placed against the head after the skip, so it is the new
+    // head and holds the skip of H + 1 that follows until its verdict.
+    what = "ECO copy of H + 1 searched in the skip cycle";
+    eco_period(id, COPY_NEXT, eco_skip_at, eco_skip_at - 1, eco_skip_at + 2, 1'b0, delta, next_search, copy_search,
+               copy_verdict);
+    expect_base(what, next_search + eco_skip_at - 1, id);
+    for (int c = 0; c <= 2; c++)
+      expect_base(what, next_search + eco_skip_at + c, id_add(id, 1));
+    expect_counts(what, delta, 1, 0, 0);
+    expect_released(what, id, 1'b0);
+    expect_released(what, id_add(id, 1), 1'b1);
+    expect_released(what, id_add(id, 2), 1'b1);
+    $display("bench: %s checked", what);
+    id = id_add(id, 3);
+    symbol_rate = 10;
+  endtask
+
+  // Drop ENABLE, then assert rst_n, while the head waits for its copy
+  task automatic eco_interrupted_wait(ref int id);
+    longint value;
+    longint skips;
+    int next_index;
+    int copy_index;
+    int next_search;
+    string what;
+    symbol_rate = 0;
+    count_max[COUNTER_SKIP] = UNBOUNDED;
+    count_max[COUNTER_LATE] = UNBOUNDED;
+    for (int which = 0; which < 2; which++) begin
+      what = (which == 0) ? "ECO ENABLE falls in the wait" : "ECO core reset in the wait";
+      read_counter(COUNTER_SKIP, skips);
+      eco_start(id, COPY_GOOD, eco_skip_at - 40, next_index, copy_index);
+      next_search = records[next_index].search_cycle;
+      strobe_window(next_search, eco_skip_at - 1, eco_skip_at + 1);
+      while (cycle < next_search + eco_skip_at + 4)
+        @(posedge clk);
+      for (int c = -1; c <= 1; c++)
+        expect_base(what, next_search + eco_skip_at + c, id);
+      $display("bench: %s, %0d cycles before the copy's verdict", what, records[copy_index].verdict_cycle - cycle);
+      if (which == 0) begin
+        disable_queue();
+        wait_cycles(300);
+        read_counter(COUNTER_SKIP, value);
+        if (value != skips)
+          fail($sformatf("%s: %0d skips", what, value - skips));
+        expect_released(what, id, 1'b0);
+        expect_released(what, id_add(id, 1), 1'b0);
+        setup_queue(64, 16, 2, 300, 0);
+        skip_mode = 1'b1;
+        count_max[COUNTER_SKIP] = UNBOUNDED;
+        count_max[COUNTER_LATE] = UNBOUNDED;
+        id = id_add(id, 3);
+        send(id);
+        settle(5000, what);
+        if (!released[id])
+          fail($sformatf("%s: DTU %0d did not synchronize the queue", what, id));
+        id = id_add(id, 1);
+      end else begin
+        core_reset(100.0);
+        id = id_add(id, 3);
+        resume_after_core_reset(id, what);
+      end
+    end
+    for (int i = 0; i < 12; i++) begin
+      read_counter(i, value);
+      count_min[i] = value;
+      count_max[i] = value;
+    end
+    symbol_rate = 10;
+  endtask
+
+  // Copies of the head and of the next DTU back to back, 512 payload bytes
+  // each, with H + 2 good and expiring during the head's copy (R2-2). The
+  // copy of H + 1 is searched while H is still read, before its identifier
+  // becomes the head.
+  task automatic eco_back_to_back(ref int id);
+    longint start_value [12];
+    longint end_value [12];
+    longint delta [12];
+    int later_index;
+    int head_index;
+    int next_index;
+    string what;
+    what = "ECO R2-2";
+    disable_queue();
+    setup_queue(146, 16, 4, 800, 0);
+    symbol_rate = 0;
+    send(id);
+    settle(10000, what);
+    id = id_add(id, 1);
+    foreach (eco_counters[i])
+      read_counter(eco_counters[i], start_value[eco_counters[i]]);
+    base_seen.delete();
+    send(id_add(id, 2));
+    later_index = records.size() - 1;
+    send(id);
+    head_index = records.size() - 1;
+    send(id_add(id, 1));
+    next_index = records.size() - 1;
+    while (records[next_index].search_cycle == 0)
+      @(posedge clk);
+    strobe_window(records[next_index].search_cycle, -1, -1);
+    strobe_window(records[next_index].search_cycle, 150, 150);
+    wait_stream();
+    wait_cycles(cfg_bound + 3 * SLOTS);
+    settle(10000, what);
+    foreach (eco_counters[i]) begin
+      read_counter(eco_counters[i], end_value[eco_counters[i]]);
+      delta[eco_counters[i]] = end_value[eco_counters[i]] - start_value[eco_counters[i]];
+    end
+
+    // Check that H + 2 expired while the head's copy arrived
+    if (records[later_index].search_cycle + cfg_bound <= records[head_index].search_cycle
+        || records[later_index].search_cycle + cfg_bound + SLOTS + 4 >= records[head_index].verdict_cycle)
+      fail($sformatf("%s: H + 2 searched in cycle %0d does not expire between the copy's search %0d and verdict %0d", what,
+                     records[later_index].search_cycle, records[head_index].search_cycle, records[head_index].verdict_cycle));
+    expect_base(what, records[next_index].search_cycle - 1, id);
+    expect_base(what, records[next_index].search_cycle + 150, id_add(id, 1));
+    expect_counts(what, delta, 0, 0, 0);
+    for (int i = 0; i < 3; i++)
+      expect_released(what, id_add(id, i), 1'b1);
+    $display("bench: %s checked, %0d skips", what, delta[COUNTER_SKIP]);
+    id = id_add(id, 3);
   endtask
 
   task automatic run_retransmit();
@@ -1832,6 +2131,9 @@
     // Sweep the search again with a second skip in the next cycle
     collision_sweep(1'b1, 1, id);
 
+    // Hold the head for its arriving copy
+    eco_cases(id);
+
     // Fill the window under a stalled bridge
     settle(5000, "after the sweeps");
     sample_head(head, bit0);
@@ -1855,6 +2157,11 @@
     count_max[COUNTER_SKIP] = count_min[COUNTER_SKIP];
     count_max[COUNTER_LATE] = count_min[COUNTER_LATE];
     check_counters("full window after the sweeps");
+
+    // Wait through ENABLE falling and a core reset, and for back-to-back copies
+    id = id_add(id, SLOTS);
+    eco_interrupted_wait(id);
+    eco_back_to_back(id);
   endtask
 
   // ENABLE falls near the last data byte of a failed codeword. The core
@@ -2193,23 +2500,20 @@
     id = id_add(head, 4);
   endtask
 
-  // One period of the drain-end sweep. The head H is missing, H + 1 is held
+  // One period of the drain sweep. The head H is missing, H + 1 is held
   // good and a good DTU far beyond the window is recorded, so the drain
-  // starts when the record's bound passes, skips H and reads H + 1. The
-  // bridge stalls that read until cycle free_delay after the record's search,
-  // and the drain ends once it is done. A copy of H, or with probe set a new
-  // DTU, is searched copy_delay cycles after the record's search.
+  // starts when the record's bound passes and skips H unless a copy of H is
+  // arriving. The copy is searched copy_delay cycles after the record's
+  // search, and req_sym is strobed from strobe_from to strobe_to after it.
   int drain_counters [6] = '{COUNTER_GOOD, COUNTER_WINDOW, COUNTER_LATE, COUNTER_SKIP, COUNTER_RELEASED, COUNTER_RESYNC};
 
-  task automatic drain_end_period(ref int id, input bit probe, input int copy_delay, input int free_delay,
-                                  output longint delta [12], output bit probe_released, output int copy_search,
-                                  output int copy_verdict);
+  task automatic drain_end_period(ref int id, input int copy_delay, input int strobe_from, input int strobe_to,
+                                  output longint delta [12], output int copy_search, output int head,
+                                  output int record_search);
     longint start_value [12];
     longint end_value [12];
     int record_index;
     int copy_index;
-    int record_search;
-    int probe_id;
 
     // Start synchronized with an empty table
     for (int i = 0; i < 102; i++) begin
@@ -2218,70 +2522,48 @@
       maybe_held[id_add(id, i)] = 1'b0;
     end
     send(id);
-    settle(5000, "drain end period start");
+    settle(5000, "drain period start");
     foreach (drain_counters[i])
       read_counter(drain_counters[i], start_value[drain_counters[i]]);
 
-    // Queue the recorded DTU, H + 1 and the copy or the probe
-    ready_mode = READY_STALL;
-    probe_id = id_add(id, 101);
+    // Queue the recorded DTU, H + 1 and the copy
+    base_seen.delete();
+    head = id_add(id, 1);
     send(id_add(id, 100));
     record_index = records.size() - 1;
     send(id_add(id, 2));
     push_idle(copy_delay - 2 * cfg_q * cfg_n);
-    send(probe ? probe_id : id_add(id, 1));
+    send(head);
     copy_index = records.size() - 1;
-
-    // Free the bridge in its cycle
     while (records[record_index].search_cycle == 0)
       @(posedge clk);
     record_search = records[record_index].search_cycle;
-    if (cycle >= record_search + free_delay)
-      fail($sformatf("drain end: bridge release in cycle %0d already passed", record_search + free_delay));
-    while (cycle < record_search + free_delay)
-      @(posedge clk);
-    #(clk_period * 0.3);
-    ready_mode = READY_ALWAYS;
+    strobe_window(record_search, strobe_from, strobe_to);
     wait_stream();
-    settle(5000, "drain end period");
+    settle(5000, "drain period");
 
     foreach (drain_counters[i]) begin
       read_counter(drain_counters[i], end_value[drain_counters[i]]);
       delta[drain_counters[i]] = end_value[drain_counters[i]] - start_value[drain_counters[i]];
     end
-    probe_released = released[probe_id];
     copy_search = records[copy_index].search_cycle - record_search;
-    copy_verdict = records[copy_index].verdict_cycle - record_search;
+    $display("bench: drain, copy searched in cycle %0d: SKIPS +%0d, WINDOW_DROPS +%0d, LATE_VERDICTS +%0d, head released %b",
+             copy_search, delta[COUNTER_SKIP], delta[COUNTER_WINDOW], delta[COUNTER_LATE], released[head]);
     if (copy_search != copy_delay)
-      fail($sformatf("drain end: copy searched %0d cycles after the record, planned %0d", copy_search, copy_delay));
-    if (delta[COUNTER_RESYNC] != 1 || delta[COUNTER_SKIP] != 1 || !released[id_add(id, 2)])
-      fail($sformatf("drain end: RESYNCS +%0d, SKIPS +%0d, DTU %0d released %b, expected +1, +1, 1", delta[COUNTER_RESYNC],
-                     delta[COUNTER_SKIP], id_add(id, 2), released[id_add(id, 2)]));
-    if (delta[COUNTER_GOOD] != 3)
-      fail($sformatf("drain end: DTU_GOOD +%0d, expected +3", delta[COUNTER_GOOD]));
-    if (probe)
-      $display("bench: drain end, probe searched in cycle %0d, bridge freed in cycle %0d: probe released %b", copy_search,
-               free_delay, probe_released);
-    else
-      $display("bench: drain end, copy searched in cycle %0d, bridge freed in cycle %0d: LATE_VERDICTS +%0d, WINDOW_DROPS +%0d",
-               copy_search, free_delay, delta[COUNTER_LATE], delta[COUNTER_WINDOW]);
+      fail($sformatf("drain: copy searched %0d cycles after the record, planned %0d", copy_search, copy_delay));
+    if (delta[COUNTER_RESYNC] != 1 || delta[COUNTER_GOOD] != 3 || delta[COUNTER_LATE] != 0 || !released[id_add(id, 2)])
+      fail($sformatf("drain: RESYNCS +%0d, DTU_GOOD +%0d, LATE_VERDICTS +%0d, DTU %0d released %b, expected +1, +3, +0, 1",
+                     delta[COUNTER_RESYNC], delta[COUNTER_GOOD], delta[COUNTER_LATE], id_add(id, 2), released[id_add(id, 2)]));
     id = id_add(id, 102);
   endtask
 
-  // Late verdict in the cycle that ends a drain
+  // The drain's skip in the search cycle of the head's copy
   task automatic run_drain_end(ref int id);
     longint delta [12];
-    bit probe_released;
     int copy_search;
-    int copy_verdict;
-    int meet;
-    int span;
-    int outcome;
-    int previous;
-    int low;
-    int high;
-    int middle;
-    int late [3];
+    int head;
+    int record_search;
+    int start;
     disable_queue();
     setup_queue(128, 8, 1, 400, 0);
     model_sure = 1'b0;
@@ -2293,71 +2575,27 @@
     count_max[COUNTER_DUP] = UNBOUNDED;
     count_max[COUNTER_OVERWRITE] = UNBOUNDED;
 
-    // Find the copy's search that meets the drain's skip of H. Before it
-    // the skip frees the copy's slot, in it the slot stays behind the head
-    // and its verdict is late, after it the copy is behind the head.
-    meet = 0;
-    previous = 0;
-    for (int offset = -2; offset <= 6; offset++) begin
-      drain_end_period(id, 1'b0, cfg_bound + offset, cfg_bound + offset + 250, delta, probe_released, copy_search,
-                       copy_verdict);
-      if (delta[COUNTER_LATE] == 0 && delta[COUNTER_WINDOW] == 1)
-        outcome = 0;
-      else if (delta[COUNTER_LATE] == 1 && delta[COUNTER_WINDOW] == 1)
-        outcome = 1;
-      else if (delta[COUNTER_LATE] == 0 && delta[COUNTER_WINDOW] == 2)
-        outcome = 2;
-      else
-        outcome = -1;
-      if (outcome < previous || (outcome == 1 && previous == 1))
-        fail($sformatf("drain end: copy searched %0d cycles after the record gave LATE_VERDICTS +%0d, WINDOW_DROPS +%0d",
-                       copy_search, delta[COUNTER_LATE], delta[COUNTER_WINDOW]));
-      if (outcome == 1) begin
-        meet = copy_search;
-        span = copy_verdict - copy_search;
-      end
-      previous = outcome;
-    end
-    if (meet == 0 || previous != 2) begin
-      fail("drain end: no copy search met the skip at the start of the drain");
+    // Find the drain's first skip with a copy that comes after it
+    drain_end_period(id, cfg_bound + 8, cfg_bound - 3, cfg_bound + 6, delta, copy_search, head, record_search);
+    start = -1;
+    for (int c = cfg_bound - 3; c <= cfg_bound + 6 && start < 0; c++)
+      if (base_seen.exists(record_search + c) && base_seen[record_search + c] == id_add(head, 1))
+        start = c;
+    if (start < 0 || delta[COUNTER_SKIP] != 1 || delta[COUNTER_WINDOW] != 2) begin
+      fail($sformatf("drain: no skip found (SKIPS +%0d, WINDOW_DROPS +%0d)", delta[COUNTER_SKIP], delta[COUNTER_WINDOW]));
       return;
     end
-    $display("bench: drain end: copy searched %0d cycles after the record meets the skip, verdict %0d cycles later", meet,
-             span);
+    expect_base("drain", record_search + start - 1, head);
+    $display("bench: drain: the head is skipped %0d cycles after the record's search", start);
 
-    // Find the last bridge release for which the drain ends before a probe
-    // searched where the copy's verdict falls. Such a probe finds the queue
-    // unsynchronized and is released, and one searched in the drain-end cycle
-    // or earlier is not.
-    low = meet + 10;
-    high = meet + span + 4;
-    drain_end_period(id, 1'b1, meet + span, low, delta, probe_released, copy_search, copy_verdict);
-    if (!probe_released)
-      fail($sformatf("drain end: probe not released with the bridge freed %0d cycles after the record", low));
-    drain_end_period(id, 1'b1, meet + span, high, delta, probe_released, copy_search, copy_verdict);
-    if (probe_released)
-      fail($sformatf("drain end: probe released with the bridge freed %0d cycles after the record", high));
-    while (high - low > 1) begin
-      middle = (low + high) / 2;
-      drain_end_period(id, 1'b1, meet + span, middle, delta, probe_released, copy_search, copy_verdict);
-      if (probe_released)
-        low = middle;
-      else
-        high = middle;
+    // Search the copy before, in and after the skip cycle
+    for (int step = -1; step <= 1; step++) begin
+      drain_end_period(id, start + step, 0, -1, delta, copy_search, head, record_search);
+      if (step <= 0 && (delta[COUNTER_SKIP] != 0 || delta[COUNTER_WINDOW] != 1 || !released[head]))
+        fail($sformatf("drain: copy searched %0d cycles from the skip did not hold the head", step));
+      if (step > 0 && (delta[COUNTER_SKIP] != 1 || delta[COUNTER_WINDOW] != 2 || released[head]))
+        fail($sformatf("drain: copy searched %0d cycle after the skip held the head", step));
     end
-    $display("bench: drain end: bridge freed %0d cycles after the record ends the drain in cycle %0d", high, meet + span);
-
-    // Put the copy's verdict after, in and before the drain-end cycle
-    for (int step = 0; step < 3; step++) begin
-      drain_end_period(id, 1'b0, meet, low + step, delta, probe_released, copy_search, copy_verdict);
-      late[step] = delta[COUNTER_LATE];
-      if (copy_verdict != meet + span)
-        fail($sformatf("drain end: copy verdict %0d cycles after the record, expected %0d", copy_verdict, meet + span));
-    end
-    $display("bench: drain end: LATE_VERDICTS +%0d, +%0d, +%0d for the verdict after, in and before the drain-end cycle",
-             late[0], late[1], late[2]);
-    if (late[0] != 0 || late[1] != 0 || late[2] != 1)
-      fail($sformatf("drain end: LATE_VERDICTS +%0d, +%0d, +%0d, expected +0, +0 and +1", late[0], late[1], late[2]));
 
     // Take the counters as they stand
     for (int i = 0; i < 12; i++) begin
@@ -2512,7 +2750,7 @@
       fail("stall: DTUs after the drain were not released");
     check_counters("drain stopped by the record");
 
-    // Meet the end of a drain with a late verdict
+    // Hold the drain's skip for an arriving copy
     id = id_add(id, SLOTS + 14);
     run_drain_end(id);
   endtask
