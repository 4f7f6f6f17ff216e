diff -ru a/rtl/part/slc_canceller.v b/rtl/part/slc_canceller.v
--- a/rtl/part/slc_canceller.v
+++ b/rtl/part/slc_canceller.v
@@ -8,6 +8,7 @@
     input  wire         capture,
     input  wire [7:0]   flags,
     input  wire [7:0]   banks,
+    input  wire         bypass,
     input  wire [135:0] cancel_low,
     input  wire [135:0] cancel_high,
     input  wire [63:0]  held_beat,
@@ -23,6 +24,7 @@
 
     reg  [7:0] out_flags;
     reg  [7:0] out_banks;
+    reg        out_bypass;
     reg        beat_flag;
     wire [3:0] read_weight;
     wire [1:0] weight_index;
@@ -40,6 +42,13 @@
             out_banks <= banks;
         end
 
+    // Bypass of the output block
+    // Left without a reset, like mu_copy. A core reset clears out_flags, so
+    // beat_flag stays low until the next capture loads both registers.
+    always @(posedge clk)
+        if (capture)
+            out_bypass <= bypass;
+
     // Weight reads of the beam
     generate
         for (k = 0; k < 4; k = k + 1) begin : g_read
@@ -56,7 +65,7 @@
         if (!rst_n)
             beat_flag <= 1'b0;
         else if (tick[FLAG_LOAD])
-            beat_flag <= out_flags[beam];
+            beat_flag <= out_flags[beam] & ~out_bypass;
 
     // Corrections and output parts; part p is time p / 2, imaginary for odd p
     generate
diff -ru a/rtl/part/slc_part.v b/rtl/part/slc_part.v
--- a/rtl/part/slc_part.v
+++ b/rtl/part/slc_part.v
@@ -175,6 +175,7 @@
     // The engine starts in slot 2 of frame 0, when the R entries have arrived
     // and the fold of beam 7 has been written.
     wire engine_start;
+    wire bypass;
     wire output_start;
     wire mu_load;
 
@@ -297,7 +298,8 @@
         .cancel_read  (weight_read),
         .cancel_addr  (weight_addr),
         .weight_data  (weight_data),
-        .banks        (banks)
+        .banks        (banks),
+        .bypass       (bypass)
     );
 
     slc_canceller u_canceller (
@@ -308,6 +310,7 @@
         .capture     (output_start),
         .flags       (flags),
         .banks       (banks),
+        .bypass      (bypass),
         .cancel_low  (cancel_low),
         .cancel_high (cancel_high),
         .held_beat   (held_beat),
diff -ru a/rtl/part/slc_weight_engine.v b/rtl/part/slc_weight_engine.v
--- a/rtl/part/slc_weight_engine.v
+++ b/rtl/part/slc_weight_engine.v
@@ -26,7 +26,8 @@
     input  wire        cancel_read,
     input  wire [5:0]  cancel_addr,
     output wire [31:0] weight_data,
-    output reg  [7:0]  banks
+    output reg  [7:0]  banks,
+    output wire        bypass
 );
 
     genvar i;
@@ -83,6 +84,9 @@
 
     assign excess = exponent - 6'd14;
 
+    // mu 15 bypasses the canceller and holds every beam's weights
+    assign bypass = &mu_copy;
+
     always @(posedge clk) begin
         if (mu_load)
             mu_copy <= mu;
@@ -151,7 +155,8 @@
             avg_flight    <= {avg_flight[1:0], avg_request & avg_grant};
             weight_flight <= {weight_flight[1:0], weight_grant};
             if (start) begin
-                todo <= flags;
+                if (!bypass)
+                    todo <= flags;
             end else if (fetch_start) begin
                 todo[next_beam] <= 1'b0;
                 fetch_busy      <= 1'b1;
