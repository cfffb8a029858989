--- a/tests/fourstate/mwd_fourstate_tb.sv
+++ b/tests/fourstate/mwd_fourstate_tb.sv
@@ -188,6 +188,7 @@
   // Every output is sampled a quarter cycle after each core_clk edge, so both unit intervals of
   // the double-data-rate lanes are seen. The default run passes the 4,096-cycle training timeout.
   int cycles = 6000;
+  bit registers_read = 1'b0;
 
   initial begin
     void'($value$plusargs("cycles=%d", cycles));
@@ -201,6 +202,9 @@
       end
       $display("fourstate: %0d core cycles checked after the release, link_failed %b", cycles,
                dut.u_mirror_rx.link_failed);
+      if (!registers_read) begin
+        fail("threshold registers never read", cycle);
+      end
       $display("fourstate: PASS");
       $finish;
     end
@@ -404,6 +408,44 @@
     end
   endtask
 
+  // Threshold registers of release 1.1. They are read right after the release, and then IRQ_ENABLE[3]
+  // is set, so that an unknown IRQ_STATUS[3] would reach irq for the rest of the run. The accesses end
+  // well before cfg_clk cycle 40, where the X case forces aw_held.
+  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected, input string name);
+    logic [31:0] value;
+    axi_read(addr, value);
+    $display("fourstate: %s 0x%0h", name, value);
+    if ((^value === 1'bx) || (^s_axil_rresp === 1'bx)) begin
+      fail({name, " unknown"}, cycle);
+    end
+    if (value !== expected) begin
+      fail(name, cycle);
+    end
+  endtask
+
+  initial begin
+    logic [1:0] resp;
+    wait (core_rst_n & cfg_rst_n);
+    if (test == "fourstate") begin
+      @(posedge core_clk);
+      #0.1;
+      expect_register(12'h03C, 32'h0, "CE_THRESHOLD");
+      expect_register(12'h014, 32'h0, "IRQ_STATUS");
+      expect_register(12'h018, 32'h0, "IRQ_ENABLE");
+      axi_write(12'h018, 32'h0000_0008, resp);
+      if (resp !== 2'b00) begin
+        fail("IRQ_ENABLE write", cycle);
+      end
+      axi_write(12'h03C, 32'h0000_1234, resp);
+      if (resp !== 2'b00) begin
+        fail("CE_THRESHOLD write", cycle);
+      end
+      expect_register(12'h03C, 32'h1234, "CE_THRESHOLD");
+      expect_register(12'h018, 32'h8, "IRQ_ENABLE");
+      registers_read = 1'b1;
+    end
+  end
+
   // local memory controller, committing every write at once
   always @(posedge core_clk) begin
     if (test == "reset_edges") begin
