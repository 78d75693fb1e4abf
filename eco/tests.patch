--- a/tests/cases/four_state_tb.sv
+++ b/tests/cases/four_state_tb.sv
@@ -384,7 +384,7 @@
     wait (tap_up && core_up);
     tap_step(1'b0, 1'b0, out);
     tap_dr(32, '0, word);
-    if (word[31:0] !== 32'h1A7E0001) fail($sformatf("IDCODE read %h", word[31:0]));
+    if (word[31:0] !== 32'h2A7E0001) fail($sformatf("IDCODE read %h", word[31:0]));
     tap_ir(4'b0101);
     tap_dr(120, '0, word);
     tap_ir(4'b0100);
--- a/tests/cases/infra_tb.sv
+++ b/tests/cases/infra_tb.sv
@@ -581,7 +581,7 @@
     // ------------------------------------------------------------------
     tap_idle(2);
     tap_dr(32, 128'd0, data_out);
-    check(data_out[31:0] == 32'h1A7E0001, $sformatf("IDCODE after reset %h", data_out[31:0]));
+    check(data_out[31:0] == 32'h2A7E0001, $sformatf("IDCODE after reset %h", data_out[31:0]));
 
     tap_ir(IR_BYPASS, captured);
     check(captured == 4'b0001, "IR capture");
@@ -594,7 +594,7 @@
 
     tap_load(IR_IDCODE);
     tap_dr(32, 128'd0, data_out);
-    check(data_out[31:0] == 32'h1A7E0001, "IDCODE by instruction");
+    check(data_out[31:0] == 32'h2A7E0001, "IDCODE by instruction");
 
     tap_load(IR_SCAN);
     tap_idle(2);
@@ -622,7 +622,7 @@
     trst_n = 1'b1;
     tap_idle(1);
     tap_dr(32, 128'd0, data_out);
-    check(data_out[31:0] == 32'h1A7E0001, "IDCODE after trst_n");
+    check(data_out[31:0] == 32'h2A7E0001, "IDCODE after trst_n");
 
     tap_load(IR_SCAN);
     tap_logic_reset();
