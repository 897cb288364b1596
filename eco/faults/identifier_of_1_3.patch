Deliberate test bug for the fault check, never to be applied to the design.
ID reads the value of release 1.3, 0x5C7A02, so software cannot tell the two releases apart.
The bench run test=config must fail.

--- a/build/eco/src/rtl/sora_config.sv
+++ b/build/eco/src/rtl/sora_config.sv
@@ -41,7 +41,7 @@
 );
 
     localparam logic [4:0]  KEY = 5'b10110;
-    localparam logic [23:0] IDENTIFIER = 24'h5C7A03;
+    localparam logic [23:0] IDENTIFIER = 24'h5C7A02;
     localparam int COUNTERS = 11;
 
     // CRC-8, polynomial x^8 + x^2 + x + 1, most significant bit first
