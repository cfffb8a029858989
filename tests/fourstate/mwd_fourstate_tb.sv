// Four-state reset bench of mwd under Icarus
`timescale 1ns/1ps

module mwd_fourstate_tb;

  // clocks from one source: cfg_clk toggles at every rising core_clk edge
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rx_fwd0 = 1'b0;
  logic rx_fwd1 = 1'b0;

  initial begin
    forever begin
      #0.5 core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #0.5 core_clk = 1'b0;
    end
  end

  int rx0_phase_ps = 230;
  int rx1_phase_ps = 710;

  initial begin
    void'($value$plusargs("rx0_phase_ps=%d", rx0_phase_ps));
    #(rx0_phase_ps / 1000.0);
    forever #0.5 rx_fwd0 = ~rx_fwd0;
  end

  initial begin
    void'($value$plusargs("rx1_phase_ps=%d", rx1_phase_ps));
    #(rx1_phase_ps / 1000.0);
    forever #0.5 rx_fwd1 = ~rx_fwd1;
  end

  // resets and test
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = 'x;
  wire  [31:0] scan_out;

  // west
  logic         wr_req_valid = 1'b0;
  wire          wr_req_ready;
  logic [287:0] wr_req_data = 'x;
  logic [45:0]  wr_req_addr = 'x;
  logic [9:0]   wr_req_tag = 'x;
  logic         wr_req_last = 1'bx;
  wire          wr_cpl_valid;
  logic         wr_cpl_ready = 1'b1;
  wire  [9:0]   wr_cpl_tag;
  wire  [1:0]   wr_cpl_status;
  logic         rd_req_valid = 1'b0;
  wire          rd_req_ready;
  logic [45:0]  rd_req_addr = 'x;
  logic [9:0]   rd_req_tag = 'x;
  wire          rd_rsp_valid;
  logic         rd_rsp_ready = 1'b1;
  wire  [287:0] rd_rsp_data;
  wire  [9:0]   rd_rsp_tag;
  wire          rd_rsp_last;
  wire  [1:0]   rd_rsp_status;

  // local port
  wire          lp_wr_valid;
  logic         lp_wr_ready = 1'b1;
  wire  [287:0] lp_wr_data;
  wire  [45:0]  lp_wr_addr;
  wire  [18:0]  lp_wr_id;
  wire          lp_wr_last;
  logic         lp_cm_valid = 1'b0;
  logic [18:0]  lp_cm_id = 'x;
  wire          lp_rd_valid;
  logic         lp_rd_ready = 1'b1;
  wire  [45:0]  lp_rd_addr;
  wire  [5:0]   lp_rd_id;
  logic         lp_rdat_valid = 1'b0;
  wire          lp_rdat_ready;
  logic [287:0] lp_rdat_data = 'x;
  logic [5:0]   lp_rdat_id = 'x;
  logic         lp_rdat_last = 1'bx;

  // The mirror controller is silent. An idle receive lane is 0, and a start flag is not qualified
  // by anything, so the lanes are driven low rather than X.
  wire  [35:0]  mtx0_data;
  wire  [7:0]   mtx0_cmd;
  wire          tx_fwd0;
  wire  [35:0]  mtx1_data;
  wire  [7:0]   mtx1_cmd;
  wire          tx_fwd1;
  logic [35:0]  mrx0_data = '0;
  logic [7:0]   mrx0_cmd = '0;
  logic [35:0]  mrx1_data = '0;
  logic [7:0]   mrx1_cmd = '0;

  // AXI4-Lite
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [11:0]  s_axil_awaddr = 'x;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata = 'x;
  logic [3:0]   s_axil_wstrb = 'x;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  logic [11:0]  s_axil_araddr = 'x;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          irq;

  mwd dut (.*);

  // rising core_clk edges since time 0
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // The resets are held for exactly their minimum lengths with the clocks running (16 rising
  // core_clk edges and 8 rising cfg_clk edges) and released a quarter cycle after an edge.
  localparam real RELEASE_NS = 16.25;

  initial begin
    #(RELEASE_NS);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  end

  string test = "fourstate";

  initial begin
    void'($value$plusargs("test=%s", test));
    if ((test != "fourstate") && (test != "reset_edges")) begin
      $display("%s: FAIL unknown test", test);
      $finish_and_return(2);
    end
  end

  task automatic fail(input string what, input int when);
    $display("%s: FAIL %s %0d", test, what, when);
    $finish_and_return(1);
  endtask

  // four-state check

  task automatic check(input logic reduced, input string port);
    if (reduced === 1'bx) begin
      fail(port, cycle);
    end
  endtask

  task automatic check_controls();
    check(^scan_out, "scan_out");
    check(^wr_req_ready, "wr_req_ready");
    check(^wr_cpl_valid, "wr_cpl_valid");
    check(^wr_cpl_status, "wr_cpl_status");
    check(^rd_req_ready, "rd_req_ready");
    check(^rd_rsp_valid, "rd_rsp_valid");
    check(^rd_rsp_last, "rd_rsp_last");
    check(^rd_rsp_status, "rd_rsp_status");
    check(^lp_wr_valid, "lp_wr_valid");
    check(^lp_wr_last, "lp_wr_last");
    check(^lp_rd_valid, "lp_rd_valid");
    check(^lp_rdat_ready, "lp_rdat_ready");
    check(^mtx0_cmd, "mtx0_cmd");
    check(^mtx1_cmd, "mtx1_cmd");
    check(^mtx0_data, "mtx0_data");
    check(^mtx1_data, "mtx1_data");
    check(^tx_fwd0, "tx_fwd0");
    check(^tx_fwd1, "tx_fwd1");
    check(^s_axil_awready, "s_axil_awready");
    check(^s_axil_wready, "s_axil_wready");
    check(^s_axil_bvalid, "s_axil_bvalid");
    check(^s_axil_bresp, "s_axil_bresp");
    check(^s_axil_arready, "s_axil_arready");
    check(^s_axil_rvalid, "s_axil_rvalid");
    check(^s_axil_rresp, "s_axil_rresp");
    check(^irq, "irq");
  endtask

  // Every output is sampled a quarter cycle after each core_clk edge, so both unit intervals of
  // the double-data-rate lanes are seen. The default run passes the 4,096-cycle training timeout.
  int cycles = 6000;
  bit registers_read = 1'b0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    wait (core_rst_n & cfg_rst_n);
    @(posedge core_clk);
    if (test == "fourstate") begin
      repeat (2 * cycles) begin
        #0.25;
        check_controls();
        @(core_clk);
      end
      $display("fourstate: %0d core cycles checked after the release, link_failed %b", cycles,
               dut.u_mirror_rx.link_failed);
      if (!registers_read) begin
        fail("threshold registers never read", cycle);
      end
      $display("fourstate: PASS");
      $finish;
    end
  end

  // Both tests end well inside the cycles of the four-state run plus 2,000.
  initial begin
    #1;
    #(cycles + 2000);
    fail("watchdog", cycle);
  end

  // reset edges

  // Edge k is the k-th rising core_clk edge after core_rst_n falls, or after it rises. A port
  // accepts at edge k if its ready is high at that edge, and presents a transfer at edge k if its
  // valid is high there. The AXI4-Lite port is judged at cfg_clk edges only.
  localparam int WATCHED = 10;
  localparam int FIRST_AXI = 8;
  localparam int LANES = 7;
  localparam int RELEASE_EDGE = 20;
  localparam int WEST_LOCAL_LAST = 4;
  localparam int WEST_LOCAL_FIRST = 6;
  localparam int LANES_LAST = 6;
  localparam int AXI_FIRST = 8;

  string watched_name [WATCHED] = '{"wr_req_ready", "rd_req_ready", "lp_rdat_ready", "wr_cpl_valid",
                                    "rd_rsp_valid", "lp_wr_valid", "lp_rd_valid", "mirror lanes",
                                    "s_axil_awready", "s_axil_wready"};
  int   last_edge [WATCHED];
  int   first_edge [WATCHED];
  int   edge_count;
  logic lanes_busy;
  wire  [WATCHED-1:0] watched = {s_axil_wready, s_axil_awready, lanes_busy, lp_rd_valid, lp_wr_valid,
                                 rd_rsp_valid, wr_cpl_valid, lp_rdat_ready, rd_req_ready, wr_req_ready};

  // The lanes count as busy at an edge if a command or data lane was high in either unit interval
  // of the cycle before it.
  logic lanes_first;
  logic lanes_second;

  always @(posedge core_clk) begin
    #0.25;
    lanes_first = |{mtx0_cmd, mtx1_cmd, mtx0_data, mtx1_data};
  end

  always @(negedge core_clk) begin
    #0.25;
    lanes_second = |{mtx0_cmd, mtx1_cmd, mtx0_data, mtx1_data};
  end

  assign lanes_busy = lanes_first | lanes_second;

  // The core reset is asserted a quarter cycle after a rising core_clk edge, with cfg_clk rising at
  // that edge when cfg_edge is 1.
  task automatic assert_core_reset(input bit cfg_edge);
    @(posedge core_clk);
    #0.25;
    while (cfg_clk != cfg_edge) begin
      @(posedge core_clk);
      #0.25;
    end
    core_rst_n = 1'b0;
  endtask

  // One edge of an episode. The outputs are taken at the edge, and cfg_clk a quarter cycle later
  // tells whether it was a cfg_clk edge too. core_rst_n rises a quarter cycle after RELEASE_EDGE.
  task automatic next_edge(output logic [WATCHED-1:0] sample, output bit cfg_rise);
    @(posedge core_clk);
    sample = watched;
    #0.25;
    cfg_rise = cfg_clk;
    if (edge_count == RELEASE_EDGE) begin
      core_rst_n = 1'b1;
    end
  endtask

  task automatic core_reset_episode(input bit cfg_edge);
    logic [WATCHED-1:0] sample;
    bit                 cfg_rise;
    assert_core_reset(cfg_edge);
    foreach (last_edge[i]) begin
      last_edge[i] = 0;
      first_edge[i] = 0;
    end
    for (edge_count = 1; edge_count <= RELEASE_EDGE + 20; edge_count++) begin
      next_edge(sample, cfg_rise);
      for (int i = 0; i < WATCHED; i++) begin
        if ((sample[i] !== 1'b0) && (sample[i] !== 1'b1)) begin
          fail({watched_name[i], " unknown at edge"}, edge_count);
        end
        if (sample[i] && ((i < FIRST_AXI) || cfg_rise)) begin
          if (edge_count <= RELEASE_EDGE) begin
            last_edge[i] = edge_count;
          end else if (first_edge[i] == 0) begin
            first_edge[i] = edge_count - RELEASE_EDGE;
          end
        end
      end
    end
  endtask

  task automatic expect_edges(input int index, input int last, input int first);
    $display("reset_edges: %-14s last edge after the fall %0d, first after the rise %0d",
             watched_name[index], last_edge[index], first_edge[index]);
    if (last_edge[index] != last) begin
      fail({watched_name[index], " last edge"}, last_edge[index]);
    end
    if ((first >= 0) && (first_edge[index] != first)) begin
      fail({watched_name[index], " first edge"}, first_edge[index]);
    end
  endtask

  // stimulus, driven a tenth of a cycle after the edge
  task automatic west_write(input logic [9:0] tag, input logic [45:0] addr);
    for (int beat = 0; beat < 2; beat++) begin
      wr_req_valid = 1'b1;
      wr_req_data = '0;
      wr_req_addr = addr;
      wr_req_tag = tag;
      wr_req_last = beat[0];
      do @(posedge core_clk); while (!wr_req_ready);
      #0.1;
    end
    wr_req_valid = 1'b0;
    wr_req_data = 'x;
    wr_req_addr = 'x;
    wr_req_tag = 'x;
    wr_req_last = 1'bx;
  endtask

  task automatic west_read(input logic [9:0] tag, input logic [45:0] addr);
    rd_req_valid = 1'b1;
    rd_req_addr = addr;
    rd_req_tag = tag;
    do @(posedge core_clk); while (!rd_req_ready);
    #0.1;
    rd_req_valid = 1'b0;
    rd_req_addr = 'x;
    rd_req_tag = 'x;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = addr;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    do @(posedge cfg_clk); while (!(s_axil_awready & s_axil_wready));
    #0.1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    do @(posedge cfg_clk); while (!s_axil_bvalid);
    resp = s_axil_bresp;
    #0.1;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = addr;
    do @(posedge cfg_clk); while (!s_axil_arready);
    #0.1;
    s_axil_arvalid = 1'b0;
    do @(posedge cfg_clk); while (!s_axil_rvalid);
    data = s_axil_rdata;
    #0.1;
  endtask

  // A write offered for the given edge of a core reset. Address and data go up a quarter cycle
  // after the core edge before it. window_control_seen tells whether mirror_enable was set during
  // the episode.
  int         window_accepted;
  logic [1:0] window_resp;
  bit         window_control_seen;

  task automatic window_write(input bit cfg_edge, input int offer, input logic [11:0] addr,
                              input logic [31:0] data);
    logic [WATCHED-1:0] sample;
    bit                 cfg_rise;
    assert_core_reset(cfg_edge);
    window_accepted = 0;
    window_resp = 2'bxx;
    window_control_seen = 1'b0;
    for (edge_count = 1; edge_count <= RELEASE_EDGE + 20; edge_count++) begin
      if (edge_count == offer) begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = addr;
        s_axil_wvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
      end
      next_edge(sample, cfg_rise);
      if (cfg_rise & s_axil_awvalid & sample[FIRST_AXI] & sample[FIRST_AXI + 1]) begin
        window_accepted = edge_count;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      if (cfg_rise & s_axil_bvalid) begin
        window_resp = s_axil_bresp;
      end
      window_control_seen |= (dut.u_csr.mirror_enable === 1'b1);
    end
  endtask

  // Threshold registers of release 1.1. They are read right after the release, and then IRQ_ENABLE[3]
  // is set, so that an unknown IRQ_STATUS[3] would reach irq for the rest of the run. The accesses end
  // well before cfg_clk cycle 40, where the X case forces aw_held.
  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    axi_read(addr, value);
    $display("fourstate: %s 0x%0h", name, value);
    if ((^value === 1'bx) || (^s_axil_rresp === 1'bx)) begin
      fail({name, " unknown"}, cycle);
    end
    if (value !== expected) begin
      fail(name, cycle);
    end
  endtask

  initial begin
    logic [1:0] resp;
    wait (core_rst_n & cfg_rst_n);
    if (test == "fourstate") begin
      @(posedge core_clk);
      #0.1;
      expect_register(12'h03C, 32'h0, "CE_THRESHOLD");
      expect_register(12'h014, 32'h0, "IRQ_STATUS");
      expect_register(12'h018, 32'h0, "IRQ_ENABLE");
      axi_write(12'h018, 32'h0000_0008, resp);
      if (resp !== 2'b00) begin
        fail("IRQ_ENABLE write", cycle);
      end
      axi_write(12'h03C, 32'h0000_1234, resp);
      if (resp !== 2'b00) begin
        fail("CE_THRESHOLD write", cycle);
      end
      expect_register(12'h03C, 32'h1234, "CE_THRESHOLD");
      expect_register(12'h018, 32'h8, "IRQ_ENABLE");
      registers_read = 1'b1;
    end
  end

  // local memory controller, committing every write at once
  always @(posedge core_clk) begin
    if (test == "reset_edges") begin
      lp_cm_valid <= lp_wr_valid & lp_wr_ready & lp_wr_last;
      lp_cm_id <= lp_wr_id;
    end
  end

  initial begin
    logic [1:0]  resp;
    logic [31:0] value;
    int          axi_last [2];
    logic [5:0]  read_id;

    wait (core_rst_n & cfg_rst_n);
    if (test == "reset_edges") begin
      repeat (20) @(posedge core_clk);
      #0.1;

      // A completion, a read response, a local read and a local write are held at the edge of
      // the reset, so every valid output of the west and local ports is high.
      wr_cpl_ready = 1'b0;
      rd_rsp_ready = 1'b0;
      west_write(10'd1, 46'h40);
      west_read(10'd2, 46'h80);
      wait (lp_rd_valid);
      read_id = lp_rd_id;
      @(posedge core_clk);
      #0.1;
      lp_rd_ready = 1'b0;
      for (int beat = 0; beat < 2; beat++) begin
        lp_rdat_valid = 1'b1;
        lp_rdat_data = '0;
        lp_rdat_id = read_id;
        lp_rdat_last = beat[0];
        do @(posedge core_clk); while (!lp_rdat_ready);
        #0.1;
      end
      lp_rdat_valid = 1'b0;
      lp_rdat_data = 'x;
      lp_rdat_id = 'x;
      lp_rdat_last = 1'bx;
      west_read(10'd3, 46'hC0);
      wait (wr_cpl_valid & rd_rsp_valid & lp_rd_valid);
      @(posedge core_clk);
      #0.1;
      lp_wr_ready = 1'b0;
      west_write(10'd4, 46'h100);
      wait (lp_wr_valid);
      repeat (4) @(posedge core_clk);

      // cfg_clk rising at the assertion edge, then not
      for (int cfg_edge = 1; cfg_edge >= 0; cfg_edge--) begin
        core_reset_episode(cfg_edge[0]);
        if (cfg_edge) begin
          $display("reset_edges: core_rst_n falls after a core_clk edge with cfg_clk rising");
        end else begin
          $display("reset_edges: core_rst_n falls after a core_clk edge without cfg_clk");
        end
        for (int i = 0; i < 3; i++) begin
          expect_edges(i, WEST_LOCAL_LAST, WEST_LOCAL_FIRST);
        end
        if (cfg_edge) begin
          for (int i = 3; i < LANES; i++) begin
            expect_edges(i, WEST_LOCAL_LAST, 0);
          end
          expect_edges(LANES, LANES_LAST, -1);
        end
        for (int i = FIRST_AXI; i < WATCHED; i++) begin
          expect_edges(i, WEST_LOCAL_LAST - 1 + cfg_edge, AXI_FIRST + 1 - cfg_edge);
        end
        axi_last[cfg_edge] = last_edge[FIRST_AXI];
        wr_cpl_ready = 1'b1;
        rd_rsp_ready = 1'b1;
        lp_wr_ready = 1'b1;
        lp_rd_ready = 1'b1;
        repeat (20) @(posedge core_clk);
      end

      // An AXI4-Lite write accepted at the last edge is answered and lost in the core registers,
      // while the cfg registers take it.
      window_write(1'b1, axi_last[1], 12'h004, 32'h0000_0009);
      repeat (20) @(posedge core_clk);
      $display("reset_edges: CONTROL write accepted at edge %0d, bresp %0d", window_accepted,
               window_resp);
      if ((window_accepted != axi_last[1]) || (window_resp !== 2'b00)) begin
        fail("CONTROL write in the window", window_accepted);
      end
      if (window_control_seen) begin
        fail("mirror_enable set by a write in the window", window_accepted);
      end
      axi_read(12'h004, value);
      $display("reset_edges: CONTROL after the reset 0x%0h", value);
      if (value !== 32'd0) begin
        fail("CONTROL after the reset", value);
      end
      window_write(1'b0, axi_last[0], 12'h018, 32'h0000_0005);
      repeat (20) @(posedge core_clk);
      $display("reset_edges: IRQ_ENABLE write accepted at edge %0d, bresp %0d", window_accepted,
               window_resp);
      if ((window_accepted != axi_last[0]) || (window_resp !== 2'b00)) begin
        fail("IRQ_ENABLE write in the window", window_accepted);
      end
      axi_read(12'h018, value);
      $display("reset_edges: IRQ_ENABLE after the reset 0x%0h", value);
      if (value !== 32'd5) begin
        fail("IRQ_ENABLE after the reset", value);
      end

      // A write offered from edge 5 waits on the bus and is taken at the first cfg_clk edge from
      // edge 8 after the rise, so it is not lost.
      for (int cfg_edge = 1; cfg_edge >= 0; cfg_edge--) begin
        logic [31:0] written;
        written = cfg_edge ? 32'h0000_0009 : 32'h0000_000D;
        window_write(cfg_edge[0], WEST_LOCAL_LAST + 1, 12'h004, written);
        repeat (20) @(posedge core_clk);
        $display("reset_edges: CONTROL write offered at edge %0d, accepted at edge %0d %s %0d",
                 WEST_LOCAL_LAST + 1, window_accepted - RELEASE_EDGE, "after the rise, bresp",
                 window_resp);
        if ((window_accepted != RELEASE_EDGE + AXI_FIRST + 1 - cfg_edge) ||
            (window_resp !== 2'b00)) begin
          fail("CONTROL write offered in the reset, accepted at edge", window_accepted);
        end
        axi_read(12'h004, value);
        $display("reset_edges: CONTROL after the waiting write 0x%0h", value);
        if (!window_control_seen || (value !== written)) begin
          fail("CONTROL after the waiting write", value);
        end
      end

      // the port works normally afterwards
      axi_write(12'h004, 32'h0000_0008, resp);
      axi_read(12'h004, value);
      if ((resp !== 2'b00) || (value !== 32'd8)) begin
        fail("CONTROL after the window", value);
      end
      $display("reset_edges: PASS");
      $finish;
    end
  end

`ifdef FOURSTATE_CASE
  `include `FOURSTATE_CASE
`endif

endmodule
