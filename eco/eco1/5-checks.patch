diff --git a/tb/rtl_checks.sv b/tb/rtl_checks.sv
index 12d7a41..bbf2a51 100644
--- a/tb/rtl_checks.sv
+++ b/tb/rtl_checks.sv
@@ -1058,3 +1058,125 @@ bind gather_enum_plane check_plane_loads u_check_loads (
     .plane_thl  (plane_thl),
     .plane_thr  (plane_thr)
 );
+
+// CHECKS OF ECO 1
+
+// register_file: each saturation count follows its table: a clearing write keeps
+// the event of its own cycle, and the count stops at 0xFFFF.
+module check_saturation_counts (
+    input wire        clk,
+    input wire        rst_n,
+    input wire        write_cycle,
+    input wire [15:0] reg_addr,
+    input wire        filter_event,
+    input wire        voxel_event,
+    input wire [15:0] filter_count,
+    input wire [15:0] voxel_count
+);
+    bit [15:0] filter_expected = 0;
+    bit [15:0] voxel_expected = 0;
+    bit        known = 0;
+    initial $display("BENCH RTL check in %m: saturation counts follow their table");
+
+    function automatic bit [15:0] next_count(bit [15:0] count, bit clear, bit event_high);
+        if (clear) return {15'd0, event_high};
+        if (event_high && count != 16'hFFFF) return count + 16'd1;
+        return count;
+    endfunction
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            filter_expected <= 0;
+            voxel_expected <= 0;
+            known <= 1;
+        end else if (known) begin
+            if (filter_count !== filter_expected || voxel_count !== voxel_expected)
+                $fatal(1, "saturation counts %04h and %04h, expected %04h and %04h", filter_count, voxel_count,
+                       filter_expected, voxel_expected);
+            filter_expected <= next_count(filter_expected, write_cycle && reg_addr == 16'h0004, filter_event);
+            voxel_expected <= next_count(voxel_expected, write_cycle && reg_addr == 16'h0005, voxel_event);
+        end
+    end
+endmodule
+
+// filter_output: the event is high exactly in the cycle after a flagged sample is
+// taken on frow_, and a flagged sample sits at a rail.
+module check_filter_event (
+    input wire        clk,
+    input wire        rst_n,
+    input wire        frow_valid,
+    input wire        frow_ready,
+    input wire        flag,
+    input wire [15:0] frow_data,
+    input wire        event_high
+);
+    bit sent = 0;
+    initial $display("BENCH RTL check in %m: filter saturation event once per flagged sample sent");
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            sent <= 0;
+        end else begin
+            if (event_high !== sent)
+                $fatal(1, "filter saturation event %b, expected %b", event_high, sent);
+            if (frow_valid && flag && frow_data != 16'h7FFF && frow_data != 16'h8000)
+                $fatal(1, "flagged sample %04h is not at a rail", frow_data);
+            sent <= frow_valid && frow_ready && flag;
+        end
+    end
+endmodule
+
+// gather_voxel: the event is high exactly while a saturated value is on vox_out.
+module check_voxel_event (
+    input wire        clk,
+    input wire        rst_n,
+    input wire        retire,
+    input wire [32:0] sum,
+    input wire        vox_out_valid,
+    input wire [31:0] vox_out_data,
+    input wire        event_high
+);
+    bit expected = 0;
+    initial $display("BENCH RTL check in %m: voxel saturation event with each saturated value sent");
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            expected <= 0;
+        end else begin
+            if (event_high !== expected)
+                $fatal(1, "voxel saturation event %b, expected %b", event_high, expected);
+            if (event_high && (!vox_out_valid || (vox_out_data != 32'h7FFFFFFF && vox_out_data != 32'h80000000)))
+                $fatal(1, "voxel saturation event with vox_out %b %08h", vox_out_valid, vox_out_data);
+            expected <= retire && (sum[32] != sum[31]);
+        end
+    end
+endmodule
+
+bind register_file check_saturation_counts u_check_saturation_counts (
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .write_cycle  (write_cycle),
+    .reg_addr     (reg_addr),
+    .filter_event (filter_saturated),
+    .voxel_event  (voxel_saturated),
+    .filter_count (filter_saturated_count),
+    .voxel_count  (voxel_saturated_count)
+);
+
+bind filter_output check_filter_event u_check_filter_event (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .frow_valid (frow_valid),
+    .frow_ready (frow_ready),
+    .flag       (frow_saturated),
+    .frow_data  (frow_data),
+    .event_high (saturated_sent)
+);
+
+bind gather_voxel check_voxel_event u_check_voxel_event (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .retire        (retire),
+    .sum           (sum),
+    .vox_out_valid (vox_out_valid),
+    .vox_out_data  (vox_out_data),
+    .event_high    (saturated_sent)
+);
