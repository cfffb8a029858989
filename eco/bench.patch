--- a/model/mwd_code.sv
+++ b/model/mwd_code.sv
@@ -100,6 +100,12 @@
     return beat;
   endfunction
 
+  function automatic int beat_corrected(beat_t beat);
+    int count = 0;
+    for (int w = 0; w < 4; w++) if (secded_class(beat[72*w +: 72]) == WORD_SINGLE) count++;
+    return count;
+  endfunction
+
   // the line as ingress stores it, with the number of corrected words and the poison flag
   function automatic line_t ingress_line(line_t raw, output int corrected, output bit poisoned);
     line_t stored;
--- a/model/mwd_reference.sv
+++ b/model/mwd_reference.sv
@@ -3,6 +3,12 @@
 package mwd_reference_pkg;
   import mwd_code_pkg::*;
 
+  // register writes that meet the corrected-error count
+  localparam int CE_WRITE_NONE = 0;
+  localparam int CE_WRITE_COUNTER = 1;
+  localparam int CE_WRITE_THRESHOLD = 2;
+  localparam int CE_WRITE_STATUS = 3;
+
   class write_record;
     int number = 0;
     logic [9:0] tag = '0;
@@ -10,6 +16,7 @@
     line_t stored;
     bit poisoned = 0;
     int corrected = 0;
+    int corrected_late = 0;
     longint accepted_cycle = 0;
     int version = 0;
 
@@ -124,6 +131,14 @@
     int responses = 0;
     int status_count[4] = '{default: 0};
 
+    // INGRESS_CORRECTED, CE_THRESHOLD and IRQ_STATUS[3] as the block holds them
+    int corrected_count = 0;
+    int ce_threshold = 0;
+    bit ce_status = 0;
+    bit ce_crossed = 0;
+    bit ce_hold = 0;
+    int ce_beats[$];
+
     function new();
       foreach (write_by_tag[i]) write_by_tag[i] = -1;
       foreach (read_by_tag[i]) read_by_tag[i] = -1;
@@ -152,6 +167,56 @@
       stale_acks = 0;
     endfunction
 
+    // Corrected-error threshold, one core edge at a time. The words were counted in the cycle that the edge
+    // ends, and a register write of that cycle acts at the edge. The crossing is taken from the base that
+    // the cycle counts from, against the threshold before the write, and sets IRQ_STATUS[3] an edge later.
+    function void ce_edge(int words, int target = CE_WRITE_NONE, logic [15:0] data = '0,
+                          logic [3:0] strobe = 4'hF);
+      logic [15:0] mask = {{8{strobe[1]}}, {8{strobe[0]}}};
+      int base = corrected_count;
+      int next;
+      bit crossed;
+      if (target == CE_WRITE_COUNTER) base = int'(16'(base) & ~mask);
+      next = base + words;
+      if (next > 'hFFFF) next = 'hFFFF;
+      crossed = ce_threshold != 0 && base < ce_threshold && next >= ce_threshold;
+      if (target == CE_WRITE_STATUS && strobe[0] && data[3]) ce_status = 0;
+      if (ce_crossed) ce_status = 1;
+      ce_crossed = crossed;
+      if (target == CE_WRITE_THRESHOLD) ce_threshold = int'((16'(ce_threshold) & ~mask) | (data & mask));
+      corrected_count = next;
+    endfunction
+
+    // a beat counted at ingress, apart from any register write unless the bench holds it for a meeting
+    function void corrected_beat(int words);
+      if (ce_hold) begin
+        ce_beats.push_back(words);
+        return;
+      end
+      ce_edge(words);
+      ce_edge(0);
+    endfunction
+
+    // a register write apart from any count
+    function void register_write(int target, logic [15:0] data, logic [3:0] strobe);
+      ce_edge(0, target, data, strobe);
+      ce_edge(0);
+    endfunction
+
+    // The held beats and one register write that acts write_edge edges after the counting edge (0 at the
+    // same edge, negative before it). Only one held beat may carry corrected words.
+    function void ce_meeting(int write_edge, int target, logic [15:0] data, logic [3:0] strobe);
+      int words = 0;
+      foreach (ce_beats[b]) begin
+        if (ce_beats[b] != 0 && words != 0) fail("a meeting with corrected words in more than one beat");
+        if (ce_beats[b] != 0) words = ce_beats[b];
+      end
+      ce_beats.delete();
+      ce_hold = 0;
+      for (int e = (write_edge < 0 ? write_edge : 0) - 1; e <= (write_edge > 0 ? write_edge : 0) + 1; e++)
+        ce_edge(e == 0 ? words : 0, e == write_edge ? target : CE_WRITE_NONE, data, strobe);
+    endfunction
+
     function line_history history(address_t address);
       if (!lines.exists(address)) begin
         line_history created = new();
@@ -194,6 +259,8 @@
       record.tag = tag;
       record.address = address;
       record.stored = ingress_line(raw, record.corrected, record.poisoned);
+      record.corrected_late = beat_corrected(raw[575:288]);
+      corrected_beat(beat_corrected(raw[287:0]));
       record.accepted_cycle = cycle;
       record.mirror_expected = mirror_enable && !mode_changing;
       record.allocated_local_only = !mirror_enable && !mode_changing;
@@ -212,6 +279,7 @@
     function void write_complete(int number);
       write_record record = writes[number];
       record.complete = 1;
+      corrected_beat(record.corrected_late);
       corrected_words += record.corrected;
       if (record.poisoned) poisoned_writes++;
     endfunction
@@ -671,6 +739,12 @@
       epoch = 0;
       policy = 0;
       clear_counts();
+      corrected_count = 0;
+      ce_threshold = 0;
+      ce_status = 0;
+      ce_crossed = 0;
+      ce_hold = 0;
+      ce_beats.delete();
     endfunction
 
     function int writes_in_flight();
--- a/tb/mwd_axi_master.sv
+++ b/tb/mwd_axi_master.sv
@@ -25,6 +25,7 @@
 
   bit write_active = 0;
   bit read_active = 0;
+  longint write_accepted_cycle = 0;
   int write_wait_cycles = 0;
   int ready_delay = 0;
 
@@ -71,6 +72,7 @@
       end
       if (s_axil_awvalid && s_axil_awready) address_done = 1;
       if (s_axil_wvalid && s_axil_wready) data_done = 1;
+      if (address_done && data_done) write_accepted_cycle = mwd_tb_pkg::cycle;
       settle();
       if (address_done) s_axil_awvalid = 0;
       if (data_done) s_axil_wvalid = 0;
--- a/tb/mwd_tb.sv
+++ b/tb/mwd_tb.sv
@@ -21,6 +21,7 @@
   localparam logic [11:0] REG_READ_POISONED = 12'h030;
   localparam logic [11:0] REG_REWRITES = 12'h034;
   localparam logic [11:0] REG_REWRITES_CANCELLED = 12'h038;
+  localparam logic [11:0] REG_CE_THRESHOLD = 12'h03C;
 
   localparam int CAUSE_CRC = 0;
   localparam int CAUSE_SEQUENCE = 1;
@@ -397,6 +398,15 @@
     if (!condition) reference.fail(message);
   endtask
 
+  function automatic int ce_target(logic [11:0] address);
+    case (address[11:2])
+      REG_INGRESS_CORRECTED[11:2]: return CE_WRITE_COUNTER;
+      REG_CE_THRESHOLD[11:2]: return CE_WRITE_THRESHOLD;
+      REG_IRQ_STATUS[11:2]: return CE_WRITE_STATUS;
+      default: return CE_WRITE_NONE;
+    endcase
+  endfunction
+
   task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                            logic [1:0] expected = RESP_OKAY);
     logic [1:0] response;
@@ -405,6 +415,7 @@
     if (aborted) reference.fail($sformatf("AXI write of %h cut by cfg reset", address));
     else if (response != expected)
       reference.fail($sformatf("AXI write of %h answered %0d, expected %0d", address, response, expected));
+    else reference.register_write(ce_target(address), data[15:0], strobe);
   endtask
 
   task automatic reg_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = RESP_OKAY);
@@ -593,6 +604,182 @@
     reference.clear_counts();
   endtask
 
+  // Corrected-error threshold
+
+  // a line with single-bit errors in the first early words of beat 0 and the first late words of beat 1
+  function automatic line_t corrected_line(int early, int late = 0);
+    line_t raw = random_line();
+    for (int w = 0; w < early; w++) raw = damaged_line(raw, w, 1);
+    for (int w = 0; w < late; w++) raw = damaged_line(raw, 4 + w, 1);
+    return raw;
+  endfunction
+
+  task automatic count_corrected(int words);
+    int lines = 0;
+    while (words > 0) begin
+      int early = (words < 4) ? words : 4;
+      int late = (words - early < 4) ? words - early : 4;
+      queue_write(pool_address(64), corrected_line(early, late));
+      words -= early + late;
+      lines++;
+    end
+    wait_quiet(20000 + 4 * lines);
+  endtask
+
+  // one line, so one step of the count
+  task automatic count_step(int words);
+    queue_write(pool_address(64), corrected_line(words));
+    wait_quiet();
+  endtask
+
+  task automatic set_corrected(int count);
+    if (reference.corrected_count > count) reg_write(REG_INGRESS_CORRECTED, 32'd0);
+    count_corrected(count - reference.corrected_count);
+  endtask
+
+  task automatic expect_threshold_state(string where, bit with_threshold = 1);
+    reg_expect(REG_INGRESS_CORRECTED, reference.corrected_count, {"INGRESS_CORRECTED ", where});
+    reg_expect(REG_IRQ_STATUS, {28'd0, reference.ce_status, 3'd0}, {"IRQ_STATUS[3] ", where}, 32'h8);
+    if (with_threshold) reg_expect(REG_CE_THRESHOLD, reference.ce_threshold, {"CE_THRESHOLD ", where});
+  endtask
+
+  // INGRESS_CORRECTED at count, the threshold written and IRQ_STATUS[3] cleared, with the block idle
+  task automatic prime(int count, int threshold);
+    if (reference.ce_threshold != threshold) reg_write(REG_CE_THRESHOLD, threshold);
+    set_corrected(count);
+    reg_write(REG_IRQ_STATUS, 32'h8);
+  endtask
+
+  // A register write acts at the first core edge after the cfg_clk edge at which s_axil_bvalid rises,
+  // and the words of a beat at the third edge after the one that accepts it.
+  longint bvalid_rise_cycle = 0;
+  bit bvalid_before = 0;
+
+  always @(posedge cfg_clk) begin
+    #(0.2 * period);
+    if (s_axil_bvalid && !bvalid_before) bvalid_rise_cycle = cycle;
+    bvalid_before = s_axil_bvalid;
+  end
+
+  // the delta of placed_write at which the write and the count act at one edge, found by find_meeting
+  int meeting_delta = 0;
+
+  // A register write, and a line with words corrected words in beat 0 whose beat 0 is accepted delta core
+  // cycles after the write's address and data (before them when negative). The write starts four core
+  // cycles after a cfg_clk edge, so that the beat can go ahead of it. The line is queued a fifth of a
+  // cycle after an edge, so the home agent takes it at the next edge whatever order the two run in.
+  task automatic placed_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int words, int delta,
+                              output int measured);
+    logic [1:0] response;
+    bit aborted;
+    int accepted = writes_accepted;
+    reference.ce_hold = 1;
+    @(posedge cfg_clk);
+    fork
+      begin
+        wait_cycles(4);
+        u_axi.write(address, data, strobe, response, aborted);
+      end
+      begin
+        #(0.2 * period);
+        wait_cycles(delta + 6);
+        #(0.2 * period);
+        queue_write(pool_address(64), corrected_line(words));
+      end
+    join
+    wait_for(writes_accepted, accepted + 1, 200, "line placed against a register write");
+    wait_cycles(8);
+    measured = int'(last_beat0_cycle - u_axi.write_accepted_cycle);
+    check(!aborted && response == RESP_OKAY,
+          $sformatf("register write of %h placed against a line failed", address));
+  endtask
+
+  // One meeting of a register write and a counted beat, judged by the reference at the edges given above
+  task automatic meeting(string what, logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int words,
+                         int delta, output int write_edge);
+    int measured;
+    int target = ce_target(address);
+    logic [31:0] count;
+    logic [31:0] status;
+    placed_write(address, data, strobe, words, delta, measured);
+    if (measured != delta)
+      reference.fail($sformatf("%s: beat accepted %0d cycles after the register write, placed for %0d", what,
+                               measured, delta));
+    write_edge = int'(bvalid_rise_cycle + 1 - (last_beat0_cycle + 3));
+    reg_read(REG_INGRESS_CORRECTED, count);
+    reg_read(REG_IRQ_STATUS, status);
+    reference.ce_meeting(write_edge, target, data[15:0], strobe);
+    if (count != reference.corrected_count || status[3] != reference.ce_status)
+      reference.fail($sformatf("%s: write %0d edges after a count of %0d at threshold %0d: %s", what, write_edge,
+                               words, reference.ce_threshold,
+                               $sformatf("INGRESS_CORRECTED %h and IRQ_STATUS[3] %b, expected %h and %b", count,
+                                         status[3], reference.corrected_count, reference.ce_status)));
+  endtask
+
+  // Full clears against a count of four from eight at threshold 4, over eight placements. A count before
+  // the clear leaves 0 and one at the clear's edge or after it leaves 4, so INGRESS_CORRECTED shows on its
+  // own that the edges above hold, and the sweep must pass the meeting in steps of one edge.
+  task automatic find_meeting();
+    int found = 0;
+    int last_edge = 99;
+    for (int delta = -4; delta <= 3; delta++) begin
+      int write_edge;
+      prime(8, 4);
+      meeting("clear sweep", REG_INGRESS_CORRECTED, 32'd0, 4'hF, 4, delta, write_edge);
+      if (last_edge != 99 && write_edge != last_edge - 1)
+        reference.fail($sformatf("clear sweep: write %0d edges after the count at delta %0d, %0d at the delta before",
+                                 write_edge, delta, last_edge));
+      if (write_edge == 0) begin
+        found++;
+        meeting_delta = delta;
+      end
+      last_edge = write_edge;
+    end
+    check(found == 1, "clear sweep: no clear met a count");
+    $display("a register write meets the count of a beat accepted %0d cycles after its address and data",
+             meeting_delta);
+  endtask
+
+  task automatic sweep_clear(string what, int count, int threshold, logic [3:0] strobe, int words);
+    for (int delta = meeting_delta - 2; delta <= meeting_delta + 1; delta++) begin
+      int write_edge;
+      prime(count, threshold);
+      meeting(what, REG_INGRESS_CORRECTED, 32'd0, strobe, words, delta, write_edge);
+    end
+  endtask
+
+  task automatic sweep_threshold(string what, int count, int old_threshold, int new_threshold, int words);
+    for (int delta = meeting_delta - 2; delta <= meeting_delta + 1; delta++) begin
+      int write_edge;
+      prime(count, old_threshold);
+      meeting(what, REG_CE_THRESHOLD, new_threshold, 4'hF, words, delta, write_edge);
+    end
+  endtask
+
+  // IRQ_STATUS[3] set by an earlier crossing and the count one below the threshold, then the status
+  // clear against a count that crosses again
+  task automatic sweep_status_clear(int threshold, int words);
+    if (reference.ce_threshold != threshold) reg_write(REG_CE_THRESHOLD, threshold);
+    for (int delta = meeting_delta - 3; delta <= meeting_delta + 1; delta++) begin
+      int write_edge;
+      if (!reference.ce_status) begin
+        set_corrected(threshold - 1);
+        count_step(1);
+      end
+      reg_write(REG_INGRESS_CORRECTED, 32'd0);
+      count_corrected(threshold - 1);
+      check(reference.ce_status, "status clear sweep: IRQ_STATUS[3] not set before the clear");
+      meeting("status clear", REG_IRQ_STATUS, 32'h8, 4'hF, words, delta, write_edge);
+    end
+  endtask
+
+  // INGRESS_CORRECTED brought from 0xFFxx or saturation to count by a clear of its low byte
+  task automatic set_corrected_high(int count);
+    if (reference.corrected_count > count) reg_write(REG_INGRESS_CORRECTED, 32'd0, 4'h1);
+    count_corrected(count - reference.corrected_count);
+    reg_write(REG_IRQ_STATUS, 32'h8);
+  endtask
+
   // Link failure and the recovery that software performs
   task automatic wait_link_failed(int cause, logic [8:0] allowed, int timeout = 3000);
     logic [31:0] status;
@@ -1024,6 +1211,78 @@
       check(rewrites == local_rewrites_seen - rewrites_before, "REWRITES differs from the rewrites seen");
     end
     check_copies();
+
+    // Mirroring goes off for the rest of the run, so that lines complete at the rate of the local port.
+    step("corrected-error threshold: crossings by steps of 1 to 4 words at thresholds 1 to 4");
+    set_control(0, 0, 2'd0);
+    for (int threshold = 1; threshold <= 4; threshold++) begin
+      for (int size = 1; size <= 4; size++) begin
+        int crossings = 0;
+        reg_write(REG_INGRESS_CORRECTED, 32'd0);
+        reg_write(REG_IRQ_STATUS, 32'h8);
+        reg_write(REG_CE_THRESHOLD, threshold);
+        while (reference.corrected_count < threshold + size) begin
+          count_step(size);
+          expect_threshold_state($sformatf("after a step of %0d to %0d at threshold %0d", size,
+                                           reference.corrected_count, threshold), 0);
+          if (reference.ce_status) begin
+            crossings++;
+            reg_write(REG_IRQ_STATUS, 32'h8);
+          end
+        end
+        check(crossings == 1,
+              $sformatf("steps of %0d at threshold %0d crossed %0d times", size, threshold, crossings));
+      end
+    end
+
+    step("a clear of INGRESS_CORRECTED against a count, swept to find the cycle where they meet");
+    find_meeting();
+
+    step("full clears meeting 1 to 4 counted words at thresholds 1 to 4");
+    for (int threshold = 1; threshold <= 4; threshold++)
+      for (int words = 1; words <= 4; words++)
+        sweep_clear("full clear", 8, threshold, 4'hF, words);
+
+    step("clears of one byte, and a write with no strobe, meeting a count");
+    for (int words = 1; words <= 4; words++) begin
+      sweep_clear("clear of byte 0", 'h105, 'h102, 4'h1, words);
+      sweep_clear("clear of byte 1", 'h105, 'h007, 4'h2, words);
+      sweep_clear("write with no strobe", 2, 4, 4'h0, words);
+    end
+
+    step("a threshold write in the cycle of a count is compared with the old threshold");
+    for (int words = 1; words <= 4; words++) begin
+      sweep_threshold("threshold raised", 2, 2 + words, 3 + words, words);
+      sweep_threshold("threshold lowered", 2, 3 + words, 2 + words, words);
+    end
+
+    step("a status clear in the counting cycle or the cycle after loses to the new crossing");
+    for (int words = 1; words <= 4; words++) sweep_status_clear(4, words);
+
+    step("threshold 0xFFFF, reached exactly and by saturation");
+    reg_write(REG_CE_THRESHOLD, 32'hFFFF);
+    reg_write(REG_INGRESS_CORRECTED, 32'd0);
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    count_corrected('hFFFB);
+    expect_threshold_state("just below 0xFFFF");
+    for (int size = 1; size <= 4; size++) begin
+      set_corrected_high('hFFFF - size);
+      count_step(size);
+      expect_threshold_state($sformatf("after a step of %0d to 0xFFFF", size), 0);
+      if (size > 1) begin
+        set_corrected_high('hFFFE);
+        count_step(size);
+        expect_threshold_state($sformatf("after a step of %0d from 0xFFFE, saturated", size), 0);
+      end
+      reg_write(REG_IRQ_STATUS, 32'h8);
+      count_step(size);
+      expect_threshold_state($sformatf("after a step of %0d at saturation", size), 0);
+    end
+    check(reference.corrected_count == 'hFFFF && !reference.ce_status,
+          "threshold 0xFFFF: count not saturated with IRQ_STATUS[3] clear at the end");
+    reg_write(REG_CE_THRESHOLD, 32'd0);
+    clear_counters();
+    check_copies();
   endtask
 
   task automatic test_link();
@@ -1431,6 +1690,65 @@
       reset_recovery(2'(round + 1));
       closing_traffic(150, 100);
     end
+
+    // irq is sampled a fifth of a cycle after each core edge from the fall of core_rst_n. The logic runs on
+    // to edge 5, where the reset clears IRQ_STATUS, and irq falls at the first cfg_clk edge after it: edge 6
+    // when core_rst_n falls after a cfg_clk edge, else edge 7.
+    step("core reset in mid-count: threshold, count and IRQ_STATUS[3] cleared, IRQ_ENABLE kept");
+    for (int phase = 0; phase < 2; phase++) begin
+      int irq_fall = 0;
+      bit after_cfg_edge = 0;
+      logic [31:0] data;
+      reg_write(REG_IRQ_ENABLE, 32'h8);
+      reg_write(REG_INGRESS_CORRECTED, 32'd0);
+      reg_write(REG_CE_THRESHOLD, 32'd4);
+      count_corrected(4);
+      reg_write(REG_CE_THRESHOLD, 32'd40);
+      wait_cycles(4);
+      check(irq, "irq low before the core reset");
+      for (int i = 0; i < 16; i++) queue_write(pool_address(64), corrected_line(2, 2));
+      wait_cycles(30);
+      @(posedge cfg_clk);
+      wait_cycles(phase);
+      fork
+        core_reset(16);
+        begin
+          @(negedge core_rst_n);
+          after_cfg_edge = cfg_clk;
+          for (int edge_number = 1; edge_number <= 16; edge_number++) begin
+            @(posedge core_clk);
+            #(0.2 * period);
+            if (!irq && irq_fall == 0) irq_fall = edge_number;
+          end
+          write_queue.delete();
+          read_queue.delete();
+        end
+        begin
+          @(posedge core_rst_n);
+          reg_read(REG_CE_THRESHOLD, data);
+          check(data == 0, $sformatf("CE_THRESHOLD reads %h right after a core reset", data));
+          reg_write(REG_CE_THRESHOLD, 32'd6);
+        end
+      join
+      $display("irq fell at edge %0d after core_rst_n, which fell after a core_clk edge %0s cfg_clk", irq_fall,
+               after_cfg_edge ? "with" : "without");
+      check(irq_fall == (after_cfg_edge ? 6 : 7), $sformatf("irq fell at edge %0d of a core reset", irq_fall));
+      reg_expect(REG_CE_THRESHOLD, 6, "CE_THRESHOLD written right after a core reset");
+      reg_expect(REG_IRQ_ENABLE, 32'h8, "IRQ_ENABLE after a core reset");
+      reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after a core reset");
+      reg_expect(REG_INGRESS_CORRECTED, 0, "INGRESS_CORRECTED after a core reset");
+      check(!irq, "irq high after a core reset");
+      wait_quiet(6000, "traffic after a core reset in mid-count");
+      reset_recovery(2'd1);
+      count_corrected(6);
+      expect_threshold_state("after a core reset and a new crossing");
+      wait_cycles(4);
+      check(irq, "irq low after a crossing that follows a core reset");
+      reg_write(REG_IRQ_STATUS, 32'h8);
+      reg_write(REG_IRQ_ENABLE, 32'h0);
+      reg_write(REG_CE_THRESHOLD, 32'd0);
+    end
+    closing_traffic(100, 60);
   endtask
 
   task automatic test_cfg_reset();
@@ -1486,6 +1804,45 @@
     wait_link_up();
     resume_mirroring(2'd3);
     closing_traffic(100, 60);
+
+    step("cfg reset in mid-count: IRQ_ENABLE[3] and irq cleared, threshold, count and IRQ_STATUS[3] go on");
+    begin
+      logic [31:0] data;
+      logic [1:0] response;
+      bit aborted;
+      int lines_before;
+      int lines_after;
+      reg_write(REG_INGRESS_CORRECTED, 32'd0);
+      reg_write(REG_IRQ_STATUS, 32'h8);
+      reg_write(REG_CE_THRESHOLD, 32'd24);
+      reg_write(REG_IRQ_ENABLE, 32'h8);
+      lines_before = writes_accepted;
+      for (int i = 0; i < 12; i++) queue_write(pool_address(64), corrected_line(2, 2));
+      wait_cycles(16);
+      lines_after = writes_accepted;
+      cfg_reset(8, 0.3 * period);
+      $display("cfg reset from %0d to %0d corrected lines", lines_after - lines_before,
+               writes_accepted - lines_before);
+      check(lines_after - lines_before <= 5 && writes_accepted - lines_before >= 7,
+            "the sixth line, which crosses the threshold, was not counted inside the cfg reset");
+      u_axi.read(REG_CE_THRESHOLD, data, response, aborted);
+      check(!aborted && response == RESP_OKAY && data == 24,
+            $sformatf("CE_THRESHOLD read right after cfg reset gave %h", data));
+      reg_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after cfg reset in mid-count");
+      check(!irq, "irq high after cfg reset in mid-count");
+      wait_quiet();
+      expect_threshold_state("after a cfg reset in mid-count");
+      check(reference.ce_status, "no crossing counted across the cfg reset");
+      check(!irq, "irq high with IRQ_ENABLE cleared by the cfg reset");
+      reg_write(REG_IRQ_ENABLE, 32'h8);
+      wait_cycles(4);
+      check(irq, "irq low with IRQ_STATUS[3] kept across a cfg reset and enabled again");
+      reg_write(REG_IRQ_STATUS, 32'h8);
+      wait_cycles(4);
+      check(!irq, "irq high after IRQ_STATUS[3] was cleared");
+      reg_write(REG_IRQ_ENABLE, 32'h0);
+      reg_write(REG_CE_THRESHOLD, 32'd0);
+    end
   endtask
 
   task automatic test_resets();
@@ -1586,6 +1943,46 @@
       reset_recovery(2'd0);
     end
     closing_traffic(100, 60);
+
+    step("both resets together in mid-count: threshold, count, IRQ_STATUS[3], IRQ_ENABLE[3] and irq cleared");
+    begin
+      logic [1:0] response;
+      bit aborted;
+      reg_write(REG_IRQ_ENABLE, 32'h8);
+      reg_write(REG_INGRESS_CORRECTED, 32'd0);
+      reg_write(REG_CE_THRESHOLD, 32'd4);
+      count_corrected(4);
+      reg_write(REG_CE_THRESHOLD, 32'd40);
+      wait_cycles(4);
+      check(irq, "irq low before both resets");
+      for (int i = 0; i < 16; i++) queue_write(pool_address(64), corrected_line(2, 2));
+      wait_cycles(30);
+      fork
+        core_reset(16);
+        cfg_reset(8, 0.5 * period);
+        begin
+          wait_cycles(10);
+          write_queue.delete();
+          read_queue.delete();
+        end
+      join
+      u_axi.read(REG_CE_THRESHOLD, data, response, aborted);
+      check(!aborted && response == RESP_OKAY && data == 0,
+            $sformatf("CE_THRESHOLD read right after both resets gave %h", data));
+      check(!irq, "irq high after both resets");
+      reg_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after both resets");
+      reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after both resets");
+      reg_expect(REG_INGRESS_CORRECTED, 0, "INGRESS_CORRECTED after both resets");
+      wait_quiet(6000, "traffic after both resets");
+      reset_recovery(2'd2);
+      reg_write(REG_CE_THRESHOLD, 32'd3);
+      count_corrected(3);
+      expect_threshold_state("after both resets and a new crossing");
+      wait_cycles(4);
+      check(!irq, "irq high with IRQ_ENABLE cleared by the cfg reset");
+      reg_write(REG_IRQ_STATUS, 32'h8);
+      reg_write(REG_CE_THRESHOLD, 32'd0);
+    end
   endtask
 
   task automatic test_registers();
@@ -1601,6 +1998,7 @@
     reg_expect(REG_AGE_PERIOD, 4096, "AGE_PERIOD reset value");
     for (logic [11:0] address = REG_COMMITS_DROPPED; address <= REG_REWRITES_CANCELLED; address += 4)
       reg_expect(address, 0, $sformatf("counter %h reset value", address));
+    reg_expect(REG_CE_THRESHOLD, 0, "CE_THRESHOLD reset value");
     reg_expect(REG_STATUS, 0, "STATUS epoch and reset bit", 32'h1F4);
     wait_link_up();
     reg_expect(REG_STATUS, 32'h1, "STATUS with the link up", 32'h1F7);
@@ -1632,7 +2030,7 @@
 
     step("IRQ_ENABLE and AGE_PERIOD");
     reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-    reg_expect(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
+    reg_expect(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE");
     reg_write(REG_AGE_PERIOD, 32'hFFFF_FFFF);
     reg_expect(REG_AGE_PERIOD, 32'hFFFF, "AGE_PERIOD all ones");
     reg_write(REG_AGE_PERIOD, 32'd5);
@@ -1646,12 +2044,30 @@
     reg_expect(REG_AGE_PERIOD, 32'hABCD, "AGE_PERIOD after a byte 0 write");
     reg_write(REG_AGE_PERIOD, 32'd4096);
 
-    step("unused addresses");
+    step("CE_THRESHOLD bits and strobes");
+    reg_write(REG_CE_THRESHOLD, 32'hFFFF_FFFF);
+    reg_expect(REG_CE_THRESHOLD, 32'hFFFF, "CE_THRESHOLD all ones");
+    reg_write(REG_CE_THRESHOLD, 32'h0000_1234);
+    reg_write(REG_CE_THRESHOLD, 32'h0000_AB00, 4'h2);
+    reg_expect(REG_CE_THRESHOLD, 32'hAB34, "CE_THRESHOLD after a byte 1 write");
+    reg_write(REG_CE_THRESHOLD, 32'h0000_00CD, 4'h1);
+    reg_expect(REG_CE_THRESHOLD, 32'hABCD, "CE_THRESHOLD after a byte 0 write");
+    reg_write(REG_CE_THRESHOLD, 32'h5555_0000, 4'hC);
+    reg_write(REG_CE_THRESHOLD, 32'h0, 4'h0);
+    reg_expect(REG_CE_THRESHOLD, 32'hABCD, "CE_THRESHOLD after writes of no byte it has");
+    reg_expect(REG_CE_THRESHOLD + 12'h3, 32'hABCD, "CE_THRESHOLD by an address with bits 1:0 set");
+    reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after threshold writes");
+
+    step("unused addresses, from 0x040");
     for (int k = 0; k < 5; k++) begin
-      logic [11:0] address = (k == 0) ? 12'h03C : (k == 1) ? 12'h040 : (k == 2) ? 12'h100 : (k == 3) ? 12'h800 : 12'hFFC;
+      logic [11:0] address = (k == 0) ? 12'h040 : (k == 1) ? 12'h044 : (k == 2) ? 12'h100 : (k == 3) ? 12'h800 : 12'hFFC;
       reg_read(address, data, RESP_SLVERR);
+      check(data == 0, $sformatf("read of unused address %h returned %h", address, data));
       reg_write(address, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
     end
+    reg_read(REG_CE_THRESHOLD, data, RESP_OKAY);
+    reg_write(REG_CE_THRESHOLD + 12'h3, 32'h0, 4'hF, RESP_OKAY);
+    reg_expect(REG_CE_THRESHOLD, 0, "CE_THRESHOLD after a write by an address with bits 1:0 set");
     reg_expect(REG_CONTROL, 32'h3, "CONTROL after writes to unused addresses");
 
     step("counters count, clear on any write, and saturate");
@@ -1674,6 +2090,64 @@
     reg_write(REG_INGRESS_POISONED, 0);
     reg_expect(REG_INGRESS_POISONED, 0, "INGRESS_POISONED after a write");
 
+    step("corrected-error threshold: 0 never sets, and writes alone never set IRQ_STATUS[3]");
+    count_corrected(5);
+    count_step(4);
+    expect_threshold_state("counted with threshold 0");
+    reg_write(REG_INGRESS_CORRECTED, 32'd0);
+    count_corrected(5);
+    reg_write(REG_CE_THRESHOLD, 32'd3);
+    expect_threshold_state("after a threshold written below the count");
+    reg_write(REG_CE_THRESHOLD, 32'd5);
+    expect_threshold_state("after a threshold written at the count");
+    count_step(2);
+    expect_threshold_state("counted on from above the threshold");
+    reg_write(REG_INGRESS_CORRECTED, 32'd0);
+    expect_threshold_state("after a clear of INGRESS_CORRECTED");
+    check(reference.ce_status == 0, "IRQ_STATUS[3] expected clear before re-arming");
+
+    step("re-armed by a counter clear, and by a threshold raised above the count");
+    count_step(4);
+    count_step(1);
+    expect_threshold_state("crossing 5 after the clear");
+    check(reference.ce_status == 1, "IRQ_STATUS[3] expected set after re-arming");
+    reg_write(REG_IRQ_STATUS, 32'h8, 4'h2);
+    expect_threshold_state("after a status clear without byte 0");
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    reg_write(REG_CE_THRESHOLD, 32'd9);
+    count_step(3);
+    expect_threshold_state("below a raised threshold");
+    count_step(1);
+    expect_threshold_state("crossing a raised threshold");
+
+    step("IRQ_ENABLE[3] masks irq");
+    reg_write(REG_IRQ_ENABLE, 32'h7);
+    wait_cycles(4);
+    check(!irq, "irq high from IRQ_STATUS[3] without its enable");
+    reg_write(REG_IRQ_ENABLE, 32'h8);
+    wait_cycles(4);
+    check(irq, "irq low with IRQ_STATUS[3] and its enable set");
+    reg_write(REG_IRQ_ENABLE, 32'h0, 4'hE);
+    reg_expect(REG_IRQ_ENABLE, 32'h8, "IRQ_ENABLE after a write without byte 0");
+    reg_write(REG_IRQ_STATUS, 32'h7);
+    wait_cycles(4);
+    check(irq, "irq low after a status clear of the other bits");
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    wait_cycles(4);
+    check(!irq, "irq high after IRQ_STATUS[3] was cleared");
+    reg_write(REG_INGRESS_CORRECTED, 32'd0);
+    count_corrected(9);
+    wait_cycles(4);
+    check(irq, "irq low after a new crossing");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    wait_cycles(4);
+    check(!irq, "irq high with IRQ_ENABLE cleared");
+    expect_threshold_state("at the end of the threshold steps");
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    reg_write(REG_CE_THRESHOLD, 32'd0);
+    reg_write(REG_INGRESS_CORRECTED, 32'd0);
+    reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after the threshold steps");
+
     step("mismatching commits are dropped and counted, up to saturation");
     begin
       int first = reference.writes.size();
@@ -1725,7 +2199,8 @@
     // about four times the length of each run, so that a hung design costs little
     case (test_name)
       "latency": watchdog_ns = 20_000;
-      "errors", "core_reset": watchdog_ns = 40_000;
+      "core_reset": watchdog_ns = 40_000;
+      "errors": watchdog_ns = 200_000;
       "cfg_reset", "workload", "reads", "link", "mirror_toggle", "resets": watchdog_ns = 80_000;
       "backpressure": watchdog_ns = 100_000;
       default: watchdog_ns = 300_000;
