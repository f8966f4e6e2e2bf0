--- a/tb/rtl_checks.sv
+++ b/tb/rtl_checks.sv
@@ -1484,15 +1484,19 @@
     .plane_thr  (plane_thr)
 );
 
-// CHECKS OF ECO 1
+// CHECKS OF ECO 1 AND ECO 2
 
-// register_file: each saturation count follows its table: a clearing write keeps
-// the event of its own cycle, and the count stops at 0xFFFF.
+// register_file: each saturation count follows its table: every read or write of its
+// address that the register file performs clears it and keeps the event of that cycle,
+// and the count stops at 0xFFFF. A read of a count returns the count at the start of its
+// cycle, and the handshake takes that value in the same cycle.
 module check_saturation_counts (
     input wire        clk,
     input wire        rst_n,
-    input wire        write_cycle,
+    input wire        reg_ack,
+    input wire        reg_write,
     input wire [15:0] reg_addr,
+    input wire [31:0] reg_rdata,
     input wire        filter_event,
     input wire        voxel_event,
     input wire [15:0] filter_count,
@@ -1501,7 +1505,7 @@
     bit [15:0] filter_expected = 0;
     bit [15:0] voxel_expected = 0;
     bit        known = 0;
-    initial $display("BENCH RTL check in %m: saturation counts follow their table");
+    initial $display("BENCH RTL check in %m: saturation counts follow their table, cleared by a read or write");
 
     function automatic bit [15:0] next_count(bit [15:0] count, bit clear, bit event_high);
         if (clear) return {15'd0, event_high};
@@ -1518,8 +1522,12 @@
             if (filter_count !== filter_expected || voxel_count !== voxel_expected)
                 $fatal(1, "saturation counts %04h and %04h, expected %04h and %04h", filter_count, voxel_count,
                        filter_expected, voxel_expected);
-            filter_expected <= next_count(filter_expected, write_cycle && reg_addr == 16'h0004, filter_event);
-            voxel_expected <= next_count(voxel_expected, write_cycle && reg_addr == 16'h0005, voxel_event);
+            if (reg_ack && !reg_write && reg_addr == 16'h0004 && reg_rdata !== {16'd0, filter_expected})
+                $fatal(1, "read of FILTER_SATURATED returns %08h, count %04h", reg_rdata, filter_expected);
+            if (reg_ack && !reg_write && reg_addr == 16'h0005 && reg_rdata !== {16'd0, voxel_expected})
+                $fatal(1, "read of VOXEL_SATURATED returns %08h, count %04h", reg_rdata, voxel_expected);
+            filter_expected <= next_count(filter_expected, reg_ack && reg_addr == 16'h0004, filter_event);
+            voxel_expected <= next_count(voxel_expected, reg_ack && reg_addr == 16'h0005, voxel_event);
         end
     end
 endmodule
@@ -1582,8 +1590,10 @@
 bind register_file check_saturation_counts u_check_saturation_counts (
     .clk          (clk),
     .rst_n        (rst_n),
-    .write_cycle  (write_cycle),
+    .reg_ack      (reg_ack),
+    .reg_write    (reg_write),
     .reg_addr     (reg_addr),
+    .reg_rdata    (reg_rdata),
     .filter_event (filter_saturated),
     .voxel_event  (voxel_saturated),
     .filter_count (filter_saturated_count),
