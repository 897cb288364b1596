Deliberate test bug for the fault check, never to be applied to the design.
The set term of STATUS[4] is held at 0, so a fall of STATUS[3] is never recorded and the bit always reads 0.
The bench run test=align must fail.

--- a/build/eco/src/rtl/sora_config.sv
+++ b/build/eco/src/rtl/sora_config.sv
@@ -256,7 +256,7 @@
         if (!rst_n) begin
             align_lost <= 1'b0;
         end else begin
-            align_lost <= aligned_fall || (align_lost && !counter_clear);
+            align_lost <= align_lost && !counter_clear;
         end
     end
 
