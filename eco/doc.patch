--- a/handoff/tme_tap.txt
+++ b/handoff/tme_tap.txt
@@ -9,7 +9,7 @@
 ir_length       4
 ir_capture      0001
 ir_reset        0001
-idcode          0x1A7E0001
+idcode          0x2A7E0001
 
 Bits shift in and out least significant bit first. The register takes
 0001 (IDCODE) from trst_n low or in Test-Logic-Reset. A new instruction
@@ -24,7 +24,7 @@
 
 code   instruction  register     length  capture           update
 =====  ===========  ===========  ======  ================  =====================
-0001   IDCODE       identity     32      0x1A7E0001        none
+0001   IDCODE       identity     32      0x2A7E0001        none
 0010   SCAN         bypass       1       0                 none
 0100   BIST_CTRL    request      1       request level     request level
 0101   BIST_STATUS  status       120     results or zeros  none
