--- a/rtl/exu_control_registers.sv
+++ b/rtl/exu_control_registers.sv
@@ -63,22 +63,27 @@
   assign write_mask_lo = write_enable && (write_address == ADDRESS_INJECT_MASK_LO);
   assign write_mask_hi = write_enable && (write_address == ADDRESS_INJECT_MASK_HI) && write_strobe[0];
 
-  // retired instruction counters
+  // retired instruction counters. a clear keeps the count of its own cycle.
   always_ff @(posedge clk) begin
     for (int thread = 0; thread < 4; thread++) begin
-      if (!core_rst_n || clear_retired) begin
+      if (!core_rst_n) begin
         retired[thread] <= 32'd0;
+      end else if (clear_retired) begin
+        retired[thread] <= 32'(retire_count[thread]);
       end else begin
         retired[thread] <= retired[thread] + 32'(retire_count[thread]);
       end
     end
   end
 
-  // ecc counters
+  // ecc counters. a clear keeps the errors of its own cycle.
   always_ff @(posedge clk) begin
-    if (!core_rst_n || clear_ecc) begin
+    if (!core_rst_n) begin
       ecc_corrected <= 32'd0;
       ecc_uncorrectable <= 32'd0;
+    end else if (clear_ecc) begin
+      ecc_corrected <= 32'(ecc_corrected_count);
+      ecc_uncorrectable <= 32'(ecc_uncorrectable_count);
     end else begin
       ecc_corrected <= ecc_corrected + 32'(ecc_corrected_count);
       ecc_uncorrectable <= ecc_uncorrectable + 32'(ecc_uncorrectable_count);
