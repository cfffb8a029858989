deliberate test bug: the crossing compares the old INGRESS_CORRECTED instead of the cleared base, so a clear that meets a count at or above the threshold loses IRQ_STATUS[3]
--- a/rtl/mwd_csr.sv
+++ b/rtl/mwd_csr.sv
@@ -403,7 +403,7 @@
     if (rst) begin
       ce_crossed <= 1'b0;
     end else begin
-      ce_crossed <= (ce_threshold != 16'd0) & (corrected_base < ce_threshold) & (corrected_next >= ce_threshold);
+      ce_crossed <= (ce_threshold != 16'd0) & (counter[INGRESS_CORRECTED] < ce_threshold) & (corrected_next >= ce_threshold);
     end
   end
 
