--- a/rtl/mwd_csr.sv
+++ b/rtl/mwd_csr.sv
@@ -1,6 +1,6 @@
 // Control and status registers behind the AXI4-Lite port. The port, IRQ_ENABLE, AGE_PERIOD and irq
-// are cfg_clk flops. CONTROL, the epoch, the link status, LINK_FAIL_CAUSE, IRQ_STATUS and the
-// counters are core_clk flops, written from a one-cycle cfg_clk strobe. The two clocks are 2:1
+// are cfg_clk flops. CONTROL, CE_THRESHOLD, the epoch, the link status, LINK_FAIL_CAUSE, IRQ_STATUS
+// and the counters are core_clk flops, written from a one-cycle cfg_clk strobe. The two clocks are 2:1
 // synchronous with balanced trees, so the core side reads the strobe directly, sees it on two
 // edges and acts on the first.
 module mwd_csr (
@@ -67,7 +67,9 @@
   localparam logic [9:0] REG_IRQ_ENABLE = 10'h006;
   localparam logic [9:0] REG_AGE_PERIOD = 10'h007;
   localparam logic [9:0] REG_FIRST_COUNTER = 10'h008;
-  localparam logic [9:0] REG_LAST = 10'h00E;
+  localparam logic [9:0] REG_LAST_COUNTER = 10'h00E;
+  localparam logic [9:0] REG_CE_THRESHOLD = 10'h00F;
+  localparam logic [9:0] REG_LAST = 10'h00F;
   localparam int COUNTERS = 7;
 
   localparam logic [31:0] ID_VALUE = 32'h4D574431;
@@ -109,7 +111,7 @@
   logic        ar_held;
   logic [9:0]  read_index;
   logic [31:0] read_value;
-  logic [2:0]  irq_enable;
+  logic [3:0]  irq_enable;
   logic [15:0] age_period;
 
   // core side
@@ -121,8 +123,12 @@
   logic        link_failed_q;
   logic [8:0]  link_fail_event_q;
   logic [8:0]  link_fail_cause;
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_status_set;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_status_set;
+  logic [15:0] ce_threshold;
+  logic [15:0] corrected_base;
+  logic [15:0] corrected_next;
+  logic        ce_crossed;
   logic [COUNTERS-1:0][15:0] counter;
   logic [COUNTERS-1:0][3:0]  counter_increment;
   logic [3:0]  ingress_corrected_q;
@@ -205,11 +211,11 @@
 
   always_ff @(posedge cfg_clk) begin
     if (cfg_rst) begin
-      irq_enable <= 3'd0;
+      irq_enable <= 4'd0;
       age_period <= AGE_PERIOD_RESET;
     end else if (do_write) begin
       if ((write_index == REG_IRQ_ENABLE) & write_strobe_bytes[0]) begin
-        irq_enable <= write_data[2:0];
+        irq_enable <= write_data[3:0];
       end
       if (write_index == REG_AGE_PERIOD) begin
         age_period <= age_period_written;
@@ -233,11 +239,12 @@
       REG_CONTROL: read_value[3:0] = {read_policy, mirror_in_sync, mirror_enable};
       REG_STATUS: read_value[8:0] = {core_in_reset, mirror_epoch, 1'b0, link_failed_q, link_training_q, link_up_q};
       REG_LINK_FAIL_CAUSE: read_value[8:0] = link_fail_cause;
-      REG_IRQ_STATUS: read_value[2:0] = irq_status;
-      REG_IRQ_ENABLE: read_value[2:0] = irq_enable;
+      REG_IRQ_STATUS: read_value[3:0] = irq_status;
+      REG_IRQ_ENABLE: read_value[3:0] = irq_enable;
       REG_AGE_PERIOD: read_value[15:0] = age_period;
+      REG_CE_THRESHOLD: read_value[15:0] = ce_threshold;
       default: begin
-        if ((read_index >= REG_FIRST_COUNTER) & (read_index <= REG_LAST)) begin
+        if ((read_index >= REG_FIRST_COUNTER) & (read_index <= REG_LAST_COUNTER)) begin
           read_value[15:0] = counter[read_index[2:0]];
         end
       end
@@ -304,8 +311,16 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      ce_threshold <= 16'd0;
+    end else if (core_write & (write_index == REG_CE_THRESHOLD)) begin
+      ce_threshold <= (ce_threshold & ~write_mask) | (write_data & write_mask);
+    end
+  end
+
   // link status and events
-  assign irq_status_set = {read_poisoned_q, ingress_poisoned_q, |link_fail_event_q};
+  assign irq_status_set = {ce_crossed, read_poisoned_q, ingress_poisoned_q, |link_fail_event_q};
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -339,7 +354,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       link_fail_cause <= 9'd0;
-      irq_status <= 3'd0;
+      irq_status <= 4'd0;
     end else begin
       if (core_write & (write_index == REG_LINK_FAIL_CAUSE)) begin
         link_fail_cause <= (link_fail_cause & ~(write_data[8:0] & write_mask[8:0])) | link_fail_event_q;
@@ -347,7 +362,7 @@
         link_fail_cause <= link_fail_cause | link_fail_event_q;
       end
       if (core_write & (write_index == REG_IRQ_STATUS)) begin
-        irq_status <= (irq_status & ~(write_data[2:0] & write_mask[2:0])) | irq_status_set;
+        irq_status <= (irq_status & ~(write_data[3:0] & write_mask[3:0])) | irq_status_set;
       end else begin
         irq_status <= irq_status | irq_status_set;
       end
@@ -377,6 +392,21 @@
     end
   end
 
+  // corrected-error threshold
+  // A clear that meets a count counts from the cleared value, so the crossing is taken from that
+  // base and not from the old count, or a clear beside a corrected beat could lose the interrupt.
+  assign corrected_base = (core_write & (write_index == REG_FIRST_COUNTER + 10'(INGRESS_CORRECTED)))
+                        ? (counter[INGRESS_CORRECTED] & ~write_mask) : counter[INGRESS_CORRECTED];
+  assign corrected_next = saturating_add(corrected_base, ingress_corrected_q);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      ce_crossed <= 1'b0;
+    end else begin
+      ce_crossed <= (ce_threshold != 16'd0) & (corrected_base < ce_threshold) & (corrected_next >= ce_threshold);
+    end
+  end
+
   // age tick, AGE_PERIOD at least 16
   assign age_last = (age_count >= age_period - 16'd1);
 
