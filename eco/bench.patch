diff --git a/model/acq.py b/model/acq.py
index 1912b98..5e46f5c 100644
--- a/model/acq.py
+++ b/model/acq.py
@@ -99,3 +99,60 @@ def gap_losses(skew_ns, gap_words, latency_ns, words=48, gap_after=16):
     latest = [(word + (gap_words if word > gap_after else 0)) * LANE_PERIOD_NS + skew_ns for word in range(words)]
     pops = [time + latency_ns for time in latest]
     return lost_writes(earliest, pops)
+
+
+@dataclass
+class OverrunEvent:
+    time: float
+    popped: int
+    count_bound: float
+    lap_bound: float | None
+    lanes: list
+
+
+def lane_writes(delays_ns, gapped, gap_words, words=40, gap_after=16):
+    # word n of lane k is written at n lane periods plus the lane's delay, and the gapped lane
+    # writes nothing for gap_words after word gap_after
+    return [[(word + (gap_words if lane == gapped and word > gap_after else 0)) * LANE_PERIOD_NS + delay
+             for word in range(words)] for lane, delay in enumerate(delays_ns)]
+
+
+def overrun_event(write_times, core_phase_ns, depth=BUFFER_DEPTH):
+    # the locked core at each core edge: a lane's synchronized count holds the words written
+    # before the edge two cycles earlier, its head entry the words written before this edge, and
+    # the lanes pop together when none is empty. Returns the first overrun event, or None
+    lanes = range(len(write_times))
+    last = max(times[-1] for times in write_times)
+    edges = [core_phase_ns + CORE_PERIOD_NS * index for index in range(-3, int(last / CORE_PERIOD_NS) + 3)]
+    seen = [0] * len(write_times)
+    written = [0] * len(write_times)
+    popped = 0
+    for index in range(2, len(edges)):
+        for lane in lanes:
+            times = write_times[lane]
+            while seen[lane] < len(times) and times[seen[lane]] < edges[index - 2]:
+                seen[lane] += 1
+            while written[lane] < len(times) and times[written[lane]] < edges[index]:
+                written[lane] += 1
+        ready = all((seen[lane] - popped) % 16 != 0 for lane in lanes)
+        involved = []
+        for lane in lanes:
+            beyond = (seen[lane] - popped) % 16 > depth
+            # the head entry holds the last word written to its slot, a later lap when that is
+            # word popped + 8 or later
+            head = popped + depth * ((written[lane] - 1 - popped) // depth)
+            later_lap = ready and (head >> 3) % 2 != (popped >> 3) % 2
+            if beyond or later_lap:
+                involved.append(lane)
+        if involved:
+            return OverrunEvent(edges[index], popped, edges[index - 2], edges[index] if ready else None, involved)
+        if ready:
+            popped += 1
+    return None
+
+
+def involved_reach(event, depth=BUFFER_DEPTH):
+    # a lane that runs on without gaps, word n at n lane periods plus its delay, is involved in
+    # the event when its delay is below this; the bound is relative to word 0 of the earliest lane
+    bound = event.lap_bound if event.lap_bound is not None else event.count_bound
+    return bound - (event.popped + depth) * LANE_PERIOD_NS
diff --git a/tb/acq_bench_pkg.sv b/tb/acq_bench_pkg.sv
index 915506a..6553611 100644
--- a/tb/acq_bench_pkg.sv
+++ b/tb/acq_bench_pkg.sv
@@ -22,6 +22,8 @@ package acq_bench_pkg;
   localparam logic [11:0] WEIGHT0 = 12'h040;
   localparam logic [11:0] CODE0 = 12'h080;
 
+  localparam logic [31:0] ID_VALUE = 32'h48410002;
+
   // event kinds written by the vector generator
   localparam int LANE_RESET = 1;
   localparam int LANE_RESET_AT_MARKER = 2;
diff --git a/tb/hamburg_acq_tb.sv b/tb/hamburg_acq_tb.sv
index 7df16fb..bba7530 100644
--- a/tb/hamburg_acq_tb.sv
+++ b/tb/hamburg_acq_tb.sv
@@ -152,6 +152,15 @@ module hamburg_acq_tb;
   int case_peak [MAX_CASES];
   int case_counted [MAX_CASES];
   bit case_dropped [MAX_CASES];
+  logic [3:0] case_lanes [MAX_CASES];
+  logic [3:0] case_certain [MAX_CASES];
+  logic [3:0] case_possible [MAX_CASES];
+
+  // lanes of overrun events from the model: arrangements, then the reach for each lead
+  localparam int LANE_ROW_WORDS = 5;
+  localparam logic [31:0] NO_EVENT = 32'hFFFFFFFF;
+  localparam int WANDER_PS = 200;
+  logic [31:0] table_lanes [TABLE_WORDS];
 
   function automatic logic [31:0] table_word(int id, int index);
     case (id)
@@ -644,6 +653,10 @@ module hamburg_acq_tb;
 
   task automatic test_core_reset();
     logic [31:0] data;
+    logic [3:0] certain;
+    logic [3:0] possible;
+    int delay [4];
+    int gapped;
     int lock;
     int symbol;
     int assert_word;
@@ -708,9 +721,16 @@ module hamburg_acq_tb;
     // a gap that loses words at any skew, so that LOST is not 0 before the next reset
     find_extremes();
     wait_index(latest, (position(latest) / WORDS + 1) * WORDS + 20);
-    valid_gap(latest, 8);
+    gapped = latest;
+    for (int k = 0; k < 4; k++)
+      delay[k] = lane_delay(k);
+    valid_gap(gapped, 8);
     wait_cycles(50);
-    expect_register(LOST, 1, "lost count after a gap of 8 words");
+    read_register(LOST, data);
+    if (data[15:0] !== 16'd1)
+      fail($sformatf("lost count after a gap of 8 words: LOST 0x%08h", data));
+    model_lanes(gapped, 8, delay, certain, possible);
+    check_lanes("gap of 8 words", 1, 4'b0000, data, certain, possible);
     wait_lock(3 * WORDS, lock);
     status_after_reset();
     check_final_status(0);
@@ -922,16 +942,21 @@ module hamburg_acq_tb;
     end while (pending);
   endtask
 
-  // the gapped lane skew_ps behind the earliest and the others between, set by holds and clock stretches
+  // the gapped lane skew_ps behind the earliest and the others between
   task automatic arrange_lanes(int gapped, int skew_ps);
     int target [4];
     int first;
-    int base;
-    int change;
-    bit pending;
     first = (gapped + random_range(1, 3)) % 4;
     for (int k = 0; k < 4; k++)
       target[k] = k == gapped ? skew_ps : k == first ? 0 : random_range(0, skew_ps * 3 / 4);
+    move_lanes(target);
+  endtask
+
+  // lane delays relative to each other, set by holds and clock stretches
+  task automatic move_lanes(int target [4]);
+    int base;
+    int change;
+    bit pending;
     base = lane_delay(0) - target[0];
     for (int k = 1; k < 4; k++)
       if (lane_delay(k) - target[k] > base)
@@ -960,8 +985,82 @@ module hamburg_acq_tb;
     endcase
   endfunction
 
+  function automatic logic [31:0] lead_entry(int index, int bound);
+    return table_lanes[4 + LANE_ROW_WORDS * int'(table_lanes[0]) + 2 * index + bound];
+  endfunction
+
+  // Lanes of the event of a gap on the latest lane, from the lane delays at the gap. The earliest
+  // lane is always involved, and another when it trails the earliest by less than the reach at
+  // the lead of the earliest lane's first lost word. The reach varies with the core clock phase,
+  // so a lane between its lowest and highest value may go either way; the entries around the
+  // lead and a margin cover the wander during the gap.
+  function automatic void model_lanes(int gapped, int gap, int delay [4], output logic [3:0] certain,
+                                      output logic [3:0] possible);
+    int first;
+    int lead;
+    int index;
+    int low;
+    int high;
+    bit alone;
+    certain = '0;
+    possible = '0;
+    first = -1;
+    for (int k = 0; k < 4; k++)
+      if (k != gapped && (first < 0 || delay[k] < delay[first]))
+        first = k;
+    lead = (8 - gap) * LANE_PERIOD_PS - (delay[gapped] - delay[first]);
+    index = lead < int'(table_lanes[2]) ? 0 : (lead - int'(table_lanes[2])) / int'(table_lanes[3]);
+    low = 32'h7FFFFFFF;
+    high = -1;
+    for (int i = index - 1; i <= index + 2; i++)
+      if (i >= 0 && i < int'(table_lanes[1]) && lead_entry(i, 0) !== NO_EVENT) begin
+        if (int'(lead_entry(i, 0)) < low)
+          low = int'(lead_entry(i, 0));
+        if (int'(lead_entry(i, 1)) > high)
+          high = int'(lead_entry(i, 1));
+      end
+    if (high < 0)
+      return;
+    alone = 1;
+    for (int k = 0; k < 4; k++)
+      if (k != gapped) begin
+        if (delay[k] - delay[first] < low - WANDER_PS)
+          certain[k] = 1'b1;
+        if (delay[k] - delay[first] < high + WANDER_PS)
+          possible[k] = 1'b1;
+        if (k != first && delay[k] - delay[first] <= WANDER_PS)
+          alone = 0;
+      end
+    if (alone)
+      certain[first] = 1'b1;
+  endfunction
+
+  // LOST[19:16] after a gap: set only by a counted event, for every lane that the model requires
+  // and none that it rules out, and never cleared
+  function automatic void check_lanes(string what, int counted, logic [3:0] previous, logic [31:0] value,
+                                      logic [3:0] certain, logic [3:0] possible);
+    logic [3:0] seen;
+    seen = value[19:16];
+    if (value[31:20] !== '0)
+      fail($sformatf("%s: LOST 0x%08h with bits above 19 set", what, value));
+    if ((seen & previous) !== previous)
+      fail($sformatf("%s: LOST[19:16] %b, lanes of %b cleared", what, seen, previous));
+    if (counted == 0 && seen !== previous)
+      fail($sformatf("%s: not counted, but LOST[19:16] %b after %b", what, seen, previous));
+    if (counted > 0 && possible == '0)
+      fail($sformatf("%s: counted, but the model has no event for these lane delays", what));
+    else if (counted > 0) begin
+      if (seen == '0)
+        fail($sformatf("%s: counted with no lane in LOST[19:16]", what));
+      if ((seen & certain) !== certain)
+        fail($sformatf("%s: LOST[19:16] %b, the model involves lanes %b", what, seen, certain));
+      if ((seen & ~previous & ~possible) != '0)
+        fail($sformatf("%s: LOST[19:16] %b, the model allows only lanes %b", what, seen, possible));
+    end
+  endfunction
+
   // one core reset, then gaps of 1 to 8 words on the gapped lane, and the last window against the model
-  task automatic overrun_arrangement(int gapped, int skew_index, inout int lost_total);
+  task automatic overrun_arrangement(int gapped, int skew_index, inout int lost_total, inout logic [3:0] lanes);
     int gaps;
     int skew_ps;
     int symbol;
@@ -982,6 +1081,7 @@ module hamburg_acq_tb;
     @(negedge core_clk);
     core_rst_n = 1'b1;
     lost_total = 0;
+    lanes = '0;
     wait_lock(3 * WORDS, lock);
     if (lock != symbol + 1)
       fail($sformatf("lock at symbol %0d after a core reset released in symbol %0d", lock, symbol));
@@ -1000,6 +1100,9 @@ module hamburg_acq_tb;
       int peak;
       bit dropped;
       longint deadline;
+      int delay [4];
+      logic [3:0] certain;
+      logic [3:0] possible;
 
       row = case_count;
       if (case_count < MAX_CASES)
@@ -1013,8 +1116,10 @@ module hamburg_acq_tb;
       if (gap_symbol <= start)
         gap_symbol = start + 1;
       wait_index(gapped, gap_symbol * WORDS + random_range(4, 40));
-      for (int k = 0; k < 4; k++)
+      for (int k = 0; k < 4; k++) begin
         monitor_peak[k] = 0;
+        delay[k] = lane_delay(k);
+      end
       valid_gap(gapped, gap);
       wait_cycles(50);
 
@@ -1028,8 +1133,12 @@ module hamburg_acq_tb;
           peak = monitor_peak[k];
       end
       read_register(LOST, data);
-      counted = int'(data) - lost_total;
-      lost_total = int'(data);
+      counted = int'(data[15:0]) - lost_total;
+      lost_total = int'(data[15:0]);
+      model_lanes(gapped, gap, delay, certain, possible);
+      check_lanes($sformatf("gap of %0d words on lane %0d at %0d ps", gap, gapped, case_skew[row]), counted, lanes,
+                  data, certain, possible);
+      lanes = data[19:16];
       read_register(STATUS, data);
       dropped = !data[0];
       if (counted > 1)
@@ -1074,6 +1183,9 @@ module hamburg_acq_tb;
       case_peak[row] = peak;
       case_counted[row] = counted;
       case_dropped[row] = dropped;
+      case_lanes[row] = lanes;
+      case_certain[row] = certain;
+      case_possible[row] = possible;
       if (monitor_on && lost > 0 && counted == 0)
         fail($sformatf("gap of %0d words on lane %0d at %0d ps lost %0d words while locked, not counted", gap, gapped,
                        case_skew[row], lost));
@@ -1099,6 +1211,7 @@ module hamburg_acq_tb;
     int skews;
     int only_skew;
     int lost_total;
+    logic [3:0] lanes;
     int skew [4];
     int phase [4];
     watchdog_ns = 1.5e6;
@@ -1110,6 +1223,10 @@ module hamburg_acq_tb;
       fail("overrun table missing or skew out of range");
       return;
     end
+    if (int'(table_lanes[0]) < 1 || int'(table_lanes[0]) > 8 || int'(table_lanes[1]) < 1 || int'(table_lanes[3]) < 1) begin
+      fail("overrun lane table missing");
+      return;
+    end
 
     // aligned lanes until the first arrangement
     for (int k = 0; k < 4; k++) begin
@@ -1120,22 +1237,150 @@ module hamburg_acq_tb;
     bring_up_fixed_lanes();
 
     lost_total = 0;
+    lanes = '0;
     for (int s = 0; s < skews; s++)
       if (only_skew < 0 || only_skew == s)
         for (int lane = 0; lane < 4; lane++)
-          overrun_arrangement(lane, s, lost_total);
+          overrun_arrangement(lane, s, lost_total, lanes);
 
     $display("overrun cases%s", monitor_on ? "" : ", no buffer monitor in this build");
-    $display("  lane  skew ps  gap  model   lost  unlocked  peak  counted  dropped");
+    $display("  lane  skew ps  gap  model   lost  unlocked  peak  counted  dropped  lanes  involved  allowed");
     for (int row = 0; row < case_count; row++)
       if (monitor_on)
-        $display("  %4d  %7d  %3d  %s  %4d  %8d  %4d  %7d  %7s", case_lane[row], case_skew[row], case_gap[row],
-                 class_name(case_class[row]), case_lost[row], case_unlocked[row], case_peak[row], case_counted[row],
-                 case_dropped[row] ? "yes" : " no");
+        $display("  %4d  %7d  %3d  %s  %4d  %8d  %4d  %7d  %7s   %b      %b     %b", case_lane[row], case_skew[row],
+                 case_gap[row], class_name(case_class[row]), case_lost[row], case_unlocked[row], case_peak[row],
+                 case_counted[row], case_dropped[row] ? "yes" : " no", case_lanes[row], case_certain[row],
+                 case_possible[row]);
       else
-        $display("  %4d  %7d  %3d  %s     -         -     -  %7d  %7s", case_lane[row], case_skew[row], case_gap[row],
-                 class_name(case_class[row]), case_counted[row], case_dropped[row] ? "yes" : " no");
-    check_final_status(lost_total);
+        $display("  %4d  %7d  %3d  %s     -         -     -  %7d  %7s   %b      %b     %b", case_lane[row], case_skew[row],
+                 case_gap[row], class_name(case_class[row]), case_counted[row], case_dropped[row] ? "yes" : " no",
+                 case_lanes[row], case_certain[row], case_possible[row]);
+    check_final_status(int'({12'b0, lanes, 16'(lost_total)}));
+
+    lane_arrangements();
+    check_final_status(0);
+  endtask
+
+  // The model's arrangements in which every event involves known lanes: each lane alone, once
+  // with a later lap at the pop and once beyond the depth, and two lanes in one event. The bits
+  // of the last are then followed through a relock, later windows, hresetn alone and a core reset
+  // alone.
+  task automatic lane_arrangements();
+    localparam int READS = 48;
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [3:0] certain;
+    logic [3:0] possible;
+    int target [4];
+    int gapped;
+    int gap;
+    int symbol;
+    int lock;
+    int arrived;
+
+    for (int r = 0; r < int'(table_lanes[0]); r++) begin
+      data = table_lanes[4 + LANE_ROW_WORDS * r];
+      gapped = int'(data[3:0]);
+      gap = int'(data[7:4]);
+      certain = data[11:8];
+      possible = data[15:12];
+      for (int k = 0; k < 4; k++)
+        target[k] = int'(table_lanes[5 + LANE_ROW_WORDS * r + k]);
+
+      // new lane delays while the core is held in reset
+      core_rst_n = 1'b0;
+      move_lanes(target);
+      while (position(earliest) % WORDS < 4 || position(earliest) % WORDS > 12)
+        @(posedge core_clk);
+      symbol = position(earliest) / WORDS;
+      data_base = symbol + 1;
+      @(negedge core_clk);
+      core_rst_n = 1'b1;
+      wait_lock(3 * WORDS, lock);
+      if (lock != symbol + 1)
+        fail($sformatf("lock at symbol %0d after a core reset released in symbol %0d", lock, symbol));
+      expect_register(LOST, 0, $sformatf("LOST after the core reset of lane arrangement %0d", r));
+      write_register(STATUS, 32'h300);
+
+      // LOST in every hclk cycle from the gap on: the count and the lanes arrive together
+      wait_index(gapped, (position(gapped) / WORDS + 1) * WORDS + random_range(4, 40));
+      u_ahb.lock();
+      for (int j = 0; j < READS; j++) begin
+        u_ahb.address_list[j] = LOST;
+        u_ahb.write_list[j] = 1'b0;
+        u_ahb.write_data[j] = '0;
+        u_ahb.size_list[j] = 3'b010;
+      end
+      fork
+        valid_gap(gapped, gap);
+        u_ahb.run(READS);
+      join
+      u_ahb.unlock();
+      value = u_ahb.read_data[READS - 1];
+      arrived = READS - 1;
+      while (arrived > 0 && u_ahb.read_data[arrived - 1] === value)
+        arrived--;
+      for (int j = 0; j < arrived; j++)
+        if (u_ahb.read_data[j] !== 32'h0) begin
+          fail($sformatf("lane arrangement %0d: LOST 0x%08h in hclk cycle %0d of the gap, 0x%08h from cycle %0d", r,
+                         u_ahb.read_data[j], j, value, arrived));
+          break;
+        end
+      $display("%t lane arrangement %0d: gap of %0d words on lane %0d, lanes %0d %0d %0d %0d ps, LOST 0x%08h from hclk cycle %0d",
+               $realtime, r, gap, gapped, target[0], target[1], target[2], target[3], value, arrived);
+      if (value[15:0] !== 16'd1)
+        fail($sformatf("lane arrangement %0d: LOST 0x%08h, expected a count of 1", r, value));
+      check_lanes($sformatf("lane arrangement %0d", r), 1, 4'b0000, value, certain, possible);
+      read_register(STATUS, data);
+      if (!data[9])
+        fail($sformatf("lane arrangement %0d: counted in LOST but not flagged in STATUS.OVERRUN", r));
+      wait_lock(3 * WORDS, lock);
+      expect_register(LOST, value, $sformatf("LOST after the relock of lane arrangement %0d", r));
+    end
+
+    // the lanes hold through later windows
+    check_report(MAIN, 0, 0, 0, 0, lock);
+    expect_register(LOST, value, "LOST after a window");
+    check_report(MAIN, 1, 1, 0, 0, lock + SYMBOLS);
+    expect_register(LOST, value, "LOST after two windows");
+
+    // hresetn alone: the copy reads 0 until the first status transfer, in address phase 4 as in
+    // hclk_reset, which brings count and lanes back
+    hresetn = 1'b0;
+    #(HCLK_RESET_MIN + real'(random32() % 200));
+    u_ahb.lock();
+    for (int j = 0; j < 10; j++) begin
+      u_ahb.address_list[j] = LOST;
+      u_ahb.write_list[j] = 1'b0;
+      u_ahb.size_list[j] = 3'b010;
+    end
+    fork
+      u_ahb.run(10);
+      begin
+        @(posedge hclk);
+        #(HCLK_PERIOD / 2.0);
+        hresetn = 1'b1;
+      end
+    join
+    u_ahb.unlock();
+    for (int j = 0; j < 10; j++)
+      if (u_ahb.read_data[j] !== (j < 4 ? 32'h0 : value))
+        fail($sformatf("LOST 0x%08h in address phase %0d after hresetn, expected 0x%08h", u_ahb.read_data[j], j,
+                       j < 4 ? 32'h0 : value));
+
+    // the settings went back to their reset values with hresetn, so they are written again
+    // before the core reset takes them; then a core reset alone clears count and lanes
+    restore_settings(0);
+    find_extremes();
+    wait_index(earliest, (position(earliest) / WORDS + 1) * WORDS + 4);
+    symbol = position(earliest) / WORDS;
+    pulse_core_reset(CORE_RESET_MIN);
+    wait_cycles(80);
+    expect_register(LOST, 0, "LOST after a core reset alone");
+    wait_lock(3 * WORDS, lock);
+    if (lock != symbol + 1)
+      fail($sformatf("lock at symbol %0d after a core reset alone in symbol %0d", lock, symbol));
+    check_report(FRESH, ((lock - data_base) % pool_symbols + pool_symbols) % pool_symbols, 0, 0, 1, lock);
   endtask
 
   task automatic bring_up_fixed_lanes();
@@ -1235,7 +1480,7 @@ module hamburg_acq_tb;
     u_ahb.unlock();
     if (u_ahb.read_data[1] !== 32'h0)
       fail($sformatf("read in the second cycle after hclk reset returned 0x%08h", u_ahb.read_data[1]));
-    if (u_ahb.read_data[2] !== 32'h48410001)
+    if (u_ahb.read_data[2] !== ID_VALUE)
       fail($sformatf("read in the third cycle after hclk reset returned 0x%08h", u_ahb.read_data[2]));
     if (u_ahb.read_data[3] !== 32'h400)
       fail($sformatf("write in the first cycle after hclk reset took effect: THRESHOLD 0x%08h", u_ahb.read_data[3]));
@@ -1399,12 +1644,12 @@ module hamburg_acq_tb;
       end
     join
     u_ahb.unlock();
-    if (u_ahb.read_data[1] !== 32'h0 || u_ahb.read_data[2] !== 32'h48410001 || u_ahb.read_data[3] !== 32'h0)
+    if (u_ahb.read_data[1] !== 32'h0 || u_ahb.read_data[2] !== ID_VALUE || u_ahb.read_data[3] !== 32'h0)
       fail($sformatf("first cycles after hresetn: ID 0x%08h, ID 0x%08h, CTRL 0x%08h", u_ahb.read_data[1],
                      u_ahb.read_data[2], u_ahb.read_data[3]));
 
     // defaults
-    expect_register(ID, 32'h48410001, "ID");
+    expect_register(ID, ID_VALUE, "ID");
     expect_register(CTRL, 0, "CTRL default");
     expect_register(THRESHOLD, 32'h400, "THRESHOLD default");
     expect_register(FORGET, 8, "FORGET default");
@@ -1442,7 +1687,7 @@ module hamburg_acq_tb;
     // read-only, unmapped and byte-sized accesses
     foreach (read_only[i])
       write_register(read_only[i], 32'hA5A5A5A5);
-    expect_register(ID, 32'h48410001, "ID after a write");
+    expect_register(ID, ID_VALUE, "ID after a write");
     expect_register(LOST, 0, "LOST after a write");
     expect_register(WINDOWS, 0, "WINDOWS after a write");
     expect_register(REPORT, 0, "REPORT after a write");
@@ -1960,6 +2205,7 @@ module hamburg_acq_tb;
     $readmemh("tests/cases/bench_fresh.hex", table_fresh);
     $readmemh("tests/cases/bench_delta.hex", table_delta);
     $readmemh("tests/cases/bench_jammer.hex", table_jammer);
+    $readmemh("build/eco1/src/tests/cases/bench_overrun_lanes.hex", table_lanes);
     case (test_name)
       "lane_reset": $readmemh("tests/cases/bench_lane_reset.hex", table_scenario);
       "gray": $readmemh("tests/cases/bench_gray.hex", table_scenario);
diff --git a/tests/cases/bench_overrun_lanes.hex b/tests/cases/bench_overrun_lanes.hex
new file mode 100644
index 0000000..ec402a8
--- /dev/null
+++ b/tests/cases/bench_overrun_lanes.hex
@@ -0,0 +1,592 @@
+// generated by tests/cases/gen_vectors.py, do not edit
+00000005
+00000119
+ffff7b30
+000000c8
+00001181
+00001388
+00000000
+000061a8
+00006d60
+00002263
+00002328
+00000000
+00002ee0
+00005dc0
+00004483
+00006590
+000059d8
+00001f40
+00000000
+00008860
+00007530
+00002710
+000036b0
+00000000
+0000aa82
+00006590
+00000fa0
+00000000
+00002af8
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00001bcc
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00000048
+00005398
+00003814
+00005398
+0000374e
+000052d2
+00003688
+0000520b
+000035c1
+00005145
+000034fb
+0000507f
+00003434
+00004fb8
+0000336e
+00004ef2
+000032a8
+00004e2b
+000031e1
+00004d65
+0000311b
+00004c9f
+00003054
+00004bd8
+00002f8e
+00004b12
+00002ec8
+00004a4b
+00002e01
+00004985
+00002d3b
+000048bf
+00002c74
+000047f8
+00002bae
+00004732
+00002a84
+00004608
+000029be
+00004542
+000028f8
+0000447c
+00002831
+000043b5
+0000276b
+000042ef
+000026a5
+00004228
+000025de
+00004162
+00002518
+0000409c
+00002451
+00003fd5
+0000238b
+00003f0f
+000022c5
+00003e48
+000021fe
+00003d82
+00002138
+00003cbc
+00002071
+00003bf5
+00001fab
+00003b2f
+00001ee5
+00003a68
+00001e1e
+000039a2
+00001d58
+000038dc
+00001c91
+00003815
+00001bcb
+0000374f
+00001b05
+00003689
+00001a3e
+000035c2
+00001978
+000034fc
+000018b2
+00003435
+000017eb
+0000336f
+00001725
+000032a9
+0000165e
+000031e2
+00001598
+0000311c
+000014d2
+00003055
+0000140b
+00002f8f
+00001345
+00002ec9
+0000127e
+00002e02
+000011b8
+00002d3c
+000010f2
+00002c75
+0000102b
+00002baf
+00000f65
+00002ae9
+00000e9e
+00002a22
+00000dd8
+0000295c
+00000d12
+00002896
+00000c4b
+000027cf
+00000b85
+00002709
+00000abf
+00002642
+000009f8
+0000257c
+00000932
+000024b6
+0000086b
+000023ef
+000007a5
+00002329
+000006df
+00002262
+00000618
+0000219c
+00000552
+000020d6
+0000048b
+0000200f
+000003c5
+00001f49
+000002ff
+00001e82
+00000238
+00001dbc
+00000172
+00001cf6
+000000ab
+00001c2f
+00000048
+00001b69
+00000048
+00001aa3
+00000048
+000019dc
+00000048
+00001916
+00000048
+0000184f
+00000048
+00001789
+00000048
+00001676
+00000048
+000015b0
+00000048
+00001500
+00000048
+0000143a
+00000048
+00001373
+00000048
+000012ad
+00000048
+000011e7
+00000048
+00001137
+00000048
+00001070
+00000048
+00000faa
+00000048
+00000ee4
+00000048
+00000e1d
+00000048
+00000d57
+00000048
+00000c91
+00000048
+00000bca
+00000048
+00000b04
+00000048
+00000a3d
+00000048
+00000977
+00000048
+000008b1
+00000048
+000007ea
+00000048
+0000070d
+00000048
+00000647
+00000048
+00000580
+00000048
+000004ba
+00000048
+00000402
+0000000a
+0000032d
+00000002
+00000267
+00000002
+000001a0
+00000002
+000000da
+00000002
+0000001a
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
diff --git a/tests/cases/gen_vectors.py b/tests/cases/gen_vectors.py
index 7f0b9f5..3fe1bcb 100755
--- a/tests/cases/gen_vectors.py
+++ b/tests/cases/gen_vectors.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import cmath
+import itertools
 import math
 import random
 import sys
@@ -8,7 +9,9 @@ from pathlib import Path
 HERE = Path(__file__).resolve().parent
 sys.path.insert(0, str(HERE.parents[1]))
 
-from model.acq import CORE_PERIOD_NS, Settings, gap_losses, run_windows, sample  # noqa: E402
+from model.acq import (  # noqa: E402
+    CORE_PERIOD_NS, LANE_PERIOD_NS, Settings, gap_losses, involved_reach, lane_writes, overrun_event, run_windows,
+    sample)
 from model.beamform import beamform  # noqa: E402
 from model.correlate import correlate, correlation, pack_code  # noqa: E402
 from model import nsu  # noqa: E402
@@ -42,6 +45,19 @@ KEPT = 0
 LOST = 1
 EITHER = 2
 
+# lanes of an overrun event: arrangements whose every event involves known lanes (gapped lane,
+# gap, delay of each lane in ps), and the lead table for gaps on the latest lane
+LANE_ARRANGEMENTS = [
+    (1, 8, [5000, 0, 25000, 28000]),  # lane 0 alone, later lap at the pop
+    (3, 6, [9000, 0, 12000, 24000]),  # lane 1 alone, beyond the depth
+    (3, 8, [26000, 23000, 8000, 0]),  # lane 2 alone, later lap
+    (0, 6, [30000, 10000, 14000, 0]),  # lane 3 alone, beyond the depth
+    (2, 8, [26000, 4000, 0, 11000]),  # lanes 1 and 3, later laps at one pop
+]
+LEAD_PS = range(-34000, 22001, 200)
+CORE_PHASES = 72
+NO_EVENT = 0xFFFFFFFF
+
 # event kinds, shared with the testbench
 LANE_RESET = 1
 LANE_RESET_AT_MARKER = 2
@@ -212,6 +228,55 @@ def overrun_lines():
     return lines
 
 
+def event_lanes(gapped, gap, delays_ps):
+    # lanes involved in every event and in any, over the core clock phase and each lane's wander
+    # against lane 0; every case must count an event
+    certain = {0, 1, 2, 3}
+    possible = set()
+    for phase in range(CORE_PHASES):
+        for wander in itertools.product((-LANE_WANDER_NS, 0, LANE_WANDER_NS), repeat=3):
+            delays = [delays_ps[0] / 1000] + [delay / 1000 + step for delay, step in zip(delays_ps[1:], wander)]
+            event = overrun_event(lane_writes(delays, gapped, gap), phase * CORE_PERIOD_NS / CORE_PHASES)
+            assert event is not None
+            certain &= set(event.lanes)
+            possible |= set(event.lanes)
+    return sum(1 << lane for lane in certain), sum(1 << lane for lane in possible)
+
+
+def lead_reach(lead_ps):
+    # a gap on the latest lane, its length and skew chosen so that the earliest lane's first lost
+    # word comes lead_ps after the gapped lane's first word after the gap; a lane that trails the
+    # earliest by less than the reach is involved. The reach depends on the lead alone
+    lead = lead_ps / 1000
+    words = max(0, math.ceil(lead / LANE_PERIOD_NS))
+    reaches = []
+    for phase in range(CORE_PHASES):
+        writes = lane_writes([0.0, words * LANE_PERIOD_NS - lead], 1, 8 - words)
+        event = overrun_event(writes, phase * CORE_PERIOD_NS / CORE_PHASES)
+        if event is not None:
+            assert event.lanes == [0]
+            reaches.append(involved_reach(event))
+    return reaches
+
+
+def lane_lines():
+    lines = [f"{len(LANE_ARRANGEMENTS):08x}", f"{len(LEAD_PS):08x}", f"{LEAD_PS[0] & 0xFFFFFFFF:08x}",
+             f"{LEAD_PS.step:08x}"]
+    for gapped, gap, delays_ps in LANE_ARRANGEMENTS:
+        certain, possible = event_lanes(gapped, gap, delays_ps)
+        assert certain == possible and not certain & (1 << gapped)
+        print(f"lanes of an event, gap of {gap} on lane {gapped}, delays {delays_ps} ps: {certain:04b}")
+        lines.append(f"{(possible << 12) | (certain << 8) | (gap << 4) | gapped:08x}")
+        lines += [f"{delay:08x}" for delay in delays_ps]
+    for lead_ps in LEAD_PS:
+        reaches = lead_reach(lead_ps)
+        if reaches:
+            lines += [f"{math.floor(min(reaches) * 1000):08x}", f"{math.ceil(max(reaches) * 1000):08x}"]
+        else:
+            lines += [f"{NO_EVENT:08x}", f"{NO_EVENT:08x}"]
+    return lines
+
+
 def code_rotations():
     # rotations of the code, in chips, that put the peak of the main data into lag group g
     # (lag 4g + 1) once for every lag unit in the first pass and once in a later pass
@@ -420,6 +485,7 @@ def main():
     write_expect("bench_lane_reset.hex", lane_events, lane_reset)
     write_expect("bench_gray.hex", gray_events, gray)
     write_lines("bench_overrun.hex", overrun_lines())
+    write_lines("bench_overrun_lanes.hex", lane_lines())
     write_expect("bench_reset_min.hex", reset_min_events, reset_min)
     write_codes("bench_codes.hex", code_events, codes)
     print(f"threshold {threshold}, peaks {min(peaks)}..{max(peaks)}")
