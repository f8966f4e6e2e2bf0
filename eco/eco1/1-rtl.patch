diff --git a/rtl/filter_output.v b/rtl/filter_output.v
index be5a321..1e1e7f7 100644
--- a/rtl/filter_output.v
+++ b/rtl/filter_output.v
@@ -16,7 +16,8 @@ module filter_output #(
     input  wire        frow_ready,
     output reg  [15:0] frow_data,
     output reg         frow_first,
-    output reg         frow_last
+    output reg         frow_last,
+    output reg         saturated_sent
 );
 
     localparam POINTER_BITS = (DEPTH > 4) ? 3 : 2;
@@ -100,7 +101,7 @@ module filter_output #(
     wire        [41:0] shifted = biased_signed >>> gain_shift;
     wire               in_range = (&shifted[41:15]) | ~(|shifted[41:15]);
     wire        [15:0] saturated = biased_value[41] ? 16'h8000 : 16'h7fff;
-    wire        [17:0] result = {biased_first, biased_last, in_range ? shifted[15:0] : saturated};
+    wire        [18:0] result = {~in_range, biased_first, biased_last, in_range ? shifted[15:0] : saturated};
 
     // RESULT FIFO
     reg  [POINTER_BITS-1:0] write_pointer;
@@ -108,15 +109,15 @@ module filter_output #(
     reg  [3:0]              fifo_count;
     reg  [3:0]              queue_count;    // stages 1 and 2 plus the FIFO
     reg                     skid_valid;
-    wire [18*SLOTS-1:0]     entries;
-    wire [17:0]             head = entries[18*read_pointer +: 18];
+    wire [19*SLOTS-1:0]     entries;
+    wire [18:0]             head = entries[19*read_pointer +: 19];
     wire                    pop = (fifo_count != 4'd0) & ~skid_valid;
 
     genvar i;
     generate
         for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
             wire       entry_clk;
-            reg [17:0] entry;
+            reg [18:0] entry;
 
             clock_gate u_entry_gate (
                 .clk         (clk),
@@ -129,11 +130,11 @@ module filter_output #(
                 entry <= result;
             end
 
-            assign entries[18*i +: 18] = entry;
+            assign entries[19*i +: 19] = entry;
         end
 
         for (i = DEPTH; i < SLOTS; i = i + 1) begin : g_spare
-            assign entries[18*i +: 18] = 18'd0;
+            assign entries[19*i +: 19] = 19'd0;
         end
     endgenerate
 
@@ -158,23 +159,27 @@ module filter_output #(
     assign in_room = (queue_count < DEPTH[3:0]);
 
     // SKID BUFFER AND OUTPUT REGISTER
-    reg  [17:0] skid;
+    // The saturation flag travels with its sample, so that a sample is counted
+    // only once it is taken on frow_.
+    reg  [18:0] skid;
+    reg         frow_saturated;
     wire        out_enable = ~frow_valid | frow_ready;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            skid_valid <= 1'b0;
-            frow_valid <= 1'b0;
-            frow_first <= 1'b0;
-            frow_last  <= 1'b0;
-            frow_data  <= 16'd0;
+            skid_valid     <= 1'b0;
+            frow_valid     <= 1'b0;
+            frow_saturated <= 1'b0;
+            frow_first     <= 1'b0;
+            frow_last      <= 1'b0;
+            frow_data      <= 16'd0;
         end else if (out_enable) begin
             skid_valid <= 1'b0;
             frow_valid <= skid_valid | pop;
             if (skid_valid) begin
-                {frow_first, frow_last, frow_data} <= skid;
+                {frow_saturated, frow_first, frow_last, frow_data} <= skid;
             end else if (pop) begin
-                {frow_first, frow_last, frow_data} <= head;
+                {frow_saturated, frow_first, frow_last, frow_data} <= head;
             end
         end else if (pop) begin
             skid_valid <= 1'b1;
@@ -187,6 +192,15 @@ module filter_output #(
         end
     end
 
+    // SATURATION EVENT
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            saturated_sent <= 1'b0;
+        end else begin
+            saturated_sent <= frow_valid & frow_ready & frow_saturated;
+        end
+    end
+
     assign busy = (queue_count != 4'd0) | skid_valid | frow_valid;
 
 endmodule
diff --git a/rtl/gather.v b/rtl/gather.v
index 6dda666..0fc0bb9 100644
--- a/rtl/gather.v
+++ b/rtl/gather.v
@@ -64,6 +64,7 @@ module gather (
     output wire        err_band_frame,
     output wire        err_geometry,
     output wire        err_vox_unexpected,
+    output wire        voxel_saturated,
     output wire        gather_busy
 );
 
@@ -280,6 +281,7 @@ module gather (
         .vox_out_valid      (vox_out_valid),
         .vox_out_data       (vox_out_data),
         .err_vox_unexpected (err_vox_unexpected),
+        .saturated_sent     (voxel_saturated),
         .active             (voxel_active)
     );
 
diff --git a/rtl/gather_voxel.v b/rtl/gather_voxel.v
index 7533e0b..f1333b7 100644
--- a/rtl/gather_voxel.v
+++ b/rtl/gather_voxel.v
@@ -12,6 +12,7 @@ module gather_voxel (
     output reg         vox_out_valid,
     output reg  [31:0] vox_out_data,
     output wire        err_vox_unexpected,
+    output reg         saturated_sent,
     output wire        active
 );
 
@@ -49,7 +50,8 @@ module gather_voxel (
     // SATURATING ADD
     wire [32:0] sum = {in_data[31], in_data} + {{13{head_cont[19]}}, head_cont};
 
-    wire [31:0] saturated = (sum[32] == sum[31]) ? sum[31:0] :
+    wire        overflow = sum[32] != sum[31];
+    wire [31:0] saturated = !overflow ? sum[31:0] :
                             sum[32] ? 32'h80000000 : 32'h7fffffff;
 
     // OUTPUT REGISTER
@@ -62,11 +64,15 @@ module gather_voxel (
         .gated_clk   (out_clk)
     );
 
+    // The event rises with vox_out_valid, in the cycle that the saturated
+    // value is on vox_out.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            vox_out_valid <= 1'b0;
+            vox_out_valid  <= 1'b0;
+            saturated_sent <= 1'b0;
         end else begin
-            vox_out_valid <= retire;
+            vox_out_valid  <= retire;
+            saturated_sent <= retire & overflow;
         end
     end
 
diff --git a/rtl/gudgeon.v b/rtl/gudgeon.v
index e601f2d..5357543 100644
--- a/rtl/gudgeon.v
+++ b/rtl/gudgeon.v
@@ -104,6 +104,8 @@ module gudgeon #(
     wire err_band_frame;
     wire err_geometry;
     wire err_vox_unexpected;
+    wire filter_saturated;
+    wire voxel_saturated;
 
     // ROW BUFFERS
     wire        ram0_a_men;
@@ -234,7 +236,9 @@ module gudgeon #(
         .err_view           (err_view),
         .err_band_frame     (err_band_frame),
         .err_geometry       (err_geometry),
-        .err_vox_unexpected (err_vox_unexpected)
+        .err_vox_unexpected (err_vox_unexpected),
+        .filter_saturated   (filter_saturated),
+        .voxel_saturated    (voxel_saturated)
     );
 
     // INTAKE
@@ -315,7 +319,8 @@ module gudgeon #(
         .frow_ready  (frow_ready),
         .frow_data   (frow_data),
         .frow_first  (frow_first),
-        .frow_last   (frow_last)
+        .frow_last   (frow_last),
+        .saturated_sent (filter_saturated)
     );
 
     // GATHER
@@ -379,6 +384,7 @@ module gudgeon #(
         .err_band_frame     (err_band_frame),
         .err_geometry       (err_geometry),
         .err_vox_unexpected (err_vox_unexpected),
+        .voxel_saturated    (voxel_saturated),
         .gather_busy        (gather_busy)
     );
 
diff --git a/rtl/ramp_filter.v b/rtl/ramp_filter.v
index 8a7d9bc..d282761 100644
--- a/rtl/ramp_filter.v
+++ b/rtl/ramp_filter.v
@@ -30,7 +30,8 @@ module ramp_filter #(
     input  wire        frow_ready,
     output wire [15:0] frow_data,
     output wire        frow_first,
-    output wire        frow_last
+    output wire        frow_last,
+    output wire        saturated_sent
 );
 
     localparam GROUPS = (512 + LANES - 1) / LANES;
@@ -446,7 +447,8 @@ module ramp_filter #(
         .frow_ready (frow_ready),
         .frow_data  (frow_data),
         .frow_first (frow_first),
-        .frow_last  (frow_last)
+        .frow_last  (frow_last),
+        .saturated_sent (saturated_sent)
     );
 
     assign filter_busy = row_open | lanes_busy | acc_full | ~hold_empty | out_busy;
diff --git a/rtl/register_file.v b/rtl/register_file.v
index fed4edb..5394f5f 100644
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -54,13 +54,18 @@ module register_file (
     input  wire        err_view,
     input  wire        err_band_frame,
     input  wire        err_geometry,
-    input  wire        err_vox_unexpected
+    input  wire        err_vox_unexpected,
+
+    input  wire        filter_saturated,
+    input  wire        voxel_saturated
 );
 
     localparam ADDR_CTRL          = 16'h0000;
     localparam ADDR_CONFIG        = 16'h0001;
     localparam ADDR_STATUS        = 16'h0002;
     localparam ADDR_ERROR         = 16'h0003;
+    localparam ADDR_FILTER_SAT    = 16'h0004;
+    localparam ADDR_VOXEL_SAT     = 16'h0005;
     localparam ADDR_ROW_COMMIT    = 16'h0010;
     localparam ADDR_THRESHOLD     = 16'h0011;
     localparam ADDR_MU            = 16'h0012;
@@ -178,6 +183,38 @@ module register_file (
         end
     end
 
+    // SATURATION COUNTS
+    // A clearing write keeps an event of its own cycle, so that none is lost.
+    // The counts have no clock gate, which leaves the clock tree as it was.
+    reg [15:0] filter_saturated_count;
+    reg [15:0] voxel_saturated_count;
+
+    wire clear_filter_saturated;
+    wire clear_voxel_saturated;
+
+    assign clear_filter_saturated = write_cycle & (reg_addr == ADDR_FILTER_SAT);
+    assign clear_voxel_saturated  = write_cycle & (reg_addr == ADDR_VOXEL_SAT);
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            filter_saturated_count <= 16'd0;
+        end else if (clear_filter_saturated) begin
+            filter_saturated_count <= {15'd0, filter_saturated};
+        end else if (filter_saturated & ~(&filter_saturated_count)) begin
+            filter_saturated_count <= filter_saturated_count + 16'd1;
+        end
+    end
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            voxel_saturated_count <= 16'd0;
+        end else if (clear_voxel_saturated) begin
+            voxel_saturated_count <= {15'd0, voxel_saturated};
+        end else if (voxel_saturated & ~(&voxel_saturated_count)) begin
+            voxel_saturated_count <= voxel_saturated_count + 16'd1;
+        end
+    end
+
     // KERNEL WRITES
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n)
@@ -411,6 +448,8 @@ module register_file (
             ADDR_CONFIG:        reg_rdata = {27'd0, gain};
             ADDR_STATUS:        reg_rdata = {26'd0, status};
             ADDR_ERROR:         reg_rdata = {25'd0, error};
+            ADDR_FILTER_SAT:    reg_rdata = {16'd0, filter_saturated_count};
+            ADDR_VOXEL_SAT:     reg_rdata = {16'd0, voxel_saturated_count};
             ADDR_ROW_COMMIT:    reg_rdata = {31'd0, row_committed};
             ADDR_THRESHOLD:     reg_rdata = {16'd0, threshold_shadow};
             ADDR_MU:            reg_rdata = {16'd0, mu_shadow};
