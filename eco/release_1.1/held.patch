diff -ruN a/rtl/attn_array.sv b/rtl/attn_array.sv
--- a/rtl/attn_array.sv
+++ b/rtl/attn_array.sv
@@ -433,8 +433,16 @@
   // ==========================================================================
 
   logic [31:0] status;
+  logic        held;
 
-  assign status = {24'd0, last_nan, 2'd0, out_pending, busy};
+  // STATUS.HELD, from release 1.1: HOLD has reached the sequencer, no group
+  // runs and seq_ready is low. seq_ready is registered with HOLD low in its
+  // term, so once it is low under HOLD it stays low, and no start can be
+  // accepted until HOLD clears in this domain. A start accepted in the cycle
+  // in which HOLD arrives finds seq_ready still high, so that cycle and the
+  // group after it read 0.
+  assign held   = hold & ~busy & ~seq_ready;
+  assign status = {24'd0, last_nan, 1'b0, held, out_pending, busy};
 
   attn_ring u_ring (
     .ring_clk       (ring_clk),
diff -ruN a/rtl/attn_ring.sv b/rtl/attn_ring.sv
--- a/rtl/attn_ring.sv
+++ b/rtl/attn_ring.sv
@@ -54,9 +54,11 @@
   logic [31:0] cycles_copy;
 
   logic        hit;
+  logic        control_write;
   logic [31:0] read_value;
 
-  assign hit = ring_in_valid & ~ring_in_resp & (ring_in_id == ring_id);
+  assign hit           = ring_in_valid & ~ring_in_resp & (ring_in_id == ring_id);
+  assign control_write = hit & ring_in_write & (ring_in_addr == ADDR_CONTROL);
 
   always_comb begin
     case (ring_in_addr)
@@ -153,16 +155,26 @@
     end
   end
 
-  // The copies read zero after ring_rst_n until the next snapshot
+  // The copies read zero after ring_rst_n until the next snapshot. HELD is
+  // copied only while held_fresh says that the snapshot is newer than the
+  // present HOLD in the clk domain, and a write to CONTROL clears it.
+  logic held_fresh;
+
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       status_copy <= 32'd0;
       groups_copy <= 32'd0;
       cycles_copy <= 32'd0;
-    end else if (snapshot_req_ring && !snapshot_ack) begin
-      status_copy <= snapshot_data[95:64];
-      groups_copy <= snapshot_data[63:32];
-      cycles_copy <= snapshot_data[31:0];
+    end else begin
+      if (snapshot_req_ring && !snapshot_ack) begin
+        status_copy    <= snapshot_data[95:64];
+        status_copy[2] <= held_fresh & snapshot_data[66];
+        groups_copy    <= snapshot_data[63:32];
+        cycles_copy    <= snapshot_data[31:0];
+      end
+      if (control_write) begin
+        status_copy[2] <= 1'b0;
+      end
     end
   end
 
@@ -224,4 +236,35 @@
     end
   end
 
+  // ==========================================================================
+  // HELD against the present HOLD
+  // ==========================================================================
+
+  // After a write to CONTROL, the next control request loads the present
+  // HOLD (held_loaded), and the clk side takes it before it acknowledges
+  // (held_taken). The first snapshot copied after that may have been loaded
+  // before the acknowledge, so HELD is copied from the second one on
+  // (held_fresh): it was loaded after the clk side saw the first one's
+  // acknowledge.
+  logic held_loaded;
+  logic held_taken;
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst || control_write) begin
+      held_loaded <= 1'b0;
+      held_taken  <= 1'b0;
+      held_fresh  <= 1'b0;
+    end else begin
+      if (!control_req && !control_ack_ring) begin
+        held_loaded <= 1'b1;
+      end
+      if (held_loaded && control_req && control_ack_ring) begin
+        held_taken <= 1'b1;
+      end
+      if (snapshot_req_ring && !snapshot_ack) begin
+        held_fresh <= held_taken;
+      end
+    end
+  end
+
 endmodule
diff -ruN a/tb/attn_array_tb.sv b/tb/attn_array_tb.sv
--- a/tb/attn_array_tb.sv
+++ b/tb/attn_array_tb.sv
@@ -255,6 +255,7 @@
   int  start_wait = 0;
   int  next_ident = 1;
   int  raised_ident = 0;
+  longint start_gate = 0;
 
   // ==========================================================================
   // Checker state
@@ -389,6 +390,23 @@
     return age;
   endfunction
 
+  // A snapshot reaches the ring through a two-flop synchronizer and is read
+  // from the copy after that, so a value answered less than two ring_clk
+  // cycles after the clk side took it came too early. Two clk cycles are left
+  // for the bench's own timing of the change.
+  function automatic bit history_early(int which, logic [31:0] value, logic [31:0] mask, realtime at);
+    bit seen = 1'b0;
+    for (int i = 0; i < history_which.size(); i++)
+      if (history_which[i] == which && (history_value[i] & mask) === (value & mask)
+          && history_from[i] <= at - (4.0 * RING_HALF_PERIOD - 2.0 * period_ns))
+        seen = 1'b1;
+    return !seen;
+  endfunction
+
+  function automatic bit history_has_any(int which);
+    return history_current(which) >= 0;
+  endfunction
+
   function automatic bit history_has(int which, logic [31:0] value, realtime at);
     realtime age = history_age(which, value, at);
     return age >= 0.0 && age <= SETTLE_NS;
@@ -403,6 +421,186 @@
   endfunction
 
   // ==========================================================================
+  // STATUS.HELD
+  // ==========================================================================
+
+  localparam realtime RING_PERIOD = 2.0 * RING_HALF_PERIOD;
+  localparam int      LATENCY_WRITE = 0;
+  localparam int      LATENCY_DONE  = 1;
+  localparam int      LATENCY_RESET = 2;
+
+  realtime control_write_time    = -1.0e9;
+  realtime done_time             = -1.0e9;
+  realtime start_time            = -1.0e9;
+  realtime core_reset_start_time = -1.0e9;
+  bit      held_due_at_reset     = 1'b0;
+
+  // reads of STATUS and what the bench knew when each was answered
+  bit      status_polling = 1'b0;
+  int      poll_noise_pct = 0;
+  bit      read_hold;
+  bit      read_running;
+  bit      read_late_group;
+  bit      read_must_one;
+  bit      read_keep_one;
+  realtime read_due;
+
+  // a start after a HELD = 1 read is an error until HOLD is cleared
+  bit      held_seen = 1'b0;
+  realtime held_seen_time = -1.0e9;
+  realtime held_one_time = -1.0e9;
+  realtime held_zero_time = -1.0e9;
+  bit      held_zero_wanted = 1'b0;
+  int      held_ones = 0;
+  int      held_reads = 0;
+
+  // latency of the first HELD = 1 after each kind of event
+  realtime held_wait [3] = '{-1.0, -1.0, -1.0};
+  realtime held_latency [3] = '{0.0, 0.0, 0.0};
+  realtime held_latency_bound [3] = '{0.0, 0.0, 0.0};
+  realtime held_earliest = 1.0e9;
+
+  // seq_ready edges as the monitor samples them
+  bit      ready_was_high = 1'b0;
+  longint  ready_rise_cycle = -1;
+  longint  ready_fall_cycle = -1;
+
+  // HOLD = 1 reaching the sequencer, as the fall of seq_ready shows it
+  realtime hold_arrival_time = -1.0e9;
+  realtime transfer_grid_time = -1.0e9;
+  realtime held_after_arrival = 1.0e9;
+
+  function automatic realtime held_bound(int ring_cycles, int clk_cycles);
+    return ring_cycles * RING_PERIOD + clk_cycles * period_ns;
+  endfunction
+
+  // A HELD = 1 needs a control transfer after the write and two snapshot
+  // copies after its acknowledge. With two-stage synchronizers on every
+  // crossing that takes more than 9 ring_clk plus 6 clk cycles, so an
+  // earlier 1 must come from a stale copy.
+  function automatic realtime held_earliest_bound();
+    return held_bound(9, 6);
+  endfunction
+
+  // The ring sees the acknowledge of the transfer that brought HOLD on the
+  // second ring_clk edge after it and acts on the third. HELD copies from
+  // the second snapshot after that, and a snapshot handshake takes six
+  // ring_clk cycles, so the first HELD = 1 is answered more than 10 ring_clk
+  // cycles after the arrival. One clk cycle is left for the arrival estimate.
+  function automatic realtime held_arrival_floor();
+    return 10.0 * RING_PERIOD - period_ns;
+  endfunction
+
+  function automatic realtime later(realtime a, realtime b);
+    return a > b ? a : b;
+  endfunction
+
+  // Time from which HELD must read 1, while HOLD stays set and no group runs
+  function automatic realtime held_due();
+    realtime due;
+    if (!ring_control[0])
+      return NOW_ON;
+    due = control_write_time + held_bound(22, 22);
+    if (done_time > control_write_time)
+      due = later(due, done_time + held_bound(10, 7));
+    if (core_reset_end_time > control_write_time) begin
+      if (core_reset_start_time >= control_write_time + held_bound(22, 22))
+        due = later(due, core_reset_end_time + held_bound(10, 10));
+      else
+        due = later(due, core_reset_end_time + held_bound(22, 22));
+    end
+    return due;
+  endfunction
+
+  // Context of a STATUS read, taken at the ring_clk edge that answers it
+  function automatic void held_read_context();
+    realtime due = held_due();
+    read_hold       = ring_control[0];
+    read_running    = current != null;
+    read_late_group = current != null && start_time > control_write_time;
+    read_due        = due;
+    read_must_one   = judging && ring_control[0] && !read_running && since_low >= 1 && $realtime >= due;
+    read_keep_one   = judging && ring_control[0] && since_low == 0 && held_due_at_reset
+                      && control_write_time < core_reset_start_time;
+  endfunction
+
+  function automatic void held_record(int kind, realtime latency, realtime bound);
+    if (latency - bound > held_latency[kind] - held_latency_bound[kind] || held_latency_bound[kind] == 0.0) begin
+      held_latency[kind] = latency;
+      held_latency_bound[kind] = bound;
+    end
+  endfunction
+
+  function automatic void held_judge(logic [31:0] data, realtime at);
+    held_reads++;
+    if (data[2] !== 1'b1) begin
+      if (data[2] !== 1'b0)
+        fail($sformatf("ring: STATUS.HELD unknown (%08h)", data));
+      if (read_must_one)
+        fail($sformatf("ring: STATUS.HELD reads 0 with HOLD set and no group running, %0.1f ns after it was due (%0.1f ns after the last CONTROL write)",
+                       at - read_due, at - control_write_time));
+      if (read_keep_one)
+        fail("ring: STATUS.HELD fell to 0 during rst_n, although it was due before the reset");
+      if (at > core_reset_end_time)
+        held_zero_wanted = 1'b0;
+      held_zero_time = at;
+      return;
+    end
+
+    held_ones++;
+    if (!read_hold)
+      fail("ring: STATUS.HELD reads 1 with CONTROL.HOLD clear");
+    if (data[0] !== 1'b0)
+      fail($sformatf("ring: STATUS.HELD and BUSY both read 1 (%08h)", data));
+    if (read_late_group)
+      fail($sformatf("ring: STATUS.HELD reads 1 while group %0d runs, which was accepted after the HOLD write", current_number));
+    else if (read_running)
+      fail("ring: STATUS.HELD reads 1 while a group runs");
+    if (start_time > at)
+      fail($sformatf("ring: a start was accepted %0.1f ns after a STATUS read that returned HELD = 1", start_time - at));
+    if (at - control_write_time <= held_earliest_bound())
+      fail($sformatf("ring: STATUS.HELD reads 1 %0.1f ns after a CONTROL write, sooner than a transfer and two snapshots allow",
+                     at - control_write_time));
+    if (held_zero_wanted && at >= core_reset_end_time + held_bound(10, 10)) begin
+      fail("ring: STATUS.HELD did not read 0 after rst_n, so the first snapshot after the reset, loaded before HOLD was back, read as held");
+      held_zero_wanted = 1'b0;
+    end
+    if (hold_arrival_time > control_write_time && hold_arrival_time < at) begin
+      if (at - hold_arrival_time < held_arrival_floor())
+        fail($sformatf("ring: STATUS.HELD reads 1 %0.1f ns after HOLD reached the sequencer, sooner than two snapshots after its acknowledge allow",
+                       at - hold_arrival_time));
+      if (at - hold_arrival_time < held_after_arrival)
+        held_after_arrival = at - hold_arrival_time;
+    end
+    if (at - control_write_time < held_earliest)
+      held_earliest = at - control_write_time;
+
+    // A 1 read before the first snapshot after rst_n is the old copy, so
+    // the reset's latency waits for the 0 that follows the reset.
+    if (held_wait[LATENCY_RESET] >= 0.0 && held_zero_time < held_wait[LATENCY_RESET]) begin
+      held_seen = 1'b1;
+      held_seen_time = at;
+      return;
+    end
+
+    // latency of the first 1 after each event, where the reads were continuous
+    if (status_polling) begin
+      if (held_wait[LATENCY_WRITE] >= 0.0 && held_wait[LATENCY_DONE] < 0.0 && held_wait[LATENCY_RESET] < 0.0)
+        held_record(LATENCY_WRITE, at - held_wait[LATENCY_WRITE], held_bound(22, 22));
+      if (held_wait[LATENCY_DONE] >= 0.0)
+        held_record(LATENCY_DONE, at - held_wait[LATENCY_DONE],
+                    later(held_bound(10, 7), control_write_time + held_bound(22, 22) - held_wait[LATENCY_DONE]));
+      if (held_wait[LATENCY_RESET] >= 0.0)
+        held_record(LATENCY_RESET, at - held_wait[LATENCY_RESET], read_due - held_wait[LATENCY_RESET]);
+    end
+    foreach (held_wait[k])
+      held_wait[k] = -1.0;
+    held_seen = 1'b1;
+    held_seen_time = at;
+    held_one_time = at;
+  endfunction
+
+  // ==========================================================================
   // Operands
   // ==========================================================================
 
@@ -656,7 +854,7 @@
           START_WITH_BEAT:  seq_start = (beat_goes && query_queue[0].tag == group_queue[0].needs_tag)
                                         || tag_taken >= group_queue[0].needs_tag;
           default: begin
-            if (tag_taken >= group_queue[0].needs_tag) begin
+            if (tag_taken >= group_queue[0].needs_tag && cycle >= start_gate) begin
               if (start_wait >= group_queue[0].delay)
                 seq_start = 1'b1;
               else
@@ -784,6 +982,10 @@
     bit     known = 1'b1;
     if (current != null)
       fail($sformatf("seq_start accepted while group %0d runs", current_number));
+    if (held_seen)
+      fail($sformatf("seq_start accepted %0.1f ns after STATUS.HELD read 1, with no clearing write or ring_rst_n since",
+                     $realtime - held_seen_time));
+    start_time = $realtime;
     for (int w = 0; w < SLOT_WORDS; w++) begin
       image[64*w +: 64] = slot_words[s][w];
       known &= slot_known[s][w];
@@ -890,6 +1092,9 @@
     history_set(HISTORY_GROUPS, 32'(groups_since_reset));
     history_set(HISTORY_CYCLES, 32'(cycles));
     last_done_cycle = cycle;
+    done_time = $realtime;
+    if (ring_control[0])
+      held_wait[LATENCY_DONE] = $realtime;
     current = null;
     current_number = -1;
     expected_of_current = 0;
@@ -1029,6 +1234,20 @@
         last_progress = cycle;
     end
 
+    if (seq_ready === 1'b1 && !ready_was_high)
+      ready_rise_cycle = cycle;
+    if (seq_ready !== 1'b1 && ready_was_high) begin
+      ready_fall_cycle = cycle;
+
+      // Idle with the ports open, only HOLD lowers seq_ready. It falls at
+      // the edge after HOLD arrives, and the monitor sees it one edge later.
+      if (judging && !start_go && current == null && cycle - start_cycle > 4 && ring_control[0] && since_low > READY_QUIET + 4) begin
+        hold_arrival_time = $realtime - 2.0 * period_ns;
+        transfer_grid_time = hold_arrival_time;
+      end
+    end
+    ready_was_high = seq_ready === 1'b1;
+
     previous_out_valid = out_valid === 1'b1;
     previous_out_taken = out_go;
     previous_out_data  = out_data;
@@ -1036,16 +1255,27 @@
     history_set(HISTORY_STATUS, status_value());
 
     if (low) begin
+      if (since_low != 1) begin
+        held_due_at_reset = ring_control[0] && !(current != null) && $realtime >= held_due();
+        core_reset_start_time = $realtime;
+      end
       if (since_low != 1 || !judging)
         reset_begins();
+      hold_arrival_time = -1.0e9;
+      transfer_grid_time = -1.0e9;
       since_low = 0;
       judging = !scan_en;
+      if (!judging)
+        held_seen = 1'b0;
     end else if (since_low == 1) begin
       core_reset_end_time = $realtime;
       history_extend($realtime);
       // the clk side reloads HOLD from the ring after reset
-      if (ring_control[0])
+      if (ring_control[0]) begin
         hold_time = $realtime;
+        held_wait[LATENCY_RESET] = $realtime;
+        held_zero_wanted = status_polling;
+      end
     end
     ->tick;
   end
@@ -1087,6 +1317,26 @@
     return '{valid: 1'b0, write: 1'($urandom), resp: 1'($urandom), id: 7'($urandom), addr: 4'($urandom), data: $urandom};
   endfunction
 
+  // Messages that must leave HELD alone: SCRATCH writes, CONTROL reads,
+  // CONTROL writes that are not this slice's to answer, and idle cycles
+  function automatic ring_message_t ring_noise_message();
+    logic [6:0]    other = ring_id + 7'($urandom_range(126, 1));
+    ring_message_t message;
+    case ($urandom_range(6, 0))
+      0:       message = ring_message(1'b1, ring_id, 4'd4, $urandom);
+      1:       message = ring_message(1'b0, ring_id, 4'd0, $urandom);
+      2:       message = ring_message(1'b1, other, 4'd0, 32'($urandom_range(1, 0)));
+      3:       message = ring_message(1'b1, ring_id, 4'd0, 32'($urandom_range(1, 0)), 1'b1);
+      4:       message = ring_message(1'b1, ring_id, 4'($urandom_range(3, 1)), $urandom);
+      5:       message = ring_message(1'b0, ring_id, 4'($urandom_range(3, 2)), $urandom);
+      default: begin
+        message = ring_message(1'b1, ring_id, 4'd0, 32'($urandom_range(1, 0)));
+        message.valid = 1'b0;
+      end
+    endcase
+    return message;
+  endfunction
+
   always @(negedge ring_clk) begin : ring_drive
     ring_message_t message;
     if (ring_reset_hold > 0) begin
@@ -1102,6 +1352,10 @@
       message = ring_queue.pop_front();
     else if (ring_background && chance(70))
       message = ring_random_message();
+    else if (status_polling && chance(poll_noise_pct))
+      message = ring_noise_message();
+    else if (status_polling)
+      message = ring_message(1'b0, ring_id, 4'd1, $urandom);
     else
       message = '{valid: 1'b0, write: 1'($urandom), resp: 1'($urandom), id: 7'($urandom), addr: 4'($urandom), data: $urandom};
     ring_in_valid = message.valid;
@@ -1142,16 +1396,24 @@
         ring_checked++;
       end
       RING_STATUS: begin
+        // HELD is judged on its own against CONTROL and the group state
         if (history_settled(HISTORY_STATUS, ring_expected_time, settled)) begin
-          if (got.data !== settled)
-            fail($sformatf("ring: STATUS expected %08h, got %08h", settled, got.data));
+          if ((got.data & ~32'h4) !== settled)
+            fail($sformatf("ring: STATUS expected %08h (HELD aside), got %08h", settled, got.data));
           ring_checked++;
         end else begin
           ring_unchecked++;
         end
+        if (!fresh_reset && history_has_any(HISTORY_STATUS) && history_early(HISTORY_STATUS, got.data, ~32'h4, ring_expected_time))
+          fail($sformatf("ring: STATUS read %08h sooner than the snapshot handshake allows", got.data));
+        held_judge(got.data, ring_expected_time);
       end
       default: begin
         which = (ring_expected_kind == RING_GROUPS) ? HISTORY_GROUPS : HISTORY_CYCLES;
+        if (!fresh_reset && history_early(which, got.data, 32'hffff_ffff, ring_expected_time)
+            && history_has(which, got.data, ring_expected_time))
+          fail($sformatf("ring: %s read %0d sooner than the snapshot handshake allows",
+                         which == HISTORY_GROUPS ? "GROUPS" : "CYCLES", got.data));
         if (!history_has(which, got.data, ring_expected_time) && !(fresh_reset && got.data === 32'd0))
           fail($sformatf("ring: %s read %0d, which the array did not hold in the last %0.0f ns (now %0d; %s)",
                          which == HISTORY_GROUPS ? "GROUPS" : "CYCLES", got.data, SETTLE_NS,
@@ -1193,13 +1455,24 @@
           if (ring_control[0] != incoming.data[0])
             hold_time = $realtime;
           ring_control = incoming.data;
+          control_write_time = $realtime;
+          held_zero_wanted = 1'b0;
+          foreach (held_wait[k])
+            held_wait[k] = -1.0;
+          if (incoming.data[0])
+            held_wait[LATENCY_WRITE] = $realtime;
+          else
+            held_seen = 1'b0;
         end else if (incoming.addr == 4'd4) begin
           ring_scratch = incoming.data;
         end
       end else begin
         case (incoming.addr)
           4'd0:    ring_expected.data = ring_control;
-          4'd1:    ring_expected_kind = RING_STATUS;
+          4'd1: begin
+            ring_expected_kind = RING_STATUS;
+            held_read_context();
+          end
           4'd2:    ring_expected_kind = RING_GROUPS;
           4'd3:    ring_expected_kind = RING_CYCLES;
           4'd4:    ring_expected.data = ring_scratch;
@@ -1211,6 +1484,12 @@
     if (low) begin
       if (ring_since_low != 1 || !ring_judging)
         ring_resets++;
+      held_seen = 1'b0;
+      held_zero_wanted = 1'b0;
+      foreach (held_wait[k])
+        held_wait[k] = -1.0;
+      hold_arrival_time = -1.0e9;
+      transfer_grid_time = -1.0e9;
       ring_control = '0;
       ring_scratch = '0;
       ring_since_low = 0;
@@ -2045,6 +2324,312 @@
   endtask
 
   // ==========================================================================
+  // Test: STATUS.HELD
+  // ==========================================================================
+
+  int race_hits = 0;
+  int race_early = 0;
+  int race_refused = 0;
+  int gap_starts = 0;
+
+  // Waits for a HELD = 1 read answered after the call
+  task automatic wait_held(string where);
+    realtime from = $realtime;
+    while (held_one_time <= from && $realtime < from + 3.0 * held_bound(22, 22) + 2000.0)
+      @(ring_tick);
+    if (held_one_time <= from)
+      fail($sformatf("%s: STATUS.HELD did not read 1 within %0.0f ns", where, $realtime - from));
+  endtask
+
+  task automatic write_hold(bit value);
+    ring_write(4'd0, 32'(value));
+    wait_ring_drained();
+  endtask
+
+  // Clears HOLD and checks that a waiting start is taken again
+  task automatic release_hold(string where);
+    int     started = groups_started;
+    bit     waiting = group_queue.size() > 0;
+    realtime from;
+    write_hold(1'b0);
+    from = $realtime;
+    if (waiting) begin
+      while (groups_started == started && $realtime < from + SETTLE_NS)
+        @(tick);
+      if (groups_started == started)
+        fail($sformatf("%s: no start accepted within %0.0f ns of clearing HOLD", where, SETTLE_NS));
+    end
+    wait_idle(where);
+  endtask
+
+  // HOLD set, HELD read 1, nothing running or waiting
+  task automatic hold_at_rest(string where);
+    if (group_queue.size() > 0 || current != null)
+      release_hold(where);
+    write_hold(1'b1);
+    wait_held(where);
+  endtask
+
+  task automatic queue_small_group(int keys);
+    int slot = $urandom_range(7, 0);
+    random_group(slot, keys, STYLE_NORMAL, STYLE_NORMAL, operands::scale(-4, -1), operands::scale(-2, 2));
+  endtask
+
+  task automatic test_held();
+    set_traffic(100, 100, 100, 100);
+    load_random_slots(0, 7, STYLE_NORMAL, -4, 0);
+    wait_idle("held loads");
+    status_polling = 1'b1;
+    poll_noise_pct = 15;
+
+    // set while idle, then kept under noise, a repeated write and a clear
+    for (int round = 0; round < 10; round++) begin
+      wait_ring_cycles($urandom_range(11, 0));
+      write_hold(1'b1);
+      wait_held("held idle");
+      wait_ring_cycles(40);
+      if (round % 3 == 1) begin
+        write_hold(1'b1);
+        wait_held("held written again");
+        wait_ring_cycles(10);
+      end
+      write_hold(1'b0);
+      wait_ring_cycles($urandom_range(30, 5));
+    end
+
+    // set while a group runs, with a second group waiting behind it
+    for (int round = 0; round < 8; round++) begin
+      int started_before = groups_started;
+      queue_small_group($urandom_range(60, 10));
+      queue_small_group($urandom_range(30, 5));
+      while (groups_started == started_before)
+        @(tick);
+      wait_cycles($urandom_range(200, 0));
+      write_hold(1'b1);
+      wait_held("held after a group");
+      wait_ring_cycles(30);
+      if (groups_started > started_before + 1 && group_queue.size() == 0)
+        note("held: the second group started before HOLD arrived");
+      release_hold("held release");
+    end
+
+    // race: HOLD arrives in the cycle of an accepted start
+    poll_noise_pct = 0;
+    held_race_sweep();
+    held_transfer_sweep();
+
+    // cleared and set again while a start waits
+    for (int gap = 0; gap < 16; gap++) begin
+      int started_before;
+      hold_at_rest("held gap rest");
+      queue_small_group($urandom_range(20, 4));
+      wait_ring_cycles($urandom_range(10, 2));
+      started_before = groups_started;
+      ring_write(4'd0, 32'd0);
+      for (int i = 0; i < gap % 8; i++)
+        ring_read(4'd1);
+      ring_write(4'd0, 32'd1);
+      wait_ring_drained();
+      wait_ring_cycles(60);
+      if (groups_started != started_before)
+        gap_starts++;
+      while (current != null)
+        @(tick);
+      wait_held("held gap");
+    end
+    release_hold("held end");
+    if (gap_starts == 0)
+      fail("held: no group started between a clear and the next set of HOLD");
+    status_polling = 1'b0;
+  endtask
+
+  // Each round clears HOLD, takes the rise of seq_ready as a mark, sets HOLD
+  // again at once and raises seq_start a fixed number of cycles after the
+  // mark. The first round of four measures where seq_ready falls with no
+  // start; the next three start one cycle ahead of, in and after the cycle
+  // in which HOLD arrives. The crossings drift slowly against each other,
+  // so consecutive rounds see nearly the same arrival.
+  task automatic held_race_sweep();
+    longint anchor;
+    longint arrival = -1;
+    longint mark;
+    int     started_before;
+    int     shift;
+    hold_at_rest("race rest");
+    for (int trial = 0; trial < 64; trial++) begin
+      shift = trial % 4;
+      if (shift != 0 && arrival < 0)
+        continue;
+      start_gate = 64'h7FFF_FFFF_FFFF_FFFF;
+      if (shift != 0)
+        queue_small_group($urandom_range(12, 2));
+      started_before = groups_started;
+      mark = cycle;
+      ring_write(4'd0, 32'd0);
+      while (ready_rise_cycle <= mark)
+        @(tick);
+      anchor = ready_rise_cycle;
+      ring_write(4'd0, 32'd1);
+      if (shift != 0)
+        start_gate = anchor + arrival + shift - 2;
+      while (ready_fall_cycle <= anchor)
+        @(tick);
+      if (shift == 0) begin
+        arrival = ready_fall_cycle - anchor - 2;
+      end else if (groups_started == started_before) begin
+        race_refused++;
+        start_gate = 0;
+      end else if (start_cycle == anchor + arrival + 1) begin
+        race_hits++;
+      end else begin
+        race_early++;
+      end
+      start_gate = 0;
+      wait_ring_drained();
+      while (current != null)
+        @(tick);
+      wait_held("race");
+      hold_at_rest("race rest");
+    end
+    note($sformatf("race sweep: %0d starts in the cycle of HOLD's arrival, %0d before it, %0d refused",
+                   race_hits, race_early, race_refused));
+    if (race_hits == 0)
+      fail("held race: no start was accepted in the cycle in which HOLD arrived");
+  endtask
+
+  // Control request period in ring_clk cycles
+  localparam int CONTROL_PERIOD = 6;
+
+  int sweep_rounds = 0;
+
+  // Waits until a message queued now is answered in the given ring_clk cycle
+  // of the control handshake. The requests keep the phase of the one that
+  // brought the last arrival, which came less than a ring_clk cycle after it.
+  task automatic wait_transfer_phase(int phase);
+    int edges;
+    do begin
+      @(ring_tick);
+      edges = int'($floor(($realtime - transfer_grid_time) / RING_PERIOD)) + 1;
+    end while ((edges + 1) % CONTROL_PERIOD != phase);
+  endtask
+
+  // Each round clears HOLD in a stepped cycle of the control handshake, in
+  // three of six while a transfer that still carries HOLD = 1 is unanswered.
+  // HOLD is set again in the next message, or a stepped number of ring_clk
+  // cycles after the clear reaches the sequencer, so that the set also lands
+  // in every cycle of the transfer that carries the clear.
+  task automatic held_transfer_sweep();
+    longint mark;
+    release_hold("transfer sweep release");
+    hold_at_rest("transfer sweep rest");
+    for (int round = 0; round < 7 * CONTROL_PERIOD; round++) begin
+      int clear_phase = round % CONTROL_PERIOD;
+      int set_delay   = round / CONTROL_PERIOD;
+      if (transfer_grid_time < 0.0)
+        fail("held transfer sweep: no arrival of HOLD seen to take the handshake phase from");
+
+      // clear in the chosen cycle
+      wait_transfer_phase(clear_phase);
+      mark = cycle;
+      ring_write(4'd0, 32'd0);
+
+      // set in the next message, the clk side may never see the clear
+      if (set_delay == CONTROL_PERIOD) begin
+        ring_write(4'd0, 32'd1);
+        wait_ring_drained();
+        wait_held("transfer sweep, set after clear");
+        sweep_rounds++;
+        continue;
+      end
+
+      // set after the clear arrives
+      while (ready_rise_cycle <= mark && cycle < mark + 2000)
+        @(tick);
+      if (ready_rise_cycle <= mark)
+        fail("held transfer sweep: seq_ready did not rise after HOLD was cleared");
+      wait_ring_cycles(set_delay);
+      ring_write(4'd0, 32'd1);
+      wait_ring_drained();
+      wait_held("transfer sweep");
+      sweep_rounds++;
+    end
+    note($sformatf("transfer sweep: %0d rounds", sweep_rounds));
+  endtask
+
+  // ==========================================================================
+  // Test: resets with HOLD set
+  // ==========================================================================
+
+  task automatic test_held_resets();
+    int      started_before;
+    realtime from;
+    set_traffic(100, 100, 100, 100);
+    load_random_slots(0, 7, STYLE_NORMAL, -4, 0);
+    wait_idle("held_resets loads");
+    status_polling = 1'b1;
+
+    // rst_n alone, idle or with a group running, a start raised through it
+    for (int round = 0; round < 8; round++) begin
+      if (round % 2 == 0) begin
+        hold_at_rest("rst_n rest");
+        wait_ring_cycles($urandom_range(9, 0));
+      end else begin
+        release_hold("rst_n group");
+        started_before = groups_started;
+        queue_small_group($urandom_range(80, 30));
+        while (groups_started == started_before)
+          @(tick);
+        write_hold(1'b1);
+        wait_cycles($urandom_range(150, 0));
+      end
+      core_reset(RESET_CYCLES);
+      queue_small_group($urandom_range(20, 4));
+      wait_reset_end();
+      wait_held("held after rst_n");
+      wait_ring_cycles(20);
+      if (current != null)
+        fail("held_resets: a group runs after rst_n with HOLD set");
+      release_hold("rst_n release");
+    end
+
+    // ring_rst_n alone and with rst_n. The first message after it, a HOLD
+    // write or a STATUS read, is dropped.
+    for (int round = 0; round < 8; round++) begin
+      hold_at_rest("ring_rst_n rest");
+      queue_small_group($urandom_range(20, 4));
+      wait_ring_cycles($urandom_range(9, 0));
+      started_before = groups_started;
+      if (round % 4 < 2)
+        ring_after_reset.push_back(ring_message(1'b1, ring_id, 4'd0, 32'd1));
+      else
+        ring_after_reset.push_back(ring_message(1'b0, ring_id, 4'd1, $urandom));
+      ring_after_reset.push_back(ring_message(1'b0, ring_id, 4'd1, $urandom));
+      ring_after_reset.push_back(ring_message(1'b0, ring_id, 4'd0, $urandom));
+      if (round % 2 == 0) begin
+        ring_reset(RING_RESET_CYCLES);
+      end else begin
+        fork
+          ring_reset(RING_RESET_CYCLES);
+          core_reset(RESET_CYCLES);
+        join
+        queue_small_group($urandom_range(20, 4));
+      end
+      ring_queue.delete();
+      wait_ring_reset_end();
+      wait_reset_end();
+      from = $realtime;
+      while (groups_started == started_before && $realtime < from + SETTLE_NS)
+        @(tick);
+      if (groups_started == started_before)
+        fail($sformatf("held_resets: no start accepted within %0.0f ns of ring_rst_n %s", SETTLE_NS,
+                       round % 2 == 0 ? "alone" : "with rst_n"));
+      wait_idle("ring_rst_n groups");
+    end
+    status_polling = 1'b0;
+    write_hold(1'b0);
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -2065,6 +2650,20 @@
   function automatic void print_summary();
     $display("SUMMARY test %s seed %0d: %0d groups and %0d beats checked, %0d ring answers checked (%0d STATUS reads not settled), %0d core and %0d ring resets, %0d errors, %0d cycles",
              test_name, seed, groups_checked, beats_checked, ring_checked, ring_unchecked, core_resets, ring_resets, errors, cycle);
+    if (held_ones > 0)
+      $display("SUMMARY HELD: %0d reads, %0d of them 1, the earliest 1 %0.1f ns after a write (floor %0.1f)%s",
+               held_reads, held_ones, held_earliest, held_earliest_bound(),
+               held_after_arrival < 1.0e9 ? $sformatf(" and %0.1f ns after HOLD arrived (floor %0.1f)", held_after_arrival, held_arrival_floor()) : "");
+    else
+      $display("SUMMARY HELD: %0d reads, none of them 1", held_reads);
+    foreach (held_latency[k])
+      if (held_latency_bound[k] > 0.0)
+        $display("SUMMARY HELD latency after %s: %0.1f ns, bound %0.1f ns",
+                 k == LATENCY_WRITE ? "a HOLD write" : k == LATENCY_DONE ? "seq_done" : "rst_n",
+                 held_latency[k], held_latency_bound[k]);
+    if (test_name == "held")
+      $display("SUMMARY HELD race: %0d starts in the cycle of arrival, %0d before, %0d refused; %0d groups started between a clear and a set",
+               race_hits, race_early, race_refused, gap_starts);
     if (!bench_idle())
       $display("ERROR the run ended with work outstanding (%0d beats owed, group running %0d)", expected_beats.size(), current != null);
   endfunction
@@ -2104,6 +2703,8 @@
       "long":       test_long();
       "review":     test_review();
       "ring":       test_ring();
+      "held":        test_held();
+      "held_resets": test_held_resets();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     wait_idle("end of run");
