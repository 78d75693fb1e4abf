--- a/rtl/tme_tap.sv
+++ b/rtl/tme_tap.sv
@@ -38,7 +38,7 @@
   localparam logic [3:0] IR_BIST_CTRL   = 4'b0100;
   localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
 
-  localparam logic [31:0] IDCODE = 32'h1A7E0001;
+  localparam logic [31:0] IDCODE = 32'h2A7E0001;
 
   logic [3:0]   state_q;
   logic [3:0]   state_next;
--- a/rtl/tme_template.sv
+++ b/rtl/tme_template.sv
@@ -118,10 +118,10 @@
   always_comb begin
     if (!bound[s1_later.handle]) begin
       check_cause = CAUSE_BAD_HANDLE;
-    end else if (s1_later.partition > low.last) begin
-      check_cause = CAUSE_PARTITION_RANGE;
     end else if (s1_later.context_id != high.context_id || s1_later.rank != high.rank) begin
       check_cause = CAUSE_SOURCE_MISMATCH;
+    end else if (s1_later.partition > low.last) begin
+      check_cause = CAUSE_PARTITION_RANGE;
     end else begin
       check_cause = 4'd0;
     end
