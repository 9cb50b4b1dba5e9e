diff -ruN a/rtl/attn_array.sv b_rtl_pristine/rtl/attn_array.sv
--- a/rtl/attn_array.sv	2026-12-24 03:51:46.391431191 +0000
+++ b/rtl/attn_array.sv	2026-12-24 03:53:49.727335992 +0000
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
diff -ruN a/rtl/attn_ring.sv b_rtl_pristine/rtl/attn_ring.sv
--- a/rtl/attn_ring.sv	2026-12-24 03:51:46.392011728 +0000
+++ b/rtl/attn_ring.sv	2026-12-24 03:56:55.215003070 +0000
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
