--- a/tb/tme_ref.sv
+++ b/tb/tme_ref.sv
@@ -639,6 +639,7 @@
       logic [15:0] context_id = data[61:46];
       logic [23:0] rank       = data[45:22];
 
+      // Cause order 2, 5, 3, 4
       if (!slot[handle].valid) begin
         // A handle freed in the window may still refuse the fragment as extra
         if (fragment_open[handle]) begin
@@ -648,10 +649,10 @@
           fragment_open[handle] = 1'b0;
         end
         fragment_event(error_event(CAUSE_BAD_HANDLE, handle, partition, payload));
-      end else if (partition > slot[handle].count)
-        fragment_event(error_event(CAUSE_PARTITION_RANGE, handle, partition, payload));
-      else if (context_id != slot[handle].context_id || rank != slot[handle].rank)
+      end else if (context_id != slot[handle].context_id || rank != slot[handle].rank)
         fragment_event(error_event(CAUSE_SOURCE_MISMATCH, handle, partition, payload));
+      else if (partition > slot[handle].count)
+        fragment_event(error_event(CAUSE_PARTITION_RANGE, handle, partition, payload));
       else if (outstanding[handle][partition * 4 +: 4] == 4'd0)
         fragment_event(error_event(CAUSE_EXTRA_FRAGMENT, handle, partition, payload));
       else
--- a/tb/tme_tb.sv
+++ b/tb/tme_tb.sv
@@ -23,7 +23,7 @@
   localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
   localparam logic [3:0] IR_BYPASS      = 4'b1111;
 
-  localparam logic [31:0] IDCODE     = 32'h1A7E0001;
+  localparam logic [31:0] IDCODE     = 32'h2A7E0001;
   localparam logic [15:0] RING_ID    = 16'h7E01;
   localparam int          BIST_LEAST = 2000;
 
@@ -189,6 +189,8 @@
   int           dma_count         = 0;
   int           cpl_count         = 0;
   logic [3:0]   last_cause        = '0;
+  logic [63:0]  last_error        = '0;
+  logic [63:0]  last_done         = '0;
 
   int           probe_number      = -1;
   int           probe_accept      = -1;
@@ -258,7 +260,11 @@
         fail($sformatf("mismatch: %s", board.failure));
       if (dma_fire) dma_count++;
       if (cpl_fire) cpl_count++;
-      if (cpl_fire && cpl_data[63:60] == EVENT_ERROR) last_cause = cpl_data[59:56];
+      if (cpl_fire && cpl_data[63:60] == EVENT_ERROR) begin
+        last_cause = cpl_data[59:56];
+        last_error = cpl_data;
+      end
+      if (cpl_fire && cpl_data[63:60] == EVENT_DONE) last_done = cpl_data;
 
       // Fence of a BIST start, once the request has crossed
       if (fence_asked) begin
@@ -1696,8 +1702,68 @@
     tme_message many [$];
     tme_message m;
     tme_message r;
+    tme_message former;
+    tme_message current;
+    logic [127:0] late;
+    logic [127:0] out;
     int number;
     int after;
+    int dma_before;
+    int cpl_before;
+
+    // Late fragment on a rebound handle
+    // Partition 9 is out of range for the new template and the rank is
+    // the old message's, so the fragment fails two checks at once and
+    // must report SOURCE_MISMATCH.
+    former = new(12, 1);
+    void'(give_post(former.post_data()));
+    drain();
+    void'(give_desc(former.first_data(0)));
+    drain();
+    take_handle(former);
+    for (int p = 1; p < 12; p++) void'(give_desc(former.later_data(p)));
+    drain();
+
+    current = new(4, 2);
+    current.context_id = former.context_id;
+    current.rank = former.rank ^ 24'h000001;
+    void'(give_post(current.post_data()));
+    drain();
+    void'(give_desc(current.first_data(0)));
+    drain();
+    take_handle(current);
+    if (current.handle != former.handle)
+      fail("bench: the freed handle was not bound again");
+
+    dma_before = dma_count;
+    cpl_before = cpl_count;
+    late = former.later_data(9);
+    void'(give_desc(late));
+    drain();
+    if (last_error != error_event(CAUSE_SOURCE_MISMATCH, 7'(former.handle), 8'd9, late[94:75]))
+      fail($sformatf("late fragment on a rebound handle gave %s, expected SOURCE_MISMATCH (cause 5)",
+                     describe_event(last_error)));
+    if (dma_count != dma_before || cpl_count != cpl_before + 1)
+      fail($sformatf("late fragment on a rebound handle gave %0d DMA writes and %0d events, expected 0 and 1",
+                     dma_count - dma_before, cpl_count - cpl_before));
+
+    // IDCODE of revision 1.1
+    tap_instruction(IR_IDCODE);
+    tap_dr(32, 128'h0, 1'b0, out);
+    if (out[31:0] != IDCODE)
+      fail($sformatf("IDCODE reads %h after the late fragment, expected %h", out[31:0], IDCODE));
+
+    // The new template is untouched
+    for (int p = 0; p < 4; p++)
+      while (current.left[p] > 0) void'(give_desc(current.later_data(p)));
+    drain();
+    if (last_done != advance_event(1'b1, 7'(current.handle), 9'd3, 9'd4))
+      fail($sformatf("the rebound template ended with %s, expected TEMPLATE_DONE handle %0d 3->4",
+                     describe_event(last_done), current.handle));
+    if (dma_count != dma_before + 7)
+      fail($sformatf("the rebound template gave %0d DMA writes, expected 7", dma_count - dma_before));
+    $display("errors: late fragment of handle %0d, partition 9, another rank, after a rebind: cause %0d, IDCODE %h",
+             former.handle, last_error[59:56], out[31:0]);
 
     // BAD_OPCODE
     void'(give_post({2'b00, 126'($urandom)}));
