Deliberate test bug for the fault check, never to be applied to the design.
The 1.1 counter clear taken back: a clear drops the events registered at its own edge again, as in
release 1.0, so the GEM marker mismatch of the phase-A discard at the clear edge is lost.
The bench run test=bc0 must fail.

--- a/build/eco/src/rtl/sora_config.sv
+++ b/build/eco/src/rtl/sora_config.sv
@@ -196,6 +196,15 @@
             overflow_pending <= 1'b0;
             gem_pending <= 1'b0;
             stub_pending <= 1'b0;
+        end else if (counter_clear) begin
+            corrected_pending <= 4'd0;
+            double_pending <= 4'd0;
+            displaced_pending <= 4'd0;
+            illegal_pending <= 5'd0;
+            bad_packet_pending <= 1'b0;
+            overflow_pending <= 1'b0;
+            gem_pending <= 1'b0;
+            stub_pending <= 1'b0;
         end else begin
             corrected_pending <= restart ? 4'd0 : ones(copad_corrected);
             double_pending <= restart ? 4'd0 : ones(copad_double);
