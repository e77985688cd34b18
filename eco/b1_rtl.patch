--- a/rtl/llrb.sv
+++ b/rtl/llrb.sv
@@ -298,8 +298,6 @@
     .decoded_stale        (decoded_stale),
     .decoded_drop         (decoded_drop),
     .decoded_seq          (decoded_seq),
-    .header_ack           (event_ack),
-    .header_nak           (event_nak),
     .almost_full          (almost_full),
     .flit_sent            (flit_sent),
     .head_ready           (head_ready),
--- a/rtl/llrb_scheduler.sv
+++ b/rtl/llrb_scheduler.sv
@@ -12,8 +12,6 @@
   input  logic        decoded_stale,
   input  logic        decoded_drop,
   input  logic [9:0]  decoded_seq,
-  input  logic        header_ack,
-  input  logic        header_nak,
   input  logic        almost_full,
   input  logic        flit_sent,
   input  logic        head_ready,
@@ -174,11 +172,12 @@
     end
   end
 
-  // Start a pass on a NAK, or on an expiry in a slot with no acknowledge
-  // or NAK, since either restarts the timer
+  // Start a pass on a NAK, or on an expiry in a slot whose header does not
+  // restart the timer. A stale acknowledge or NAK frees nothing and starts
+  // no pass, so it must not hold the expiry off.
   assign push          = decoded_push & depth_q != 5'd16;
   assign overflow      = decoded_push & depth_q == 5'd16;
-  assign expire        = timer_full_q & ~pass_q & sent_last_q != ack_q & ~header_ack & ~header_nak;
+  assign expire        = timer_full_q & ~pass_q & sent_last_q != ack_q & ~decoded_free & ~decoded_nak;
   assign pass_start    = decoded_nak | expire;
   assign start_pointer = decoded_nak ? header_next_q : ack_next_q;
   assign start_live    = start_pointer != sent_next_q;
