Release 1.2.1, change of the RTL from release 1.2 (commit 06d682c):
the status crossing of tme_ring.sv is kept whole through a core reset
(doc/specification.rst, section 12). The checkout's rtl/ holds the
change. The flow applies this patch in reverse to a copy of rtl/ and
lays out release 1.2's RTL as the base of the ECO stage
(flow/eco_patch.mk; doc/specification.rst, section 20).

diff --git a/rtl/tme_ring.sv b/rtl/tme_ring.sv
index e145b36..076c0e7 100644
--- a/rtl/tme_ring.sv
+++ b/rtl/tme_ring.sv
@@ -195,9 +195,11 @@ module tme_ring (
     status_req_prev_q <= status_req_sync;
   end
 
+  // The acknowledge is held high through the ring reset, so the core
+  // ends its request and starts no exchange until the ring runs again.
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
-      status_ack_q <= 1'b0;
+      status_ack_q <= 1'b1;
       status_q     <= 14'd0;
     end else begin
       status_ack_q <= status_req_sync;
@@ -248,12 +250,13 @@ module tme_ring (
     .q   (status_ack_sync)
   );
 
+  // The core reset neither ends a request nor starts one. A request
+  // that the ring may be sampling stays high, with its held word, until
+  // the ring acknowledges it. The ring reset clears it at power-up.
   assign status_start = ~status_req_q & ~status_ack_sync & ~rst;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
-      status_req_q <= 1'b0;
-    end else if (status_start) begin
+    if (status_start) begin
       status_req_q <= 1'b1;
     end else if (status_ack_sync) begin
       status_req_q <= 1'b0;
