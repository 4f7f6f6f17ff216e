diff --git a/rtl/part/slc_cross_cov.v b/rtl/part/slc_cross_cov.v
index 3994cf1..57a2e69 100644
--- a/rtl/part/slc_cross_cov.v
+++ b/rtl/part/slc_cross_cov.v
@@ -8,10 +8,11 @@ module slc_cross_cov (
     input  wire [14:0]  tag,
     input  wire [135:0] cov_real,
     input  wire [135:0] cov_imag,
     input  wire         read_request,
     input  wire [5:0]   read_addr,
+    input  wire [7:0]   pending,
     output wire         read_grant,
     output wire [63:0]  rdata
 );
 
     `include "slc_params.vh"
@@ -95,10 +96,11 @@ module slc_cross_cov (
     reg          enable_q;
     reg          write_q;
     reg  [5:0]   addr_q;
     reg  [63:0]  wdata_q;
     reg  [7:0]   r_valid;
+    reg  [7:0]   restart;
     reg  [63:0]  sum0;
     reg  [63:0]  sum1;
     wire [53:0]  hold_even;
     wire [53:0]  hold_odd;
     wire [4:0]   even_tag;
@@ -109,12 +111,13 @@ module slc_cross_cov (
     wire [31:0]  odd_imag;
     wire         fold_any;
     wire [63:0]  sum_sel;
     wire         fold;
     wire         folded_before;
-    wire [34:0]  blend_real;
-    wire [34:0]  blend_imag;
+    wire         restarting;
+    wire [32:0]  blend_real;
+    wire [32:0]  blend_imag;
 
     genvar k;
     integer j;
 
     // Slot accesses and finished sums
@@ -230,19 +233,21 @@ module slc_cross_cov (
     // Write data, and in frame 31 the fold into avg_r
     assign fold_any      = |fold_tick;
     assign sum_sel       = (fold_tick[1] | fold_tick[3]) ? sum1 : sum0;
     assign fold          = fold_tag[0];
     assign folded_before = r_valid[fold_tag[4:2]];
+    assign restarting    = restart[fold_tag[4:2]];
 
-    // avg + ((sum - avg) >>> 2) equals (sum + 3 avg) >>> 2
-    assign blend_real = {{3{sum_sel[31]}}, sum_sel[31:0]} + {{3{rdata[31]}}, rdata[31:0]} + {{2{rdata[31]}}, rdata[31:0], 1'b0};
-    assign blend_imag = {{3{sum_sel[63]}}, sum_sel[63:32]} + {{3{rdata[63]}}, rdata[63:32]} + {{2{rdata[63]}}, rdata[63:32], 1'b0};
+    // avg + ((sum - avg) >>> 1) equals (sum + avg) >>> 1
+    assign blend_real = {sum_sel[31], sum_sel[31:0]} + {rdata[31], rdata[31:0]};
+    assign blend_imag = {sum_sel[63], sum_sel[63:32]} + {rdata[63], rdata[63:32]};
 
+    // A beam whose noise estimate the block before updated restarts from the sum
     always @(posedge clk)
         if (fold_any) begin
-            if (fold & folded_before)
-                wdata_q <= {blend_imag[33:2], blend_real[33:2]};
+            if (fold & folded_before & ~restarting)
+                wdata_q <= {blend_imag[32:1], blend_real[32:1]};
             else
                 wdata_q <= sum_sel;
         end
 
     // Mark the average valid after its last entry, auxiliary beam 3
@@ -250,6 +255,14 @@ module slc_cross_cov (
         if (!rst_n)
             r_valid <= 8'd0;
         else if (fold_tick[3] & fold)
             r_valid[fold_tag[4:2]] <= 1'b1;
 
+    // The detector's pending bit becomes the restart bit of the next block's
+    // fold at the same last entry, after that entry has read the old bit
+    always @(posedge clk or negedge rst_n)
+        if (!rst_n)
+            restart <= 8'd0;
+        else if (fold_tick[3] & fold)
+            restart[fold_tag[4:2]] <= pending[fold_tag[4:2]];
+
 endmodule
diff --git a/rtl/part/slc_detector.v b/rtl/part/slc_detector.v
index 44867b9..0f93308 100644
--- a/rtl/part/slc_detector.v
+++ b/rtl/part/slc_detector.v
@@ -17,11 +17,12 @@ module slc_detector (
     output wire        lane_feed,
     output wire [15:0] lane_a0,
     output wire [15:0] lane_b0,
     output wire [15:0] lane_a1,
     output wire [15:0] lane_b1,
-    output reg  [7:0]  flags
+    output reg  [7:0]  flags,
+    output reg  [7:0]  pending
 );
 
     `include "slc_params.vh"
     `include "part/slc_schedule.vh"
 
@@ -170,10 +171,19 @@ module slc_detector (
             update <= frame_last & enable[beam] & ~gap_seen & ~above;
             if (frame_last)
                 flags[beam] <= enable[beam] & ~gap_seen & above;
         end
 
+    // Pending restart of avg_r: set where this block updates the beam's noise
+    // estimate, that is enabled, complete and not flagged; written at the
+    // decision in frame 31, before the fold of the same beam reads its bits
+    always @(posedge clk or negedge rst_n)
+        if (!rst_n)
+            pending <= 8'd0;
+        else if (tick[DET_FEED+5] & frame_last)
+            pending[beam] <= enable[beam] & ~gap_seen & ~above;
+
     // Noise update N + ((Ps - N) >>> 3)
     assign noise_next = {1'b0, noise_used} + {{3{noise_step[30]}}, noise_step[30:3]};
 
     always @(posedge clk or negedge rst_n)
         if (!rst_n)
diff --git a/rtl/part/slc_part.v b/rtl/part/slc_part.v
index 09694ab..e7c4510 100644
--- a/rtl/part/slc_part.v
+++ b/rtl/part/slc_part.v
@@ -199,10 +199,11 @@ module slc_part (
     wire [15:0]  det_a0;
     wire [15:0]  det_b0;
     wire [15:0]  det_a1;
     wire [15:0]  det_b1;
     wire [7:0]   flags;
+    wire [7:0]   restart_pending;
     wire [7:0]   banks;
     wire         weight_read;
     wire [5:0]   weight_addr;
 
     slc_sample_buffer u_sample_buffer (
@@ -240,10 +241,11 @@ module slc_part (
         .tag          (tag),
         .cov_real     (cov_real),
         .cov_imag     (cov_imag),
         .read_request (avg_request),
         .read_addr    (avg_addr),
+        .pending      (restart_pending),
         .read_grant   (avg_grant),
         .rdata        (cov_rdata)
     );
 
     slc_detector u_detector (
@@ -263,11 +265,12 @@ module slc_part (
         .lane_feed    (det_feed),
         .lane_a0      (det_a0),
         .lane_b0      (det_b0),
         .lane_a1      (det_a1),
         .lane_b1      (det_b1),
-        .flags        (flags)
+        .flags        (flags),
+        .pending      (restart_pending)
     );
 
     slc_weight_engine u_weight_engine (
         .clk          (core_clk),
         .rst_n        (rst_n),
diff --git a/rtl/top/slc_aux_cov.v b/rtl/top/slc_aux_cov.v
index 482487e..340a672 100644
--- a/rtl/top/slc_aux_cov.v
+++ b/rtl/top/slc_aux_cov.v
@@ -188,12 +188,12 @@ module slc_aux_cov (
             imag_average <= ram_rdata[63:32];
         end
 
     wire signed [32:0] real_average_wide = {real_average[31], real_average};
     wire signed [32:0] imag_average_wide = {imag_average[31], imag_average};
-    wire signed [32:0] real_fold         = real_average_wide + (real_diff >>> 2);
-    wire signed [32:0] imag_fold         = imag_average_wide + (imag_diff >>> 2);
+    wire signed [32:0] real_fold         = real_average_wide + (real_diff >>> 1);
+    wire signed [32:0] imag_fold         = imag_average_wide + (imag_diff >>> 1);
     wire               folding           = last_frame && average_valid;
 
     // Drive the macro requests from registers
     wire [3:0] read_entry  = step[5:2] - 4'd1;
     wire [3:0] write_entry = step[5:2] - 4'd2;
