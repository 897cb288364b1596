--- a/rtl/sora_align.sv
+++ b/rtl/sora_align.sv
@@ -20,7 +20,8 @@
     output logic        gem_mismatch,
     output logic        stub_labels_valid,
     output logic        gem_labels_valid,
-    output logic        aligned_status
+    output logic        aligned_status,
+    output logic        aligned_fall      // STATUS[3] falls at this edge
 );
 
     // LABEL ARITHMETIC
@@ -303,6 +304,9 @@
     assign fifo_read = !fifo_empty && ((load && (stub_bc0 ? discard_marked : discard_plain)) || (phase_b && (stub_bc0_q ? pop_marked : pop_plain)));
 
     // STATUS
+    // STATUS[3] falls only at a phase-B edge; a GEM reset clears it without an edge, which is no fall.
+    assign aligned_fall = phase_b && aligned_status && !aligned;
+
     always_ff @(posedge clk_core or negedge read_rst_n) begin
         if (!read_rst_n) begin
             aligned_status <= 1'b0;
--- a/rtl/sora_config.sv
+++ b/rtl/sora_config.sv
@@ -13,6 +13,7 @@
     input  logic        stub_labels_valid,
     input  logic        gem_labels_valid,
     input  logic        aligned_status,
+    input  logic        aligned_fall,       // STATUS[3] falls at this edge
     input  logic [7:0]  copad_corrected,    // events at this edge
     input  logic [7:0]  copad_double,
     input  logic [7:0]  copad_displaced,
@@ -40,7 +41,7 @@
 );
 
     localparam logic [4:0]  KEY = 5'b10110;
-    localparam logic [23:0] IDENTIFIER = 24'h5C7A02;
+    localparam logic [23:0] IDENTIFIER = 24'h5C7A03;
     localparam int COUNTERS = 11;
 
     // CRC-8, polynomial x^8 + x^2 + x + 1, most significant bit first
@@ -245,6 +246,20 @@
         end
     end
 
+    // ALIGNMENT LOST
+    // STATUS[4] holds a fall of STATUS[3] until a clear or a core reset. A clear keeps a fall of its own
+    // edge, as the counters keep the events of theirs, although a clear comes at a phase-A edge and a fall
+    // at a phase-B one.
+    logic align_lost;
+
+    always_ff @(posedge clk_core or negedge rst_n) begin
+        if (!rst_n) begin
+            align_lost <= 1'b0;
+        end else begin
+            align_lost <= aligned_fall || (align_lost && !counter_clear);
+        end
+    end
+
     // READBACK
     always_comb begin
         read_value = 24'd0;
@@ -253,7 +268,7 @@
             6'h01: read_value = {21'd0, match_window};
             6'h02: read_value = {19'd0, adjacent_eta, 2'b00, pad_gap};
             6'h03: read_value = {12'd0, orbit_length};
-            6'h05: read_value = {20'd0, aligned_status, gem_labels_valid, stub_labels_valid, locked};
+            6'h05: read_value = {19'd0, align_lost, aligned_status, gem_labels_valid, stub_labels_valid, locked};
             default: begin
                 for (int k = 0; k < COUNTERS; k++) begin
                     if (check_address[5:0] == 6'(16 + k)) begin
--- a/rtl/sora_lct.sv
+++ b/rtl/sora_lct.sv
@@ -122,6 +122,7 @@
     logic        stub_labels_valid;
     logic        gem_labels_valid;
     logic        aligned_status;
+    logic        aligned_fall;
 
     sora_align u_align (
         .clk_core          (clk_core),
@@ -144,7 +145,8 @@
         .gem_mismatch      (gem_mismatch),
         .stub_labels_valid (stub_labels_valid),
         .gem_labels_valid  (gem_labels_valid),
-        .aligned_status    (aligned_status)
+        .aligned_status    (aligned_status),
+        .aligned_fall      (aligned_fall)
     );
 
     // CONFIGURATION
@@ -181,6 +183,7 @@
         .stub_labels_valid  (stub_labels_valid),
         .gem_labels_valid   (gem_labels_valid),
         .aligned_status     (aligned_status),
+        .aligned_fall       (aligned_fall),
         .copad_corrected    (copad_corrected),
         .copad_double       (copad_double),
         .copad_displaced    (copad_displaced),
