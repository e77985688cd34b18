--- a/rtl/llrb_ingress.sv
+++ b/rtl/llrb_ingress.sv
@@ -34,6 +34,7 @@
   logic          last_q;
   logic [15:0]   header_q;
   logic [1023:0] payload_q;
+  logic          payload_last_q;
   logic          ready_q;
   logic          room_q;
   logic          stall_q;
@@ -134,8 +135,10 @@
     end
   end
 
+  // Keep the number of an open data flit for its beat 1. A NOP flit
+  // leaves it as it is, so that the write bus holds still.
   always_ff @(posedge clk) begin
-    if (accept0) begin
+    if (data0) begin
       open_seq_q <= next_q;
     end
   end
@@ -162,6 +165,15 @@
     assign payload_q[group*GROUP_BITS +: GROUP_BITS] = bits_q;
   end
 
+  // Keep the beat type of the payload with it. It selects the write bus
+  // fields, and loads only with the payload, so that NOP beats and idle
+  // cycles leave the bus still.
+  always_ff @(posedge clk) begin
+    if (payload_enable) begin
+      payload_last_q <= arb_last;
+    end
+  end
+
   // Keep beat 0 bits 1023:1000 for word 1
   logic top_clk;
 
@@ -178,14 +190,13 @@
 
   // Pack the bank word and its column parity. The word goes straight to
   // the write words of the slices, so the bus must hold still while only
-  // NOP flits flow. The selects therefore come from last_q and open_nop_q,
-  // which agree with accept0 and accept1 on every data beat pushed.
+  // NOP flits flow. Every term of it therefore loads only on data beats.
   assign push_valid  = accept0 | accept1;
   assign push_last   = accept1;
   assign push_nop    = open_nop;
   assign push_header = header_q;
-  assign push_seq    = last_q ? open_seq_q : next_q;
-  assign push_data   = last_q & ~open_nop_q ? {top_q, payload_q[975:0]} : payload_q[999:0];
+  assign push_seq    = payload_last_q ? open_seq_q : next_q;
+  assign push_data   = payload_last_q ? {top_q, payload_q[975:0]} : payload_q[999:0];
 
   assign word = {6'b0, push_seq, push_data};
 
--- a/rtl/llrb_scheduler.sv
+++ b/rtl/llrb_scheduler.sv
@@ -432,7 +432,8 @@
   end
 
   // Run the replay timer while a sent flit is unacknowledged and no pass
-  // is in progress. It stops at the limit until the update stage acts.
+  // is in progress. It stops at the limit until the update stage acts, and
+  // never counts past 0xFFFF, so that the largest limit holds it full too.
   // The timer counts every cycle while a sent flit waits, and is gated
   // only while everything sent is acknowledged.
   logic timer_clk;
@@ -450,7 +451,7 @@
       timer_q <= 16'd0;
     end else if (update & (decoded_free | pass_start)) begin
       timer_q <= 16'd0;
-    end else if (~pass_q & sent_last_q != ack_q & ~timer_full_q) begin
+    end else if (~pass_q & sent_last_q != ack_q & ~timer_full_q & timer_q != 16'hFFFF) begin
       timer_q <= timer_q + 16'd1;
     end
   end
