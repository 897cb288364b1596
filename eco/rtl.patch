--- a/rtl/sora_config.sv
+++ b/rtl/sora_config.sv
@@ -40,7 +40,7 @@
 );
 
     localparam logic [4:0]  KEY = 5'b10110;
-    localparam logic [23:0] IDENTIFIER = 24'h5C7A01;
+    localparam logic [23:0] IDENTIFIER = 24'h5C7A02;
     localparam int COUNTERS = 11;
 
     // CRC-8, polynomial x^8 + x^2 + x + 1, most significant bit first
@@ -174,8 +174,9 @@
 
     // PENDING EVENTS
     // Events are registered here and added one edge later. Readback adds them too, so a counter reads as if
-    // it had counted at the event's own edge. A clear drops the events of its own edge, and a restart drops
-    // the window and LCT table events of its edge, as it drops every other action pending there.
+    // it had counted at the event's own edge. A clear keeps the events of its own edge, which wait here while
+    // the count starts again from zero. A restart drops the window and LCT table events of its edge, as it
+    // drops every other action pending there.
     logic [3:0] corrected_pending;
     logic [3:0] double_pending;
     logic [3:0] displaced_pending;
@@ -195,15 +196,6 @@
             overflow_pending <= 1'b0;
             gem_pending <= 1'b0;
             stub_pending <= 1'b0;
-        end else if (counter_clear) begin
-            corrected_pending <= 4'd0;
-            double_pending <= 4'd0;
-            displaced_pending <= 4'd0;
-            illegal_pending <= 5'd0;
-            bad_packet_pending <= 1'b0;
-            overflow_pending <= 1'b0;
-            gem_pending <= 1'b0;
-            stub_pending <= 1'b0;
         end else begin
             corrected_pending <= restart ? 4'd0 : ones(copad_corrected);
             double_pending <= restart ? 4'd0 : ones(copad_double);
@@ -217,7 +209,9 @@
     end
 
     // COUNTERS
-    // Index k sits at address 0x10 + k. COPAD_LOST (0x1B) has nothing to count at eight slots.
+    // Index k sits at address 0x10 + k. COPAD_LOST (0x1B) has nothing to count at eight slots. The LCT and
+    // strobe fault events come registered from their own units, one edge before they are added, so at a clear
+    // every count starts from zero.
     logic [COUNTERS-1:0][4:0] increment;
     logic [COUNTERS-1:0][7:0] count;
     logic [COUNTERS-1:0][7:0] count_value;
