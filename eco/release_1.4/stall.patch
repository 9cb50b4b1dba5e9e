diff -ruN a/model/attn_model_pkg.sv b/model/attn_model_pkg.sv
--- a/model/attn_model_pkg.sv	2026-12-25 02:45:12.000000000 +0000
+++ b/model/attn_model_pkg.sv	2026-12-25 03:45:58.222118255 +0000
@@ -183,6 +183,23 @@
   endfunction
 
   // ==========================================================================
+  // STATUS.STALL
+  // ==========================================================================
+
+  // Flag in cycle n + 1 from the flag and the port signals of cycle n. reset
+  // is rst_n low in cycle n - 2, when the sequencer's reset reaches it.
+  function automatic bit stall_next(bit stall, bit reset, bit start_accepted, bit key_ready, bit key_valid,
+                                    bit value_ready, bit value_valid);
+    if (reset)
+      return 1'b0;
+    if (start_accepted)
+      return 1'b0;
+    if ((key_ready && !key_valid) || (value_ready && !value_valid))
+      return 1'b1;
+    return stall;
+  endfunction
+
+  // ==========================================================================
   // Group state
   // ==========================================================================
 
diff -ruN a/rtl/attn_array.sv b/rtl/attn_array.sv
--- a/rtl/attn_array.sv	2026-12-25 02:45:12.000000000 +0000
+++ b/rtl/attn_array.sv	2026-12-25 03:45:58.049341543 +0000
@@ -303,6 +303,7 @@
   logic        drain_ready;
   logic        group_written;
   logic        busy;
+  logic        stall;
   logic [31:0] groups;
   logic [31:0] cycles;
   logic [3:0]  last_nan;
@@ -358,6 +359,7 @@
     .drain_ready       (drain_ready),
     .group_written     (group_written),
     .busy              (busy),
+    .stall             (stall),
     .groups            (groups),
     .cycles            (cycles),
     .last_nan          (last_nan)
@@ -442,7 +444,7 @@
   // in which HOLD arrives finds seq_ready still high, so that cycle and the
   // group after it read 0.
   assign held   = hold & ~busy & ~seq_ready;
-  assign status = {24'd0, last_nan, 1'b0, held, out_pending, busy};
+  assign status = {24'd0, last_nan, stall, held, out_pending, busy};
 
   attn_ring u_ring (
     .ring_clk       (ring_clk),
diff -ruN a/rtl/attn_seq.sv b/rtl/attn_seq.sv
--- a/rtl/attn_seq.sv	2026-12-25 02:45:12.000000000 +0000
+++ b/rtl/attn_seq.sv	2026-12-25 03:45:58.048489038 +0000
@@ -69,6 +69,7 @@
 
   // Status
   output logic          busy,
+  output logic          stall,
   output logic [31:0]   groups,
   output logic [31:0]   cycles,
   output logic [3:0]    last_nan
@@ -414,6 +415,17 @@
 
   logic [31:0] group_cycles;
 
+  // STATUS.STALL, from release 1.4: a stream port was ready and not offered
+  // in some cycle of the group. key_ready and value_ready are low while
+  // seq_ready is high, so the clear never meets a set in one cycle.
+  always_ff @(posedge clk) begin
+    if (rst || start_accept) begin
+      stall <= 1'b0;
+    end else if ((key_ready && !key_valid) || (value_ready && !value_valid)) begin
+      stall <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       groups       <= '0;
diff -ruN a/tb/attn_array_tb.sv b/tb/attn_array_tb.sv
--- a/tb/attn_array_tb.sv	2026-12-25 02:45:12.000000000 +0000
+++ b/tb/attn_array_tb.sv	2026-12-25 04:03:33.602303917 +0000
@@ -205,6 +205,7 @@
   localparam int START_NORMAL     = 0;
   localparam int START_AFTER_BEAT = 1;
   localparam int START_WITH_BEAT  = 2;
+  localparam int START_AFTER_DONE = 3;
 
   typedef struct packed {
     logic [2:0]   slot;
@@ -236,6 +237,7 @@
   int  query_valid_pct = 100;
   int  out_ready_pct   = 100;
   int  start_delay_max = 0;
+  bit  key_pause       = 1'b0;
   bit  value_pause     = 1'b0;
   bit  out_pause       = 1'b0;
   bit  stop_groups     = 1'b0;
@@ -403,6 +405,16 @@
     return !seen;
   endfunction
 
+  // STATUS fields are taken one by one. The array may change two fields a
+  // cycle apart where the bench changes them at one edge (OUT_PENDING rises a
+  // cycle before BUSY falls at the end of a group), and a snapshot of that
+  // cycle holds a pair that the bench never held.
+  function automatic bit status_early(logic [31:0] value, realtime at);
+    return history_early(HISTORY_STATUS, value, 32'h0000_0001, at) || history_early(HISTORY_STATUS, value, 32'h0000_0002, at)
+        || history_early(HISTORY_STATUS, value, 32'h0000_0008, at) || history_early(HISTORY_STATUS, value, 32'h0000_00F0, at)
+        || history_early(HISTORY_STATUS, value, 32'hFFFF_FF00, at);
+  endfunction
+
   function automatic bit history_has_any(int which);
     return history_current(which) >= 0;
   endfunction
@@ -601,6 +613,133 @@
   endfunction
 
   // ==========================================================================
+  // STATUS.STALL
+  // ==========================================================================
+
+  // The flag as the model gives it, unknown before the first reset and after
+  // a scan shift
+  localparam int STALL_UNKNOWN = 2;
+
+  int      stall_flag = STALL_UNKNOWN;
+  bit      rst_n_last = 1'b1;
+  bit      rst_n_before_last = 1'b1;
+
+  // Flag values that a snapshot can take, with the span of each. No snapshot
+  // is loaded while the sequencer is in reset, so the last value before it
+  // stays open until the reset ends.
+  int      stall_value [$];
+  realtime stall_from [$];
+  realtime stall_until [$];
+
+  // earliest load time of the snapshot that the last read returned
+  realtime stall_floor = -1.0e9;
+
+  // the last read, for the cases that expect a value
+  realtime stall_read_at = -1.0e9;
+  logic    stall_read_value = 1'b0;
+  bit      read_first_after_ring_reset;
+
+  // counts for the summary and the cases
+  int      stall_reads = 0;
+  int      stall_ones = 0;
+  int      stall_expects = 0;
+  int      stall_first_reads = 0;
+  int      stall_reset_sets = 0;
+  int      stall_start_checks = 0;
+  int      stall_starts_with_done = 0;
+  int      stall_starts_after_done = 0;
+
+  // stall cycles of the group in progress and of the last one done
+  int      group_key_stalls = 0;
+  int      group_early_key_stalls = 0;
+  int      group_value_stalls = 0;
+  int      finished_key_stalls = 0;
+  int      finished_early_key_stalls = 0;
+  int      finished_value_stalls = 0;
+
+  function automatic void stall_record(int value);
+    int last = stall_value.size() - 1;
+    if (last >= 0 && stall_value[last] == value)
+      return;
+    if (last >= 0)
+      stall_until[last] = $realtime;
+    stall_value.push_back(value);
+    stall_from.push_back($realtime);
+    stall_until.push_back(NOW_ON);
+    while (stall_until.size() > 1 && stall_until[0] < $realtime - 4.0 * SETTLE_NS) begin
+      void'(stall_value.pop_front());
+      void'(stall_from.pop_front());
+      void'(stall_until.pop_front());
+    end
+  endfunction
+
+  // Next flag from the port signals sampled now. An unknown flag becomes
+  // known where both of its values lead to the same next value.
+  function automatic int stall_model_next(bit reset, bit start_accepted);
+    bit from_zero;
+    bit from_one;
+    if (scan_en || (!reset && $isunknown({key_ready, value_ready, seq_ready})))
+      return STALL_UNKNOWN;
+    from_zero = stall_next(1'b0, reset, start_accepted, key_ready === 1'b1, key_valid, value_ready === 1'b1, value_valid);
+    from_one  = stall_next(1'b1, reset, start_accepted, key_ready === 1'b1, key_valid, value_ready === 1'b1, value_valid);
+    if (stall_flag == STALL_UNKNOWN)
+      return from_zero == from_one ? int'(from_zero) : STALL_UNKNOWN;
+    return stall_flag == 1 ? int'(from_one) : int'(from_zero);
+  endfunction
+
+  // Earliest time from low to high at which a snapshot could take the value
+  // read, or -1
+  function automatic realtime stall_earliest(logic value, realtime low, realtime high);
+    for (int i = 0; i < stall_value.size(); i++)
+      if ((stall_value[i] == STALL_UNKNOWN || (!$isunknown(value) && stall_value[i] == int'(value)))
+          && stall_from[i] <= high && stall_until[i] > low)
+        return later(stall_from[i], low);
+    return -1.0;
+  endfunction
+
+  function automatic string stall_span_text(realtime low, realtime high);
+    string text = "";
+    for (int i = 0; i < stall_value.size(); i++)
+      if (stall_from[i] <= high && stall_until[i] > low)
+        text = {text, $sformatf(" %s from %0.1f ns", stall_value[i] == STALL_UNKNOWN ? "x" : $sformatf("%0d", stall_value[i]),
+                                stall_from[i])};
+    return text;
+  endfunction
+
+  // STALL comes from the snapshot of the rest of STATUS, so it has the same
+  // window: loaded at most SETTLE_NS and at least two ring_clk cycles before
+  // the answer. It is also never older than the snapshot of an earlier read.
+  // After ring_rst_n the cleared copy reads 0 until the next snapshot.
+  function automatic void stall_judge(logic value, realtime at, bit first_after_reset);
+    realtime high = at - (4.0 * RING_HALF_PERIOD - 2.0 * period_ns);
+    realtime earliest = stall_earliest(value, later(at - SETTLE_NS, stall_floor), high);
+    stall_reads++;
+    stall_read_at = at;
+    stall_read_value = value;
+    if (value === 1'b1)
+      stall_ones++;
+    if (first_after_reset) begin
+      stall_first_reads++;
+      if (value !== 1'b0)
+        fail($sformatf("ring: STATUS.STALL reads %b in the first message answered after ring_rst_n, where the cleared copy reads 0",
+                       value));
+      return;
+    end
+    if (earliest >= 0.0) begin
+      stall_floor = earliest;
+      return;
+    end
+    if (value === 1'b0 && at - ring_reset_end_time < SETTLE_NS)
+      return;
+    if (stall_earliest(value, at - SETTLE_NS, high) >= 0.0)
+      fail($sformatf("ring: STATUS.STALL reads %b from a snapshot older than an earlier read returned, which was loaded at or after %0.1f ns (flag:%s)",
+                     value, stall_floor, stall_span_text(at - SETTLE_NS, high)));
+    else
+      fail($sformatf("ring: STATUS.STALL reads %b, which the flag did not hold from %0.1f to %0.1f ns (flag:%s)",
+                     value, at - SETTLE_NS, high, stall_span_text(at - SETTLE_NS, high)));
+  endfunction
+
+  // ==========================================================================
   // Operands
   // ==========================================================================
 
@@ -799,6 +938,14 @@
     key = operands::filled(8'hC8);
     group.step(key, 6'd0, value, 6'd0);
     model_check(group.running_max[0] == -256 && group.running_sum[0] == 512, "first key at -256 sets m");
+
+    // STALL flag: the reset, then the start's clear, come before a set
+    model_check(stall_next(1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0) == 1'b0, "STALL: the reset clears over a stall");
+    model_check(stall_next(1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0) == 1'b0, "STALL: the start clears over a stall");
+    model_check(stall_next(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0) == 1'b1, "STALL: key side sets");
+    model_check(stall_next(1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0) == 1'b1, "STALL: value side sets");
+    model_check(stall_next(1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1) == 1'b1, "STALL: holds while both streams are taken");
+    model_check(stall_next(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0) == 1'b0, "STALL: no set while the readies are low");
   endfunction
 
   // ==========================================================================
@@ -853,6 +1000,7 @@
           START_AFTER_BEAT: seq_start = tag_taken >= group_queue[0].needs_tag;
           START_WITH_BEAT:  seq_start = (beat_goes && query_queue[0].tag == group_queue[0].needs_tag)
                                         || tag_taken >= group_queue[0].needs_tag;
+          START_AFTER_DONE: seq_start = tag_taken >= group_queue[0].needs_tag && last_done_cycle == cycle;
           default: begin
             if (tag_taken >= group_queue[0].needs_tag && cycle >= start_gate) begin
               if (start_wait >= group_queue[0].delay)
@@ -874,7 +1022,7 @@
     end
 
     // key and value rows
-    if (key_rows.size() > 0 && chance(key_valid_pct)) begin
+    if (key_rows.size() > 0 && !key_pause && chance(key_valid_pct)) begin
       key_valid = 1'b1;
       key_data  = key_rows[0];
       key_scale = key_scales[0];
@@ -904,6 +1052,7 @@
     logic [31:0] status = '0;
     status[0]   = current != null;
     status[1]   = expected_beats.size() > expected_of_current;
+    status[3]   = stall_flag == 1;
     status[7:4] = last_nan_flags;
     return status;
   endfunction
@@ -996,6 +1145,19 @@
       r5_before_seen++;
     if (tag_taken_cycle == cycle && group_queue.size() > 0 && group_queue[0].mode == START_WITH_BEAT)
       r5_same_seen++;
+
+    // A stall in the cycle of an accepted start would meet its clear
+    if (key_ready !== 1'b0 || value_ready !== 1'b0)
+      fail($sformatf("start accepted with key_ready %b and value_ready %b", key_ready, value_ready));
+    stall_start_checks++;
+    if (last_done_cycle == cycle)
+      stall_starts_with_done++;
+    else if (last_done_cycle == cycle - 1)
+      stall_starts_after_done++;
+    group_key_stalls = 0;
+    group_early_key_stalls = 0;
+    group_value_stalls = 0;
+
     // The scale is worked out ahead of the constructor call, whose function
     // arguments one simulator passes as zero.
     queries = operands::unpack(image);
@@ -1093,6 +1255,9 @@
     history_set(HISTORY_CYCLES, 32'(cycles));
     last_done_cycle = cycle;
     done_time = $realtime;
+    finished_key_stalls = group_key_stalls;
+    finished_early_key_stalls = group_early_key_stalls;
+    finished_value_stalls = group_value_stalls;
     if (ring_control[0])
       held_wait[LATENCY_DONE] = $realtime;
     current = null;
@@ -1176,6 +1341,7 @@
     if (scan_en && judging) begin
       judging = 1'b0;
       abandon();
+      stall_floor = -1.0e9;
       note("scan shift, outputs are not judged until the next reset");
     end
 
@@ -1210,6 +1376,12 @@
         fail($sformatf("seq_ready high while group %0d runs (%0d cycles after its start)", current_number, cycle - start_cycle));
       if (hold_settled && ring_control[0] && seq_ready === 1'b1)
         fail("seq_ready high while CONTROL.HOLD is set");
+      if (seq_ready === 1'b1 && (key_ready === 1'b1 || value_ready === 1'b1))
+        fail($sformatf("seq_ready high with key_ready %b and value_ready %b", key_ready, value_ready));
+      if (key_ready === 1'b1 && (current == null || keys_taken >= current_keys))
+        fail($sformatf("key_ready high with no key row owed (group %0d, %0d of %0d rows taken)", current_number, keys_taken, current_keys));
+      if (value_ready === 1'b1 && (current == null || values_taken >= current_keys))
+        fail($sformatf("value_ready high with no value row owed (group %0d, %0d of %0d rows taken)", current_number, values_taken, current_keys));
       if (hold_settled && !ring_control[0] && (current == null || seq_done === 1'b1) && since_low > READY_QUIET + 4 && seq_ready !== 1'b1)
         fail($sformatf("seq_ready low with no group running and HOLD clear (%0d cycles after the last done)",
                        cycle - last_done_cycle));
@@ -1252,6 +1424,23 @@
     previous_out_taken = out_go;
     previous_out_data  = out_data;
     previous_out_last  = out_last;
+
+    // STALL: a snapshot loaded now takes the flag of this cycle
+    if (rst_n_before_last)
+      stall_record(stall_flag);
+    if (current != null && key_ready === 1'b1 && !key_valid) begin
+      group_key_stalls++;
+      if (keys_taken < current_keys - 1)
+        group_early_key_stalls++;
+    end
+    if (current != null && value_ready === 1'b1 && !value_valid)
+      group_value_stalls++;
+    if (low && since_low > 1 && stall_flag == 0 && ((key_ready === 1'b1 && !key_valid) || (value_ready === 1'b1 && !value_valid)))
+      stall_reset_sets++;
+    stall_flag = stall_model_next(!rst_n_before_last, start_go);
+    rst_n_before_last = rst_n_last;
+    rst_n_last = rst_n;
+
     history_set(HISTORY_STATUS, status_value());
 
     if (low) begin
@@ -1404,9 +1593,10 @@
         end else begin
           ring_unchecked++;
         end
-        if (!fresh_reset && history_has_any(HISTORY_STATUS) && history_early(HISTORY_STATUS, got.data, ~32'h4, ring_expected_time))
+        if (!fresh_reset && history_has_any(HISTORY_STATUS) && status_early(got.data, ring_expected_time))
           fail($sformatf("ring: STATUS read %08h sooner than the snapshot handshake allows", got.data));
         held_judge(got.data, ring_expected_time);
+        stall_judge(got.data[3], ring_expected_time, read_first_after_ring_reset);
       end
       default: begin
         which = (ring_expected_kind == RING_GROUPS) ? HISTORY_GROUPS : HISTORY_CYCLES;
@@ -1472,6 +1662,7 @@
           4'd1: begin
             ring_expected_kind = RING_STATUS;
             held_read_context();
+            read_first_after_ring_reset = ring_since_low == 2;
           end
           4'd2:    ring_expected_kind = RING_GROUPS;
           4'd3:    ring_expected_kind = RING_CYCLES;
@@ -1646,6 +1837,7 @@
     wait_idle("workload");
     ring_read(4'd2);
     ring_read(4'd3);
+    ring_read(4'd1);
     wait_ring_drained();
   endtask
 
@@ -2133,6 +2325,7 @@
     set_traffic(80, 90, 100, 100);
     wait_idle("long");
     ring_read(4'd3);
+    ring_read(4'd1);
     wait_ring_drained();
   endtask
 
@@ -2630,6 +2823,297 @@
   endtask
 
   // ==========================================================================
+  // Test: STATUS.STALL
+  // ==========================================================================
+
+  // Waits until the flag has stood still for the settling time, then checks
+  // the next STATUS read against the value that the case gives
+  task automatic expect_stall(bit expected, string where);
+    realtime from;
+    wait_cycles(int'(SETTLE_NS / period_ns) + 8);
+    from = $realtime;
+    while (stall_read_at <= from && $realtime < from + 20.0 * RING_PERIOD)
+      @(ring_tick);
+    stall_expects++;
+    if (stall_flag != int'(expected))
+      fail($sformatf("%s: bench fault, the model gives STALL %0d where the case expects %0d", where, stall_flag, expected));
+    if (stall_read_at <= from)
+      fail($sformatf("%s: no STATUS read answered within %0.0f ns", where, $realtime - from));
+    else if (stall_read_value !== expected)
+      fail($sformatf("%s: STATUS.STALL reads %b, expected %0d", where, stall_read_value, expected));
+  endtask
+
+  function automatic void stall_group(int keys, int mode = START_NORMAL);
+    random_rows(keys, operands::scale(-4, -1), operands::scale(-2, 2));
+    push_group($urandom_range(7, 0), keys, mode);
+  endfunction
+
+  // Drops key_valid for a number of cycles once the group has taken the
+  // given number of key rows, and value_valid likewise
+  task automatic pause_keys_at(int taken, int length);
+    while (current == null || keys_taken < taken)
+      @(tick);
+    key_pause = 1'b1;
+    wait_cycles(length);
+    key_pause = 1'b0;
+  endtask
+
+  task automatic pause_values_at(int taken, int length);
+    while (current == null || values_taken < taken)
+      @(tick);
+    value_pause = 1'b1;
+    wait_cycles(length);
+    value_pause = 1'b0;
+  endtask
+
+  // The stall cycles of the last group done against the case
+  function automatic void check_group_stalls(string where, bit key_side, bit value_side);
+    if ((finished_key_stalls > 0) != key_side || (finished_value_stalls > 0) != value_side)
+      fail($sformatf("%s: case not met, the group waited %0d cycles for key rows and %0d for value rows",
+                     where, finished_key_stalls, finished_value_stalls));
+  endfunction
+
+  task automatic test_stall();
+    int with_done;
+    int after_done;
+    int started;
+    set_traffic(100, 100, 100, 100);
+    load_random_slots(0, 7, STYLE_NORMAL, -4, 0);
+    wait_idle("stall loads");
+    status_polling = 1'b1;
+    if (groups_started == 0)
+      expect_stall(1'b0, "stall after reset");
+
+    // both streams offered whenever ready can be high
+    stall_group(120);
+    wait_idle("stall offered");
+    check_group_stalls("stall offered", 1'b0, 1'b0);
+    expect_stall(1'b0, "stall offered");
+
+    // key side alone, then held after seq_done
+    stall_group(160);
+    pause_keys_at(60, 12);
+    wait_idle("stall key side");
+    check_group_stalls("stall key side", 1'b1, 1'b0);
+    expect_stall(1'b1, "stall key side");
+    expect_stall(1'b1, "stall key side, held while idle");
+
+    // cleared by the next accepted start
+    stall_group(120);
+    wait_idle("stall clear");
+    check_group_stalls("stall clear", 1'b0, 1'b0);
+    expect_stall(1'b0, "stall cleared by the start");
+
+    // value side alone
+    stall_group(160);
+    pause_values_at(60, 12);
+    wait_idle("stall value side");
+    check_group_stalls("stall value side", 1'b0, 1'b1);
+    expect_stall(1'b1, "stall value side");
+
+    // value side after the last key row is taken
+    stall_group(40);
+    pause_values_at(39, 8);
+    wait_idle("stall last value");
+    check_group_stalls("stall last value", 1'b0, 1'b1);
+    expect_stall(1'b1, "stall on the last value row");
+
+    // key side in the last key's cycle alone
+    stall_group(40);
+    pause_keys_at(39, 6);
+    wait_idle("stall last key");
+    check_group_stalls("stall last key", 1'b1, 1'b0);
+    if (finished_early_key_stalls != 0)
+      fail($sformatf("stall last key: case not met, %0d key stalls before the last key", finished_early_key_stalls));
+    expect_stall(1'b1, "stall in the last key's cycle");
+
+    // The next start held high and accepted in the cycle of seq_done, after
+    // a stalled group and after an offered one. The first group is long, so
+    // the raised start meets its stall well ahead of the accepted one.
+    with_done = stall_starts_with_done;
+    stall_group(300);
+    stall_group(60);
+    pause_keys_at(20, 5);
+    wait_idle("stall start with done");
+    check_group_stalls("stall start with done", 1'b0, 1'b0);
+    expect_stall(1'b0, "stall start in the cycle of seq_done, after a stall");
+    started = groups_started;
+    stall_group(60);
+    stall_group(60);
+    while (groups_started < started + 2)
+      @(tick);
+    pause_keys_at(20, 5);
+    wait_idle("stall start with done, then a stall");
+    expect_stall(1'b1, "stall start in the cycle of seq_done, then a stall");
+    if (stall_starts_with_done < with_done + 2)
+      fail($sformatf("stall: %0d of 2 starts accepted in the cycle of seq_done", stall_starts_with_done - with_done));
+
+    // the next start raised in the cycle after seq_done, both ways
+    after_done = stall_starts_after_done;
+    stall_group(60);
+    stall_group(60, START_AFTER_DONE);
+    wait_idle("stall start after done");
+    check_group_stalls("stall start after done", 1'b0, 1'b0);
+    expect_stall(1'b0, "stall start after seq_done, offered");
+    stall_group(60);
+    stall_group(60, START_AFTER_DONE);
+    pause_keys_at(20, 5);
+    wait_idle("stall start after done, first stalled");
+    check_group_stalls("stall start after done, first stalled", 1'b0, 1'b0);
+    expect_stall(1'b0, "stall start after seq_done, after a stall");
+    if (stall_starts_after_done < after_done + 2)
+      fail($sformatf("stall: %0d of 2 starts raised in the cycle after seq_done were accepted there",
+                     stall_starts_after_done - after_done));
+
+    // A start with neither stream offered: key_ready and value_ready are low
+    // in the cycle of the start, so no stall meets the clear
+    stall_group(60);
+    pause_keys_at(20, 5);
+    wait_idle("stall before a quiet start");
+    key_pause = 1'b1;
+    value_pause = 1'b1;
+    stall_group(60);
+    while (current == null)
+      @(tick);
+    wait_cycles(10);
+    key_pause = 1'b0;
+    value_pause = 1'b0;
+    wait_idle("stall quiet start");
+    check_group_stalls("stall quiet start", 1'b0, 1'b0);
+    expect_stall(1'b0, "stall start with the streams held back");
+
+    // A snapshot loaded in the cycle in which the flag sets. Each group
+    // stalls for one cycle, 1 to 64 cycles after a ring_clk edge, a span
+    // longer than one snapshot period.
+    for (int offset = 0; offset < 64; offset++) begin
+      stall_group(100);
+      while (current == null || keys_taken < 8)
+        @(tick);
+      @(ring_tick);
+      wait_cycles(offset + 1);
+      key_pause = 1'b1;
+      wait_cycles(1);
+      key_pause = 1'b0;
+      wait_idle("stall snapshot sweep");
+      check_group_stalls("stall snapshot sweep", 1'b1, 1'b0);
+    end
+    expect_stall(1'b1, "stall snapshot sweep");
+    status_polling = 1'b0;
+  endtask
+
+  // ==========================================================================
+  // Test: resets and STATUS.STALL
+  // ==========================================================================
+
+  // The first message after ring_rst_n is dropped, the second is answered
+  // from the cleared copy
+  function automatic void status_reads_after_ring_reset();
+    ring_after_reset.push_back(ring_message(1'b0, ring_id, 4'd1, $urandom));
+    ring_after_reset.push_back(ring_message(1'b0, ring_id, 4'd1, $urandom));
+  endfunction
+
+  task automatic test_stall_resets();
+    int sets_before;
+    int firsts_before;
+    set_traffic(100, 100, 100, 100);
+    load_random_slots(0, 7, STYLE_NORMAL, -4, 0);
+    wait_idle("stall_resets loads");
+    status_polling = 1'b1;
+
+    // rst_n alone while idle, with the flag set
+    stall_group(80);
+    pause_keys_at(30, 6);
+    wait_idle("stall_resets idle");
+    expect_stall(1'b1, "stall before rst_n");
+    core_reset(RESET_CYCLES);
+    wait_reset_end();
+    expect_stall(1'b0, "stall after rst_n alone");
+
+    // a stalled group after the reset, its start raised through the reset
+    core_reset(RESET_CYCLES);
+    stall_group(60);
+    wait_reset_end();
+    pause_keys_at(20, 4);
+    wait_idle("stall_resets first group");
+    expect_stall(1'b1, "stall in the first group after rst_n");
+
+    // rst_n in mid-group with the flag set, an offered group started after it
+    stall_group(300);
+    pause_keys_at(40, 6);
+    while (keys_taken < 150)
+      @(tick);
+    core_reset(RESET_CYCLES);
+    stall_group(60);
+    wait_reset_end();
+    wait_idle("stall_resets mid-group");
+    expect_stall(1'b0, "stall after rst_n in mid-group");
+
+    // a stall in the first cycle of rst_n low, with the flag clear before it
+    stall_group(300);
+    while (current == null || keys_taken < 60)
+      @(tick);
+    sets_before = stall_reset_sets;
+    key_pause = 1'b1;
+    core_reset(RESET_CYCLES);
+    key_pause = 1'b0;
+    if (stall_reset_sets == sets_before)
+      fail("stall_resets: case not met, no stall in the first cycle of rst_n low");
+    wait_reset_end();
+    expect_stall(1'b0, "stall after a stall in the first cycle of rst_n");
+
+    // ring_rst_n alone with the flag set in the clk domain: the copy reads 0,
+    // the next copy shows the flag again
+    stall_group(80);
+    pause_values_at(30, 6);
+    wait_idle("stall_resets before ring_rst_n");
+    expect_stall(1'b1, "stall before ring_rst_n");
+    firsts_before = stall_first_reads;
+    status_reads_after_ring_reset();
+    ring_reset(RING_RESET_CYCLES);
+    ring_queue.delete();
+    wait_ring_reset_end();
+    expect_stall(1'b1, "stall after ring_rst_n alone");
+    if (stall_first_reads == firsts_before)
+      fail("stall_resets: case not met, no STATUS read answered in the first cycle after ring_rst_n");
+
+    // ring_rst_n in mid-group, the flag set before it and clear before it
+    stall_group(300);
+    pause_keys_at(40, 6);
+    while (keys_taken < 120)
+      @(tick);
+    status_reads_after_ring_reset();
+    ring_reset(RING_RESET_CYCLES);
+    ring_queue.delete();
+    wait_ring_reset_end();
+    wait_idle("stall_resets ring_rst_n mid-group");
+    expect_stall(1'b1, "stall after ring_rst_n in mid-group, set before it");
+    stall_group(300);
+    while (current == null || keys_taken < 120)
+      @(tick);
+    status_reads_after_ring_reset();
+    ring_reset(RING_RESET_CYCLES);
+    ring_queue.delete();
+    wait_ring_reset_end();
+    wait_idle("stall_resets ring_rst_n offered group");
+    expect_stall(1'b0, "stall after ring_rst_n in mid-group, clear before it");
+
+    // both resets together in mid-group with the flag set
+    stall_group(300);
+    pause_keys_at(40, 6);
+    while (keys_taken < 120)
+      @(tick);
+    fork
+      ring_reset(RING_RESET_CYCLES);
+      core_reset(RESET_CYCLES);
+    join
+    ring_queue.delete();
+    wait_reset_end();
+    wait_ring_reset_end();
+    expect_stall(1'b0, "stall after both resets in mid-group");
+    status_polling = 1'b0;
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -2664,11 +3148,16 @@
     if (test_name == "held")
       $display("SUMMARY HELD race: %0d starts in the cycle of arrival, %0d before, %0d refused; %0d groups started between a clear and a set",
                race_hits, race_early, race_refused, gap_starts);
+    $display("SUMMARY STALL: %0d reads, %0d of them 1, %0d against a case, %0d first reads after ring_rst_n; %0d starts with both stream readies low, %0d in the cycle of seq_done and %0d in the cycle after; %0d stalls in the first cycle of rst_n low",
+             stall_reads, stall_ones, stall_expects, stall_first_reads, stall_start_checks, stall_starts_with_done,
+             stall_starts_after_done, stall_reset_sets);
     if (!bench_idle())
       $display("ERROR the run ended with work outstanding (%0d beats owed, group running %0d)", expected_beats.size(), current != null);
   endfunction
 
   initial begin : main
+    string test_list [$];
+    int    list_start = 0;
     foreach (slot_tag[s]) begin
       slot_tag[s] = 0;
       slot_last_group[s] = -1;
@@ -2693,20 +3182,29 @@
       @(ring_tick);
     wait_ring_cycles(3);
 
-    case (test_name)
-      "workload":   test_workload();
-      "random":     test_random();
-      "reset_core": test_reset_core();
-      "reset_ring": test_reset_ring();
-      "reset_both": test_reset_both();
-      "corners":    test_corners();
-      "long":       test_long();
-      "review":     test_review();
-      "ring":       test_ring();
-      "held":        test_held();
-      "held_resets": test_held_resets();
-      default:      fail($sformatf("unknown test %s", test_name));
-    endcase
+    // A comma-separated list runs its tests in order, in one run
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        test_list.push_back(test_name.substr(list_start, i - 1));
+        list_start = i + 1;
+      end
+    foreach (test_list[t])
+      case (test_list[t])
+        "workload":     test_workload();
+        "random":       test_random();
+        "reset_core":   test_reset_core();
+        "reset_ring":   test_reset_ring();
+        "reset_both":   test_reset_both();
+        "corners":      test_corners();
+        "long":         test_long();
+        "review":       test_review();
+        "ring":         test_ring();
+        "held":         test_held();
+        "held_resets":  test_held_resets();
+        "stall":        test_stall();
+        "stall_resets": test_stall_resets();
+        default:        fail($sformatf("unknown test %s", test_list[t]));
+      endcase
     wait_idle("end of run");
     finish_run();
   end
