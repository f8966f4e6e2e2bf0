--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -184,16 +184,17 @@
     end
 
     // SATURATION COUNTS
-    // A clearing write keeps an event of its own cycle, so that none is lost.
-    // The counts have no clock gate, which leaves the clock tree as it was.
+    // A read clears a count as a write does, and either keeps an event of its
+    // own cycle (ECO 2). The counts have no clock gate, which leaves the clock
+    // tree as it was.
     reg [15:0] filter_saturated_count;
     reg [15:0] voxel_saturated_count;
 
     wire clear_filter_saturated;
     wire clear_voxel_saturated;
 
-    assign clear_filter_saturated = write_cycle & (reg_addr == ADDR_FILTER_SAT);
-    assign clear_voxel_saturated  = write_cycle & (reg_addr == ADDR_VOXEL_SAT);
+    assign clear_filter_saturated = req_taken & (reg_addr == ADDR_FILTER_SAT);
+    assign clear_voxel_saturated  = req_taken & (reg_addr == ADDR_VOXEL_SAT);
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
