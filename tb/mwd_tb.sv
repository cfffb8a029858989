// Top-level testbench of Conebill-MWD
`timescale 1ns/1ps

module mwd_tb;
  import mwd_code_pkg::*;
  import mwd_reference_pkg::*;
  import mwd_tb_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_LINK_CONTROL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_LINK_FAIL_CAUSE = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_AGE_PERIOD = 12'h01C;
  localparam logic [11:0] REG_COMMITS_DROPPED = 12'h020;
  localparam logic [11:0] REG_INGRESS_CORRECTED = 12'h024;
  localparam logic [11:0] REG_INGRESS_POISONED = 12'h028;
  localparam logic [11:0] REG_READ_RETRIES = 12'h02C;
  localparam logic [11:0] REG_READ_POISONED = 12'h030;
  localparam logic [11:0] REG_REWRITES = 12'h034;
  localparam logic [11:0] REG_REWRITES_CANCELLED = 12'h038;
  localparam logic [11:0] REG_CE_THRESHOLD = 12'h03C;

  localparam int CAUSE_CRC = 0;
  localparam int CAUSE_SEQUENCE = 1;
  localparam int CAUSE_OVERFLOW0 = 2;
  localparam int CAUSE_OVERFLOW1 = 3;
  localparam int CAUSE_TRAINING = 4;
  localparam int CAUSE_SILENCE = 5;
  localparam int CAUSE_AGE = 6;
  localparam int CAUSE_TYPE = 7;
  localparam int CAUSE_ACK_WORD = 8;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Clocks and resets

  logic core_clk = '0;
  logic cfg_clk = '0;
  logic core_rst_n = '0;
  logic cfg_rst_n = '0;
  real period = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    period_ns = period;
    rx_period_ns[0] = period;
    rx_period_ns[1] = period;
    core_clk = 0;
    cfg_clk = 0;
    #(period / 2);
    forever begin
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      cycle++;
      if (reference != null) reference.cycle = cycle;
      #(period / 2);
      core_clk = 0;
      #(period / 2);
    end
  end

  // Block and its neighbours

  logic         wr_req_valid;
  logic         wr_req_ready;
  logic [287:0] wr_req_data;
  logic [45:0]  wr_req_addr;
  logic [9:0]   wr_req_tag;
  logic         wr_req_last;
  logic         wr_cpl_valid;
  logic         wr_cpl_ready;
  logic [9:0]   wr_cpl_tag;
  logic [1:0]   wr_cpl_status;
  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [45:0]  rd_req_addr;
  logic [9:0]   rd_req_tag;
  logic         rd_rsp_valid;
  logic         rd_rsp_ready;
  logic [287:0] rd_rsp_data;
  logic [9:0]   rd_rsp_tag;
  logic         rd_rsp_last;
  logic [1:0]   rd_rsp_status;
  logic         lp_wr_valid;
  logic         lp_wr_ready;
  logic [287:0] lp_wr_data;
  logic [45:0]  lp_wr_addr;
  logic [18:0]  lp_wr_id;
  logic         lp_wr_last;
  logic         lp_cm_valid;
  logic [18:0]  lp_cm_id;
  logic         lp_rd_valid;
  logic         lp_rd_ready;
  logic [45:0]  lp_rd_addr;
  logic [5:0]   lp_rd_id;
  logic         lp_rdat_valid;
  logic         lp_rdat_ready;
  logic [287:0] lp_rdat_data;
  logic [5:0]   lp_rdat_id;
  logic         lp_rdat_last;
  logic [35:0]  mtx0_data;
  logic [7:0]   mtx0_cmd;
  logic         tx_fwd0;
  logic [35:0]  mtx1_data;
  logic [7:0]   mtx1_cmd;
  logic         tx_fwd1;
  logic [35:0]  mrx0_data;
  logic [7:0]   mrx0_cmd;
  logic         rx_fwd0;
  logic [35:0]  mrx1_data;
  logic [7:0]   mrx1_cmd;
  logic         rx_fwd1;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic [31:0]  scan_out;

  mwd dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out),
    .wr_req_valid   (wr_req_valid),
    .wr_req_ready   (wr_req_ready),
    .wr_req_data    (wr_req_data),
    .wr_req_addr    (wr_req_addr),
    .wr_req_tag     (wr_req_tag),
    .wr_req_last    (wr_req_last),
    .wr_cpl_valid   (wr_cpl_valid),
    .wr_cpl_ready   (wr_cpl_ready),
    .wr_cpl_tag     (wr_cpl_tag),
    .wr_cpl_status  (wr_cpl_status),
    .rd_req_valid   (rd_req_valid),
    .rd_req_ready   (rd_req_ready),
    .rd_req_addr    (rd_req_addr),
    .rd_req_tag     (rd_req_tag),
    .rd_rsp_valid   (rd_rsp_valid),
    .rd_rsp_ready   (rd_rsp_ready),
    .rd_rsp_data    (rd_rsp_data),
    .rd_rsp_tag     (rd_rsp_tag),
    .rd_rsp_last    (rd_rsp_last),
    .rd_rsp_status  (rd_rsp_status),
    .lp_wr_valid    (lp_wr_valid),
    .lp_wr_ready    (lp_wr_ready),
    .lp_wr_data     (lp_wr_data),
    .lp_wr_addr     (lp_wr_addr),
    .lp_wr_id       (lp_wr_id),
    .lp_wr_last     (lp_wr_last),
    .lp_cm_valid    (lp_cm_valid),
    .lp_cm_id       (lp_cm_id),
    .lp_rd_valid    (lp_rd_valid),
    .lp_rd_ready    (lp_rd_ready),
    .lp_rd_addr     (lp_rd_addr),
    .lp_rd_id       (lp_rd_id),
    .lp_rdat_valid  (lp_rdat_valid),
    .lp_rdat_ready  (lp_rdat_ready),
    .lp_rdat_data   (lp_rdat_data),
    .lp_rdat_id     (lp_rdat_id),
    .lp_rdat_last   (lp_rdat_last),
    .mtx0_data      (mtx0_data),
    .mtx0_cmd       (mtx0_cmd),
    .tx_fwd0        (tx_fwd0),
    .mtx1_data      (mtx1_data),
    .mtx1_cmd       (mtx1_cmd),
    .tx_fwd1        (tx_fwd1),
    .mrx0_data      (mrx0_data),
    .mrx0_cmd       (mrx0_cmd),
    .rx_fwd0        (rx_fwd0),
    .mrx1_data      (mrx1_data),
    .mrx1_cmd       (mrx1_cmd),
    .rx_fwd1        (rx_fwd1),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq)
  );

  mwd_home_agent u_home (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .wr_req_valid  (wr_req_valid),
    .wr_req_ready  (wr_req_ready),
    .wr_req_data   (wr_req_data),
    .wr_req_addr   (wr_req_addr),
    .wr_req_tag    (wr_req_tag),
    .wr_req_last   (wr_req_last),
    .wr_cpl_valid  (wr_cpl_valid),
    .wr_cpl_ready  (wr_cpl_ready),
    .wr_cpl_tag    (wr_cpl_tag),
    .wr_cpl_status (wr_cpl_status),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_addr   (rd_req_addr),
    .rd_req_tag    (rd_req_tag),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_ready  (rd_rsp_ready),
    .rd_rsp_data   (rd_rsp_data),
    .rd_rsp_tag    (rd_rsp_tag),
    .rd_rsp_last   (rd_rsp_last),
    .rd_rsp_status (rd_rsp_status)
  );

  mwd_local_controller u_local (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lp_wr_valid   (lp_wr_valid),
    .lp_wr_ready   (lp_wr_ready),
    .lp_wr_data    (lp_wr_data),
    .lp_wr_addr    (lp_wr_addr),
    .lp_wr_id      (lp_wr_id),
    .lp_wr_last    (lp_wr_last),
    .lp_cm_valid   (lp_cm_valid),
    .lp_cm_id      (lp_cm_id),
    .lp_rd_valid   (lp_rd_valid),
    .lp_rd_ready   (lp_rd_ready),
    .lp_rd_addr    (lp_rd_addr),
    .lp_rd_id      (lp_rd_id),
    .lp_rdat_valid (lp_rdat_valid),
    .lp_rdat_ready (lp_rdat_ready),
    .lp_rdat_data  (lp_rdat_data),
    .lp_rdat_id    (lp_rdat_id),
    .lp_rdat_last  (lp_rdat_last)
  );

  // Package between the transmit pins and the companion die, a plain wire except in the bad-input runs
  // of the lane edge check: +lane_fault=late delays mtx0_data[5] by 1 ps, and +lane_fault=swap inverts
  // tx_fwd0, whose edges then swap the two unit intervals of every cycle.
  string lane_fault = "";
  bit lane_late = 0;
  bit lane_swap = 0;
  logic late_data = 0;
  logic [35:0] far_data0;
  logic far_forward0;

  initial begin
    void'($value$plusargs("lane_fault=%s", lane_fault));
    lane_late = (lane_fault == "late");
    lane_swap = (lane_fault == "swap");
    if (lane_fault != "" && !lane_late && !lane_swap) begin
      $display("BENCH FAIL no lane fault named %s", lane_fault);
      $finish;
    end
  end

  always @(mtx0_data[5]) late_data <= #0.001 mtx0_data[5];
  assign far_data0 = {mtx0_data[35:6], lane_late ? late_data : mtx0_data[5], mtx0_data[4:0]};
  assign far_forward0 = tx_fwd0 ^ lane_swap;

  mwd_mirror_controller u_mirror (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .mtx0_data  (far_data0),
    .mtx0_cmd   (mtx0_cmd),
    .tx_fwd0    (far_forward0),
    .mtx1_data  (mtx1_data),
    .mtx1_cmd   (mtx1_cmd),
    .tx_fwd1    (tx_fwd1),
    .mrx0_data  (mrx0_data),
    .mrx0_cmd   (mrx0_cmd),
    .rx_fwd0    (rx_fwd0),
    .mrx1_data  (mrx1_data),
    .mrx1_cmd   (mrx1_cmd),
    .rx_fwd1    (rx_fwd1)
  );

  mwd_axi_master u_axi (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  // Reset rules at the pins

  int core_low_edges = 0;
  int core_high_edges = 1000;
  bit core_reset_seen = 0;
  int cfg_low_edges = 0;
  longint first_write_edge = 0;
  longint first_read_edge = 0;
  bit watch_first_transfer = 0;
  bit watch_released = 0;

  // The core reset reaches the logic through its synchronizer, which stops the west and local ports and the
  // AXI4-Lite writes before it resets the logic at the fifth edge after core_rst_n falls. So the ports and the
  // AXI4-Lite readies are judged idle from the fifth edge, and the mirror lanes, which finish the cycle that
  // the reset edge ends, from the sixth.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 5) core_reset_seen = 1;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end
    if (core_reset_seen && ((!core_rst_n && core_low_edges >= 5) || (core_rst_n && core_high_edges <= 5))) begin
      if (wr_req_ready || rd_req_ready || lp_rdat_ready)
        reference.fail($sformatf("ready high %0s core_rst_n (edge %0d): wr_req %b rd_req %b lp_rdat %b",
                                 core_rst_n ? "after" : "during", core_rst_n ? core_high_edges : core_low_edges,
                                 wr_req_ready, rd_req_ready, lp_rdat_ready));
      if (wr_cpl_valid || rd_rsp_valid || lp_wr_valid || lp_rd_valid)
        reference.fail($sformatf("valid high %0s core_rst_n (edge %0d): wr_cpl %b rd_rsp %b lp_wr %b lp_rd %b",
                                 core_rst_n ? "after" : "during", core_rst_n ? core_high_edges : core_low_edges,
                                 wr_cpl_valid, rd_rsp_valid, lp_wr_valid, lp_rd_valid));
    end
    if (core_reset_seen && ((!core_rst_n && core_low_edges >= 6) || (core_rst_n && core_high_edges <= 5))) begin
      fork
        begin
          #(0.1 * period);
          if (mtx0_data != 0 || mtx0_cmd != 0 || mtx1_data != 0 || mtx1_cmd != 0)
            reference.fail("mirror lanes not idle in core reset");
        end
      join_none
    end
    if (core_reset_seen && !core_rst_n && cfg_rst_n && cfg_low_edges == 0 && core_low_edges >= 5 &&
        (s_axil_awready || s_axil_wready))
      reference.fail($sformatf("AXI4-Lite awready %b wready %b while the core domain is in reset (edge %0d)",
                               s_axil_awready, s_axil_wready, core_low_edges));
    if (watch_first_transfer && !core_rst_n) watch_released = 1;
    if (watch_first_transfer && watch_released && core_rst_n) begin
      if (wr_req_valid && wr_req_ready && first_write_edge < 0) first_write_edge = core_high_edges;
      if (rd_req_valid && rd_req_ready && first_read_edge < 0) first_read_edge = core_high_edges;
    end
  end

  always @(posedge core_clk)
    if (cycle % 200 == 0 && $test$plusargs("progress"))
      $display("cycle %0d: %0d writes accepted, %0d in flight, %0d completions, %0d reads in flight", cycle,
               writes_accepted, reference.writes_in_flight(), reference.completions, reference.reads_in_flight());

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) cfg_low_edges++;
    else cfg_low_edges = 0;
  end

  // Port edges of one core reset in the reset_ports run. fall_cycle and rise_cycle hold the cycle count
  // just before core_rst_n changed, so edge k after a change has the count fall_cycle + k (rise_cycle + k).
  bit port_watch = 0;
  longint fall_cycle = -1;
  longint rise_cycle = -1;
  int port_last_edge = 0;
  logic [6:0] port_last_high = '0;
  int axi_last_ready = 0;
  int axi_last_taken = 0;
  int axi_first_taken = 0;

  string port_name [7] = '{"wr_req_ready", "rd_req_ready", "lp_rdat_ready", "wr_cpl_valid",
                            "rd_rsp_valid", "lp_wr_valid", "lp_rd_valid"};

  function automatic string port_names(logic [6:0] ports);
    string names = "";
    for (int p = 0; p < 7; p++) begin
      if (!ports[p]) continue;
      if (names != "") names = {names, ", "};
      names = {names, port_name[p]};
    end
    return names;
  endfunction

  always @(posedge core_clk) begin
    logic [6:0] high;
    high = {lp_rd_valid, lp_wr_valid, rd_rsp_valid, wr_cpl_valid, lp_rdat_ready, rd_req_ready, wr_req_ready};
    if (port_watch && fall_cycle >= 0 && !core_rst_n && high != 0) begin
      port_last_edge = int'(cycle - fall_cycle);
      port_last_high = high;
    end
  end

  // The AXI4-Lite port is judged at cfg_clk edges. The handshake is taken at the edge, and the cycle count
  // read a little later, when the clock process has counted the edge.
  always @(posedge cfg_clk) begin
    bit ready;
    bit taken;
    bit in_reset;
    ready = s_axil_awready || s_axil_wready;
    taken = (s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready);
    in_reset = !core_rst_n;
    if (port_watch && fall_cycle >= 0) begin
      #(0.2 * period);
      if (in_reset) begin
        if (ready) axi_last_ready = int'(cycle - fall_cycle);
        if (taken) axi_last_taken = int'(cycle - fall_cycle);
      end else if (rise_cycle >= 0 && taken && axi_first_taken == 0) begin
        axi_first_taken = int'(cycle - rise_cycle);
      end
    end
  end

  // Helpers

  task automatic step(string name);
    $display("cycle %0d: %s", cycle, name);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic check(bit condition, string message);
    if (!condition) reference.fail(message);
  endtask

  function automatic int ce_target(logic [11:0] address);
    case (address[11:2])
      REG_INGRESS_CORRECTED[11:2]: return CE_WRITE_COUNTER;
      REG_CE_THRESHOLD[11:2]: return CE_WRITE_THRESHOLD;
      REG_IRQ_STATUS[11:2]: return CE_WRITE_STATUS;
      default: return CE_WRITE_NONE;
    endcase
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    bit aborted;
    u_axi.write(address, data, strobe, response, aborted);
    if (aborted) reference.fail($sformatf("AXI write of %h cut by cfg reset", address));
    else if (response != expected)
      reference.fail($sformatf("AXI write of %h answered %0d, expected %0d", address, response, expected));
    else reference.register_write(ce_target(address), data[15:0], strobe);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    bit aborted;
    u_axi.read(address, data, response, aborted);
    if (aborted) reference.fail($sformatf("AXI read of %h cut by cfg reset", address));
    else if (response != expected)
      reference.fail($sformatf("AXI read of %h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string name,
                            logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      reference.fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
  endtask

  logic [31:0] control_value = '0;

  // software view of CONTROL, with the reference told when the mode may be changing
  task automatic set_control(bit enable, bit in_sync, logic [1:0] policy);
    // mirror_in_sync reads back as 0 whenever mirror_enable is 0
    logic [31:0] value = {28'd0, policy, in_sync, enable};
    logic [31:0] effective = {28'd0, policy, in_sync & enable, enable};
    bit mode_change = (effective[1:0] != control_value[1:0]);
    reference.policy_known = 0;
    if (mode_change) reference.mode_change_begin();
    if (enable && !control_value[0]) reference.epoch = reference.epoch + 1;
    reg_write(REG_CONTROL, value);
    control_value = effective;
    wait_cycles(12);
    if (mode_change) reference.mode_change_end(enable, in_sync & enable, reference.link_up);
    reference.policy = int'(policy);
    reference.policy_known = 1;
    reference.policy_cycle = cycle;
  endtask

  task automatic wait_link_up(int timeout = 8000);
    logic [31:0] status;
    longint start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[0]) break;
      if (cycle - start > timeout) begin
        reference.fail($sformatf("link not up after %0d cycles (STATUS %h)", timeout, status));
        break;
      end
      wait_cycles(20);
    end
    reference.link_up = 1;
  endtask

  task automatic bring_up(logic [1:0] policy = 2'd0);
    wait_link_up();
    reference.mode_change_begin();
    reference.mode_change_end(control_value[0], control_value[1], 1);
    set_control(1, 1, policy);
  endtask

  // wait until every request has finished and both controllers are idle
  task automatic wait_quiet(int timeout = 20000, string what = "traffic");
    longint start = cycle;
    forever begin
      wait_cycles(8);
      if (write_queue.size() == 0 && read_queue.size() == 0 && !write_busy && !read_busy &&
          reference.writes_in_flight() == 0 && reference.reads_in_flight() == 0 && local_pending == 0)
        break;
      if (cycle - start > timeout) begin
        reference.fail($sformatf("%s not finished after %0d cycles: %0d writes and %0d reads in flight, %0d queued",
                                 what, timeout, reference.writes_in_flight(), reference.reads_in_flight(),
                                 write_queue.size() + read_queue.size()));
        break;
      end
    end
    wait_cycles(30);
    if (reference.reads_in_flight() == 0 && !reference.mode_changing) reference.check_returns_used();
  endtask

  task automatic wait_for(ref int counter, input int target, input int timeout, input string what);
    longint start = cycle;
    while (counter < target) begin
      wait_cycles(1);
      if (cycle - start > timeout) begin
        reference.fail($sformatf("%s: waited %0d cycles", what, timeout));
        break;
      end
    end
  endtask

  // A bench process that wakes from a delay in the time step of a core_clk edge can make Verilator lose that
  // edge in the design, so no delay of the bench ends on an edge. Released on the falling edge, power_on
  // cost the lane cells their falling edge, and the forwarded clocks stayed high into the second UI.
  task automatic power_on();
    core_rst_n = 0;
    cfg_rst_n = 0;
    control_value = 0;
    wait_cycles(24);
    $asserton;
    #(period / 2 + 0.01);
    cfg_rst_n = 1;
    core_rst_n = 1;
    wait_cycles(6);
  endtask

  // With first_access a write and a read are queued, so that both are offered in the first cycle after the
  // reset.
  task automatic core_reset(int length, bit first_access = 0);
    @(posedge core_clk);
    #(period * 0.3);
    core_rst_n = 0;
    mirror_link_reset = 1;
    wait_cycles(length);
    if (first_access) begin
      write_queue.delete();
      read_queue.delete();
      queue_write(pool_address(64), random_line());
      read_queue.push_back(pool_address(64));
    end
    #(period * 0.5 + 0.01);
    core_rst_n = 1;
    control_value = 0;
    wait_cycles(1);
  endtask

  task automatic cfg_reset(int cfg_cycles, real offset);
    @(posedge cfg_clk);
    #(offset + 0.01);
    cfg_rst_n = 0;
    #(2.0 * period * cfg_cycles);
    cfg_rst_n = 1;
  endtask

  function automatic address_t pool_address(int pool, int base = 'h1000);
    return address_t'(base + random.range(0, pool - 1));
  endfunction

  task automatic queue_writes(int count, int pool, int base = 'h1000);
    for (int i = 0; i < count; i++) queue_write(pool_address(pool, base), random_line());
  endtask

  task automatic queue_reads(int count, int pool, int base = 'h1000);
    for (int i = 0; i < count; i++) read_queue.push_back(pool_address(pool, base));
  endtask

  // Both copies end equal for every line whose last write was mirrored, and hold a possible line otherwise.
  task automatic check_copies();
    foreach (reference.lines[address]) begin
      line_history line = reference.lines[address];
      int last = line.writer[line.writer.size() - 1];
      if (!reference.copy_may_hold(address, local_clean_line(address)))
        reference.fail($sformatf("local copy of line %h holds a line no write explains", address));
      if (last >= 0 && reference.writes[last].completed && reference.writes[last].mirror_acked &&
          !reference.writes[last].saw_disabled) begin
        if (local_clean_line(address) != line.data[line.data.size() - 1])
          reference.fail($sformatf("local copy of line %h is not the last write", address));
        if (mirror_clean_line(address) != line.data[line.data.size() - 1])
          reference.fail($sformatf("mirror copy of line %h is not the last write", address));
      end
    end
  endtask

  // Software copy before mirror_in_sync: rewrite every line whose copies differ.
  task automatic resynchronize();
    foreach (reference.lines[address]) begin
      if (local_clean_line(address) != mirror_clean_line(address) || local_line(address) != mirror_line(address))
        queue_write(address, reference.latest(address));
    end
    wait_quiet(40000, "resynchronizing writes");
  endtask

  task automatic expect_counters(int corrected, int poisoned_writes, int retries, int poisoned_reads, int rewrites,
                                 int cancelled);
    if (corrected >= 0) reg_expect(REG_INGRESS_CORRECTED, corrected, "INGRESS_CORRECTED");
    if (poisoned_writes >= 0) reg_expect(REG_INGRESS_POISONED, poisoned_writes, "INGRESS_POISONED");
    if (retries >= 0) reg_expect(REG_READ_RETRIES, retries, "READ_RETRIES");
    if (poisoned_reads >= 0) reg_expect(REG_READ_POISONED, poisoned_reads, "READ_POISONED");
    if (rewrites >= 0) reg_expect(REG_REWRITES, rewrites, "REWRITES");
    if (cancelled >= 0) reg_expect(REG_REWRITES_CANCELLED, cancelled, "REWRITES_CANCELLED");
  endtask

  task automatic clear_counters();
    for (logic [11:0] address = REG_COMMITS_DROPPED; address <= REG_REWRITES_CANCELLED; address += 4)
      reg_write(address, 32'd0);
    reference.clear_counts();
  endtask

  // Corrected-error threshold

  // a line with single-bit errors in the first early words of beat 0 and the first late words of beat 1
  function automatic line_t corrected_line(int early, int late = 0);
    line_t raw = random_line();
    for (int w = 0; w < early; w++) raw = damaged_line(raw, w, 1);
    for (int w = 0; w < late; w++) raw = damaged_line(raw, 4 + w, 1);
    return raw;
  endfunction

  task automatic count_corrected(int words);
    int lines = 0;
    while (words > 0) begin
      int early = (words < 4) ? words : 4;
      int late = (words - early < 4) ? words - early : 4;
      queue_write(pool_address(64), corrected_line(early, late));
      words -= early + late;
      lines++;
    end
    wait_quiet(20000 + 4 * lines);
  endtask

  // one line, so one step of the count
  task automatic count_step(int words);
    queue_write(pool_address(64), corrected_line(words));
    wait_quiet();
  endtask

  task automatic set_corrected(int count);
    if (reference.corrected_count > count) reg_write(REG_INGRESS_CORRECTED, 32'd0);
    count_corrected(count - reference.corrected_count);
  endtask

  task automatic expect_threshold_state(string where, bit with_threshold = 1);
    reg_expect(REG_INGRESS_CORRECTED, reference.corrected_count, {"INGRESS_CORRECTED ", where});
    reg_expect(REG_IRQ_STATUS, {28'd0, reference.ce_status, 3'd0}, {"IRQ_STATUS[3] ", where}, 32'h8);
    if (with_threshold) reg_expect(REG_CE_THRESHOLD, reference.ce_threshold, {"CE_THRESHOLD ", where});
  endtask

  // INGRESS_CORRECTED at count, the threshold written and IRQ_STATUS[3] cleared, with the block idle
  task automatic prime(int count, int threshold);
    if (reference.ce_threshold != threshold) reg_write(REG_CE_THRESHOLD, threshold);
    set_corrected(count);
    reg_write(REG_IRQ_STATUS, 32'h8);
  endtask

  // A register write acts at the first core edge after the cfg_clk edge at which s_axil_bvalid rises,
  // and the words of a beat at the third edge after the one that accepts it.
  longint bvalid_rise_cycle = 0;
  bit bvalid_before = 0;

  always @(posedge cfg_clk) begin
    #(0.2 * period);
    if (s_axil_bvalid && !bvalid_before) bvalid_rise_cycle = cycle;
    bvalid_before = s_axil_bvalid;
  end

  // the delta of placed_write at which the write and the count act at one edge, found by find_meeting
  int meeting_delta = 0;

  // A register write, and a line with words corrected words in beat 0 whose beat 0 is accepted delta core
  // cycles after the write's address and data (before them when negative). The write starts four core
  // cycles after a cfg_clk edge, so that the beat can go ahead of it. The line is queued a fifth of a
  // cycle after an edge, so the home agent takes it at the next edge whatever order the two run in.
  task automatic placed_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int words, int delta,
                              output int measured);
    logic [1:0] response;
    bit aborted;
    int accepted = writes_accepted;
    reference.ce_hold = 1;
    @(posedge cfg_clk);
    fork
      begin
        wait_cycles(4);
        u_axi.write(address, data, strobe, response, aborted);
      end
      begin
        #(0.2 * period);
        wait_cycles(delta + 6);
        #(0.2 * period);
        queue_write(pool_address(64), corrected_line(words));
      end
    join
    wait_for(writes_accepted, accepted + 1, 200, "line placed against a register write");
    wait_cycles(8);
    measured = int'(last_beat0_cycle - u_axi.write_accepted_cycle);
    check(!aborted && response == RESP_OKAY,
          $sformatf("register write of %h placed against a line failed", address));
  endtask

  // One meeting of a register write and a counted beat, judged by the reference at the edges given above
  task automatic meeting(string what, logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int words,
                         int delta, output int write_edge);
    int measured;
    int target = ce_target(address);
    logic [31:0] count;
    logic [31:0] status;
    placed_write(address, data, strobe, words, delta, measured);
    if (measured != delta)
      reference.fail($sformatf("%s: beat accepted %0d cycles after the register write, placed for %0d", what,
                               measured, delta));
    write_edge = int'(bvalid_rise_cycle + 1 - (last_beat0_cycle + 3));
    reg_read(REG_INGRESS_CORRECTED, count);
    reg_read(REG_IRQ_STATUS, status);
    reference.ce_meeting(write_edge, target, data[15:0], strobe);
    if (count != reference.corrected_count || status[3] != reference.ce_status)
      reference.fail($sformatf("%s: write %0d edges after a count of %0d at threshold %0d: %s", what, write_edge,
                               words, reference.ce_threshold,
                               $sformatf("INGRESS_CORRECTED %h and IRQ_STATUS[3] %b, expected %h and %b", count,
                                         status[3], reference.corrected_count, reference.ce_status)));
  endtask

  // Full clears against a count of four from eight at threshold 4, over eight placements. A count before
  // the clear leaves 0 and one at the clear's edge or after it leaves 4, so INGRESS_CORRECTED shows on its
  // own that the edges above hold, and the sweep must pass the meeting in steps of one edge.
  task automatic find_meeting();
    int found = 0;
    int last_edge = 99;
    for (int delta = -4; delta <= 3; delta++) begin
      int write_edge;
      prime(8, 4);
      meeting("clear sweep", REG_INGRESS_CORRECTED, 32'd0, 4'hF, 4, delta, write_edge);
      if (last_edge != 99 && write_edge != last_edge - 1)
        reference.fail($sformatf("clear sweep: write %0d edges after the count at delta %0d, %0d at the delta before",
                                 write_edge, delta, last_edge));
      if (write_edge == 0) begin
        found++;
        meeting_delta = delta;
      end
      last_edge = write_edge;
    end
    check(found == 1, "clear sweep: no clear met a count");
    $display("a register write meets the count of a beat accepted %0d cycles after its address and data",
             meeting_delta);
  endtask

  task automatic sweep_clear(string what, int count, int threshold, logic [3:0] strobe, int words);
    for (int delta = meeting_delta - 2; delta <= meeting_delta + 1; delta++) begin
      int write_edge;
      prime(count, threshold);
      meeting(what, REG_INGRESS_CORRECTED, 32'd0, strobe, words, delta, write_edge);
    end
  endtask

  task automatic sweep_threshold(string what, int count, int old_threshold, int new_threshold, int words);
    for (int delta = meeting_delta - 2; delta <= meeting_delta + 1; delta++) begin
      int write_edge;
      prime(count, old_threshold);
      meeting(what, REG_CE_THRESHOLD, new_threshold, 4'hF, words, delta, write_edge);
    end
  endtask

  // IRQ_STATUS[3] set by an earlier crossing and the count one below the threshold, then the status
  // clear against a count that crosses again
  task automatic sweep_status_clear(int threshold, int words);
    if (reference.ce_threshold != threshold) reg_write(REG_CE_THRESHOLD, threshold);
    for (int delta = meeting_delta - 3; delta <= meeting_delta + 1; delta++) begin
      int write_edge;
      if (!reference.ce_status) begin
        set_corrected(threshold - 1);
        count_step(1);
      end
      reg_write(REG_INGRESS_CORRECTED, 32'd0);
      count_corrected(threshold - 1);
      check(reference.ce_status, "status clear sweep: IRQ_STATUS[3] not set before the clear");
      meeting("status clear", REG_IRQ_STATUS, 32'h8, 4'hF, words, delta, write_edge);
    end
  endtask

  // INGRESS_CORRECTED brought from 0xFFxx or saturation to count by a clear of its low byte
  task automatic set_corrected_high(int count);
    if (reference.corrected_count > count) reg_write(REG_INGRESS_CORRECTED, 32'd0, 4'h1);
    count_corrected(count - reference.corrected_count);
    reg_write(REG_IRQ_STATUS, 32'h8);
  endtask

  // Link failure and the recovery that software performs
  task automatic wait_link_failed(int cause, logic [8:0] allowed, int timeout = 3000);
    logic [31:0] status;
    logic [31:0] causes;
    longint start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[2]) break;
      if (cycle - start > timeout) begin
        reference.fail($sformatf("link not failed after %0d cycles, waiting for cause %0d", timeout, cause));
        return;
      end
      wait_cycles(10);
    end
    reference.mode_change_begin();
    reference.link_up = 0;
    check(!status[0], "STATUS shows the link both up and failed");
    reg_read(REG_LINK_FAIL_CAUSE, causes);
    if (!causes[cause]) reference.fail($sformatf("LINK_FAIL_CAUSE %h lacks bit %0d", causes, cause));
    if ((causes[8:0] & ~allowed) != 0 || causes[31:9] != 0)
      reference.fail($sformatf("LINK_FAIL_CAUSE %h has bits beyond %h", causes, allowed));
    reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after a link failure", 32'h1);
    wait_cycles(4);
    check(irq == 1'b1, "irq low with a link failure enabled");
  endtask

  // mirroring back on: out of sync, the software copy, then in sync
  task automatic resume_mirroring(logic [1:0] policy);
    set_control(1, 0, policy);
    resynchronize();
    set_control(1, 1, policy);
  endtask

  // link retrained from LINK_CONTROL with mirroring left on
  task automatic retrain_link();
    mirror_link_reset = 1;
    reg_write(REG_LINK_CONTROL, 32'h1);
    reference.mode_change_begin();
    wait_link_up();
    reference.mode_change_end(1, 1, 1);
  endtask

  // traffic, one fault sent by the mirror controller, and the link failure that it must cause
  task automatic link_fault(string fault, int writes, int settle, int cause, logic [8:0] allowed);
    queue_writes(writes, 64);
    wait_cycles(settle);
    case (fault)
      "crc": corrupt_next_crc = 1;
      "pairing": corrupt_next_pairing = 1;
      "type": next_frame_type = 6;
      "ack_word": corrupt_next_ack_word = 1;
      default: reference.fail($sformatf("no link fault named %s", fault));
    endcase
    wait_link_failed(cause, allowed);
  endtask

  // closing traffic of a run, and both copies compared
  task automatic closing_traffic(int writes, int reads);
    queue_writes(writes, 64);
    queue_reads(reads, 64);
    wait_quiet();
    check_copies();
  endtask

  task automatic recover_link(logic [1:0] policy = 2'd0);
    logic [31:0] causes;
    set_control(0, control_value[1], control_value[3:2]);
    wait_quiet(20000, "writes waiting for a failed mirror");
    reg_read(REG_LINK_FAIL_CAUSE, causes);
    reg_write(REG_LINK_FAIL_CAUSE, causes);
    reg_expect(REG_LINK_FAIL_CAUSE, 0, "LINK_FAIL_CAUSE after its clear");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after its clear", 32'h1);
    mirror_link_reset = 1;
    reg_write(REG_LINK_CONTROL, 32'h1);
    wait_link_up();
    reg_expect(REG_STATUS, 32'h1, "STATUS after retraining", 32'h7);
    resume_mirroring(policy);
  endtask

  // Runs

  task automatic test_workload();
    longint window_start;
    longint window_end;
    longint count_start;
    real cycles_per_write;
    bring_up(2'd0);
    commit_delay_min = 1;
    commit_delay_max = 6;
    ack_delay_min = 1;
    ack_delay_max = 6;
    if ($value$plusargs("commit_delay=%d", commit_delay_min)) commit_delay_max = commit_delay_min;
    if ($value$plusargs("ack_delay=%d", ack_delay_min)) ack_delay_max = ack_delay_min;
    queue_writes(3200, 4096);
    while (mirrored_completion_count < 400) wait_cycles(1);
    window_start = cycle;
    count_start = mirrored_completion_count;
    while (mirrored_completion_count < 2900) wait_cycles(1);
    window_end = cycle;
    cycles_per_write = real'(window_end - window_start) / real'(mirrored_completion_count - count_start);
    $display("FIGURE cycles_per_write %0.2f", cycles_per_write);
    $display("longest write, beat 0 to completion: %0d cycles", reference.longest_write);
    wait_quiet();
    check(reference.mirrored_completions == 3200, "workload: not every write completed mirrored");
    expect_counters(0, 0, 0, 0, 0, 0);
  endtask

  task automatic test_latency();
    int worst_local = 0;
    int worst_mirror = 0;
    bit phase_seen[4] = '{default: 0};
    bring_up(2'd0);
    commit_delay_min = 1;
    commit_delay_max = 3;
    for (int attempt = 0; attempt < 12; attempt++) begin
      int local_cycles;
      int mirror_cycles;
      int phase;
      wait_quiet(4000, "latency write");
      while (cycle % 4 != attempt % 4) wait_cycles(1);
      queue_write(pool_address(64), random_line());
      wait_quiet(4000, "latency write");
      phase = int'(last_beat0_cycle % 4);
      local_cycles = int'((last_local_time - last_beat0_time) / period + 0.5);
      mirror_cycles = int'($floor((last_mirror_time - last_beat0_time) / period)) + 1;
      $display("latency phase %0d: local %0d, mirror %0d", phase, local_cycles, mirror_cycles);
      phase_seen[phase] = 1;
      if (local_cycles > worst_local) worst_local = local_cycles;
      if (mirror_cycles > worst_mirror) worst_mirror = mirror_cycles;
    end
    foreach (phase_seen[p]) check(phase_seen[p], $sformatf("latency: arrival phase %0d never measured", p));
    $display("FIGURE local_latency %0d", worst_local);
    $display("FIGURE mirror_latency %0d", worst_mirror);
  endtask

  task automatic test_reads();
    int local_first;
    int mirror_first;
    bring_up(2'd0);

    step("lines to read, written through both copies");
    queue_writes(96, 64);
    wait_quiet();

    step("each policy, with and without the mirror in sync");
    for (int policy = 0; policy < 4; policy++) begin
      set_control(1, 1, 2'(policy));
      local_first = reference.first_requests[PATH_LOCAL];
      mirror_first = reference.first_requests[PATH_MIRROR];
      queue_reads(80, 64);
      wait_quiet();
      local_first = reference.first_requests[PATH_LOCAL] - local_first;
      mirror_first = reference.first_requests[PATH_MIRROR] - mirror_first;
      $display("policy %0d: %0d reads local first, %0d mirror first", policy, local_first, mirror_first);
      case (policy)
        0: check(mirror_first == 0, "policy 0 sent reads to the mirror");
        1: check(local_first == 0, "policy 1 sent reads to the local copy");
        2: check(local_first - mirror_first <= 1 && mirror_first - local_first <= 1, "policy 2 does not alternate");
        default: check(local_first > 10 && mirror_first > 10, "policy 3 did not use both copies");
      endcase
    end
    set_control(1, 0, 2'd1);
    mirror_first = reference.first_requests[PATH_MIRROR];
    queue_reads(32, 64);
    wait_quiet();
    check(reference.first_requests[PATH_MIRROR] == mirror_first, "a read used the mirror while it was not in sync");

    step("reads of lines still in the buffer, old or new but never mixed");
    completion_ready_percent = 50;
    local_write_ready_percent = 70;
    for (int policy = 0; policy < 4; policy++) begin
      set_control(1, 1, 2'(policy));
      for (int i = 0; i < 120; i++) begin
        address_t address = pool_address(6, 'h2000);
        queue_write(address, random_line());
        if (random.chance(70)) read_queue.push_back(address);
        if (random.chance(40)) read_queue.push_back(pool_address(6, 'h2000));
      end
      wait_quiet();
    end
    completion_ready_percent = 100;
    local_write_ready_percent = 100;

    step("read after a completed write returns it from either copy");
    for (int i = 0; i < 24; i++) begin
      address_t address = pool_address(64, 'h3000);
      set_control(1, 1, 2'(i % 2));
      queue_write(address, random_line());
      wait_quiet();
      read_queue.push_back(address);
      wait_quiet();
    end

    // The barriers compare 10-bit write counts, so 1,024 writes later a drained barrier holds the current count.
    step("a read exactly 1024 writes after the last one still waits for the stalled local path");
    set_control(1, 1, 2'd0);
    read_queue.push_back(pool_address(64, 'h3000));
    wait_quiet();
    begin
      int accepted_before = writes_accepted;
      int local_reads_before;
      address_t address = pool_address(64, 'h3000);
      queue_writes(1020, 64, 'h3000);
      wait_quiet();
      local_write_ready_percent = 0;
      queue_writes(3, 64, 'h3000);
      queue_write(address, random_line());
      wait_for(writes_accepted, accepted_before + 1024, 2000, "writes behind the stalled local port");
      local_reads_before = local_reads_seen;
      read_queue.push_back(address);
      wait_cycles(200);
      check(local_reads_seen == local_reads_before, "read sent on the local port ahead of the writes before it");
      local_write_ready_percent = 100;
      wait_quiet();
    end
    check_copies();
    expect_counters(0, 0, 0, 0, 0, 0);
  endtask

  // A line with a double-bit error in one copy is read, recovered from the other and rewritten, then read
  // again.
  task automatic read_rewritten(int path, int word, int first_bit, int second_bit);
    address_t address = pool_address(64);
    corrupt(path, address, word, first_bit, second_bit);
    read_queue.push_back(address);
    wait_quiet();
    if (path == PATH_LOCAL)
      check(local_line(address) == local_clean_line(address), "local copy not rewritten after a recovered read");
    else
      check(mirror_line(address) == mirror_clean_line(address), "mirror copy not rewritten after a recovered read");
    read_queue.push_back(address);
    wait_quiet();
  endtask

  task automatic test_errors();
    address_t address;
    int recovered_before;
    address_t lines_failing[5];
    int rewrites_before;
    reg_write(REG_IRQ_ENABLE, 32'h7);
    bring_up(2'd0);
    queue_writes(64, 64);
    wait_quiet();
    clear_counters();

    step("ingress single-bit errors, corrected and counted");
    for (int i = 0; i < 24; i++) begin
      line_t raw = random_line();
      int words = random.range(1, 3);
      for (int w = 0; w < words; w++) raw = damaged_line(raw, (i + 3 * w) % 8, 1);
      queue_write(pool_address(64), raw);
    end
    wait_quiet();
    check(reference.status_count[1] == 0 && reference.status_count[2] == 0, "corrected writes did not complete mirrored");
    expect_counters(reference.corrected_words, 0, 0, 0, 0, 0);
    reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after corrected writes");

    step("ingress double-bit errors, stored poisoned in both copies");
    for (int i = 0; i < 6; i++) begin
      line_t raw = damaged_line(random_line(), i % 8, 2);
      if (i % 2 == 1) raw = damaged_line(raw, (i + 4) % 8, 1);
      queue_write(address_t'('h4000 + i), raw);
    end
    wait_quiet();
    expect_counters(reference.corrected_words, 6, 0, 0, 0, 0);
    reg_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after poisoned writes");
    wait_cycles(4);
    check(irq, "irq low with a poisoned write enabled");
    reg_write(REG_IRQ_STATUS, 32'h2);
    wait_cycles(4);
    check(!irq, "irq high after IRQ_STATUS was cleared");

    step("reads of the poisoned lines fail on both copies");
    for (int i = 0; i < 6; i++) read_queue.push_back(address_t'('h4000 + i));
    wait_quiet();
    expect_counters(-1, 6, 6, 6, 0, 0);
    reg_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after poisoned reads");
    reg_write(REG_IRQ_STATUS, 32'h4);
    clear_counters();

    step("a local double-bit error, recovered from the mirror and rewritten");
    read_rewritten(PATH_LOCAL, 5, 3, 40);
    check(reference.status_count[1] == 1, "local double-bit error not recovered");
    expect_counters(-1, -1, 1, 0, 1, 0);

    step("a mirror double-bit error under policy 1");
    set_control(1, 1, 2'd1);
    read_rewritten(PATH_MIRROR, 2, 7, 8);
    expect_counters(-1, -1, 2, 0, 2, 0);

    step("both copies failing");
    address = pool_address(64);
    corrupt(PATH_MIRROR, address, 0, 1, 2);
    corrupt(PATH_LOCAL, address, 7, 60, 70);
    read_queue.push_back(address);
    wait_quiet();
    expect_counters(-1, -1, 3, 1, 2, 0);
    queue_write(address, random_line());
    wait_quiet();
    read_queue.push_back(address);
    wait_quiet();
    reg_write(REG_IRQ_STATUS, 32'h4);

    step("the partner not usable: no retry, status 2");
    set_control(1, 0, 2'd0);
    address = pool_address(64);
    corrupt(PATH_LOCAL, address, 1, 10, 11);
    read_queue.push_back(address);
    wait_quiet();
    expect_counters(-1, -1, 3, 2, 2, 0);
    queue_write(address, random_line());
    wait_quiet();
    set_control(1, 1, 2'd0);
    clear_counters();

    step("five failing reads at once, the fifth waits for a retry slot");
    hold_reads = 1;
    for (int i = 0; i < 5; i++) begin
      lines_failing[i] = address_t'('h1000 + 8 * i + 3);
      corrupt(PATH_LOCAL, lines_failing[i], i, 9, 33);
      read_queue.push_back(lines_failing[i]);
    end
    wait_for(mirror_reads_held, 4, 2000, "four retries at the mirror");
    wait_cycles(200);
    check(mirror_reads_held == 4, "more than four retries in flight");
    hold_reads = 0;
    release_held_reads = 1;
    wait_quiet();
    check(reference.status_count[1] >= 7, "five failing reads not all recovered");
    expect_counters(-1, -1, 5, 0, 5, 0);
    for (int i = 0; i < 5; i++) read_queue.push_back(lines_failing[i]);
    wait_quiet();
    clear_counters();

    step("every read index retried: 64 failing reads at once, most of them parked for a retry slot");
    begin
      address_t burst[64];
      int local_before = local_reads_seen;
      int recovered = reference.status_count[1];
      rewrites_before = local_rewrites_seen;
      local_hold_reads = 1;
      foreach (burst[i]) begin
        burst[i] = address_t'('h6000 + i);
        corrupt(PATH_LOCAL, burst[i], i % 4, 12, 50);
        read_queue.push_back(burst[i]);
      end
      wait_for(local_reads_seen, local_before + 64, 2000, "64 failing reads at the local controller");
      // clean reads behind them take the indices as they free, so new reads meet retries in the schedule
      queue_reads(64, 64);
      local_hold_reads = 0;
      wait_quiet();
      check(reference.status_count[1] == recovered + 64,
            $sformatf("%0d of 64 failing reads recovered", reference.status_count[1] - recovered));
      check(local_rewrites_seen == rewrites_before + 64,
            $sformatf("%0d rewrites for 64 recovered reads", local_rewrites_seen - rewrites_before));
      foreach (burst[i])
        check(local_line(burst[i]) == local_clean_line(burst[i]), $sformatf("local line %h not rewritten", burst[i]));
      expect_counters(-1, -1, 64, 0, 64, 0);
      clear_counters();
    end

    step("a full buffer with a local double-bit error: the rewrite uses its held-back entry");
    hold_acks = 1;
    queue_writes(270, 64, 'h5000);
    wait_for(mirror_acks_held, 252, 6000, "write buffer filling");
    wait_cycles(100);
    check(mirror_acks_held == 252, "write buffer took more than 252 writes");
    address = address_t'('h1000 + 7);
    corrupt(PATH_LOCAL, address, 3, 0, 71);
    rewrites_before = local_rewrites_seen;
    read_queue.push_back(address);
    wait_for(local_rewrites_seen, rewrites_before + 1, 3000, "rewrite with a full write buffer");
    wait_cycles(50);
    check(reference.reads_in_flight() == 0, "recovered read not answered with a full write buffer");
    hold_acks = 0;
    release_held_acks = 1;
    wait_quiet();
    expect_counters(-1, -1, 1, 0, 1, 0);
    clear_counters();

    step("a west write after the retry was issued cancels the rewrite");
    hold_reads = 1;
    address = address_t'('h1000 + 11);
    corrupt(PATH_LOCAL, address, 6, 20, 21);
    rewrites_before = local_rewrites_seen;
    read_queue.push_back(address);
    wait_for(mirror_reads_held, 1, 2000, "retry at the mirror");
    wait_cycles(20);
    queue_write(address, random_line());
    wait_for(writes_accepted, writes_accepted + 1, 2000, "cancelling write");
    wait_cycles(20);
    hold_reads = 0;
    release_held_reads = 1;
    wait_quiet();
    check(local_rewrites_seen == rewrites_before, "rewrite sent although a later write cancelled it");
    expect_counters(-1, -1, 1, 0, 0, 1);
    read_queue.push_back(address);
    wait_quiet();
    clear_counters();

    step("retry_cancel_window: the write lands as the failing line comes back");
    recovered_before = reference.status_count[1];
    for (int i = 0; i < 4; i++) begin
      int bad_before = local_bad_returns;
      address = address_t'('h1000 + 20 + i);
      corrupt(PATH_LOCAL, address, i, 30, 31);
      hold_reads = 1;
      read_queue.push_back(address);
      wait_for(local_bad_returns, bad_before + 1, 2000, "failing local line");
      wait_cycles(i);
      queue_write(address, random_line());
      wait_cycles(60);
      hold_reads = 0;
      release_held_reads = 1;
      wait_quiet();
      read_queue.push_back(address);
      wait_quiet();
    end
    check(reference.status_count[1] == recovered_before + 4, "retry_cancel_window: reads not recovered");
    expect_counters(-1, -1, 4, 0, -1, -1);
    begin
      logic [31:0] rewrites;
      logic [31:0] cancelled;
      reg_read(REG_REWRITES, rewrites);
      reg_read(REG_REWRITES_CANCELLED, cancelled);
      check(rewrites + cancelled == 4, $sformatf("retry_cancel_window: %0d rewrites and %0d cancelled for 4 retries",
                                                 rewrites, cancelled));
      check(rewrites == local_rewrites_seen - rewrites_before, "REWRITES differs from the rewrites seen");
    end
    check_copies();

    // Mirroring goes off for the rest of the run, so that lines complete at the rate of the local port.
    step("corrected-error threshold: crossings by steps of 1 to 4 words at thresholds 1 to 4");
    set_control(0, 0, 2'd0);
    for (int threshold = 1; threshold <= 4; threshold++) begin
      for (int size = 1; size <= 4; size++) begin
        int crossings = 0;
        reg_write(REG_INGRESS_CORRECTED, 32'd0);
        reg_write(REG_IRQ_STATUS, 32'h8);
        reg_write(REG_CE_THRESHOLD, threshold);
        while (reference.corrected_count < threshold + size) begin
          count_step(size);
          expect_threshold_state($sformatf("after a step of %0d to %0d at threshold %0d", size,
                                           reference.corrected_count, threshold), 0);
          if (reference.ce_status) begin
            crossings++;
            reg_write(REG_IRQ_STATUS, 32'h8);
          end
        end
        check(crossings == 1,
              $sformatf("steps of %0d at threshold %0d crossed %0d times", size, threshold, crossings));
      end
    end

    step("a clear of INGRESS_CORRECTED against a count, swept to find the cycle where they meet");
    find_meeting();

    step("full clears meeting 1 to 4 counted words at thresholds 1 to 4");
    for (int threshold = 1; threshold <= 4; threshold++)
      for (int words = 1; words <= 4; words++)
        sweep_clear("full clear", 8, threshold, 4'hF, words);

    step("clears of one byte, and a write with no strobe, meeting a count");
    for (int words = 1; words <= 4; words++) begin
      sweep_clear("clear of byte 0", 'h105, 'h102, 4'h1, words);
      sweep_clear("clear of byte 1", 'h105, 'h007, 4'h2, words);
      sweep_clear("write with no strobe", 2, 4, 4'h0, words);
    end

    step("a threshold write in the cycle of a count is compared with the old threshold");
    for (int words = 1; words <= 4; words++) begin
      sweep_threshold("threshold raised", 2, 2 + words, 3 + words, words);
      sweep_threshold("threshold lowered", 2, 3 + words, 2 + words, words);
    end

    step("a status clear in the counting cycle or the cycle after loses to the new crossing");
    for (int words = 1; words <= 4; words++) sweep_status_clear(4, words);

    step("threshold 0xFFFF, reached exactly and by saturation");
    reg_write(REG_CE_THRESHOLD, 32'hFFFF);
    reg_write(REG_INGRESS_CORRECTED, 32'd0);
    reg_write(REG_IRQ_STATUS, 32'h8);
    count_corrected('hFFFB);
    expect_threshold_state("just below 0xFFFF");
    for (int size = 1; size <= 4; size++) begin
      set_corrected_high('hFFFF - size);
      count_step(size);
      expect_threshold_state($sformatf("after a step of %0d to 0xFFFF", size), 0);
      if (size > 1) begin
        set_corrected_high('hFFFE);
        count_step(size);
        expect_threshold_state($sformatf("after a step of %0d from 0xFFFE, saturated", size), 0);
      end
      reg_write(REG_IRQ_STATUS, 32'h8);
      count_step(size);
      expect_threshold_state($sformatf("after a step of %0d at saturation", size), 0);
    end
    check(reference.corrected_count == 'hFFFF && !reference.ce_status,
          "threshold 0xFFFF: count not saturated with IRQ_STATUS[3] clear at the end");
    reg_write(REG_CE_THRESHOLD, 32'd0);
    clear_counters();
    check_copies();
  endtask

  task automatic test_link();
    bring_up(2'd0);
    reg_write(REG_IRQ_ENABLE, 32'h1);

    step("acknowledge-only frames with a single write in flight");
    for (int i = 0; i < 30; i++) begin
      queue_write(pool_address(64), random_line());
      wait_quiet(3000, "single write");
    end
    check(reference.status_count[0] == 30, "single writes not all mirrored");

    step("a bad CRC");
    link_fault("crc", 40, 60, CAUSE_CRC, 9'h001);
    recover_link();

    step("group sequence numbers that differ");
    link_fault("pairing", 40, 60, CAUSE_SEQUENCE, 9'h002);
    recover_link();

    step("a frame type that is not used");
    link_fault("type", 20, 40, CAUSE_TYPE, 9'h080);
    recover_link();

    step("an uncorrectable acknowledge word");
    link_fault("ack_word", 40, 40, CAUSE_ACK_WORD, 9'h100);
    recover_link();

    step("rx_fwd1 stopped in mid-traffic");
    queue_writes(120, 64);
    wait_cycles(100);
    stop_rx_clock[1] = 1;
    wait_link_failed(CAUSE_SILENCE, 9'h02E);
    wait_cycles(50);
    stop_rx_clock[1] = 0;
    recover_link();

    step("both rx clocks five times too fast: the only way from the pins to overflow the elastic buffers");
    flood_frames = 1;
    rx_period_ns[0] = period / 5.0;
    rx_period_ns[1] = period / 5.0;
    wait_link_failed(CAUSE_OVERFLOW0, 9'h00E);
    flood_frames = 0;
    rx_period_ns[0] = period;
    rx_period_ns[1] = period;
    wait_cycles(20);
    recover_link();

    step("a write frame dropped at the mirror, found by the age rule");
    reg_write(REG_AGE_PERIOD, 32'd64);
    reg_expect(REG_AGE_PERIOD, 32'd64, "AGE_PERIOD");
    drop_next_write = 1;
    queue_writes(10, 64);
    wait_link_failed(CAUSE_AGE, 9'h040, 1000);
    recover_link();

    step("the companion die silent on both groups");
    queue_writes(10, 64);
    wait_cycles(30);
    mirror_mute = 1;
    queue_writes(10, 64);
    wait_link_failed(CAUSE_AGE, 9'h040, 1000);
    mirror_mute = 0;
    recover_link();
    reg_write(REG_AGE_PERIOD, 32'd4096);

    step("training that never completes");
    set_control(0, 1, 2'd0);
    mirror_mute = 1;
    mirror_link_reset = 1;
    reg_write(REG_LINK_CONTROL, 32'h1);
    wait_cycles(100);
    reg_expect(REG_STATUS, 32'h2, "STATUS while training", 32'h7);
    wait_link_failed(CAUSE_TRAINING, 9'h010, 6000);
    mirror_mute = 0;
    recover_link();

    step("training frames with a bad CRC are never counted, so training fails");
    set_control(0, 1, 2'd0);
    corrupt_training_crc = 1;
    mirror_link_reset = 1;
    reg_write(REG_LINK_CONTROL, 32'h1);
    wait_link_failed(CAUSE_TRAINING, 9'h010, 6000);
    corrupt_training_crc = 0;
    recover_link();

    step("training through a lost half frame on each group and a skipped sequence number");
    drop_training_half[1] = 2;
    drop_training_half[0] = 6;
    skip_training_sequence = 9;
    mirror_link_reset = 1;
    reference.mode_change_begin();
    reg_write(REG_LINK_CONTROL, 32'h1);
    wait_link_up();
    reference.mode_change_end(1, 1, 1);
    check(drop_training_half[0] < 0 && drop_training_half[1] < 0 && skip_training_sequence < 0,
          "link up before every training disturbance was sent");
    reg_expect(REG_LINK_FAIL_CAUSE, 0, "LINK_FAIL_CAUSE after a disturbed training");
    queue_writes(40, 64);
    wait_quiet();

    step("credits returned beyond 15 saturate the count");
    surplus_credits = 6;
    for (int k = 0; k < 200 && surplus_credits != 0; k++) wait_cycles(1);
    check(surplus_credits == 0, "surplus credits never sent");
    wait_cycles(40);
    hold_credits = 1;
    begin
      int writes_before = mirror_writes_seen;
      queue_writes(30, 64);
      wait_cycles(400);
      check(mirror_writes_seen - writes_before == 15,
            $sformatf("%0d write frames sent on 15 credits and 6 surplus", mirror_writes_seen - writes_before));
    end
    hold_credits = 0;
    wait_quiet();
    closing_traffic(40, 0);
  endtask

  // random backpressure on every ready and gaps between requests, or none, with the credits that the mirror
  // grants at training
  task automatic backpressure(bit on);
    completion_ready_percent = on ? 60 : 100;
    response_ready_percent = on ? 50 : 100;
    local_write_ready_percent = on ? 60 : 100;
    local_read_ready_percent = on ? 50 : 100;
    write_gap_percent = on ? 20 : 0;
    beat_gap_percent = on ? 20 : 0;
    read_gap_percent = on ? 30 : 0;
    initial_credits = on ? 3 : 15;
    retrain_link();
  endtask

  task automatic test_backpressure();
    bring_up(2'd2);
    backpressure(1);
    for (int round = 0; round < 6; round++) begin
      hold_credits = (round % 2 == 1);
      queue_writes(150, 128);
      queue_reads(150, 128);
      wait_cycles(400);
      hold_credits = 0;
      wait_quiet(30000);
    end
    backpressure(0);

    step("west read backpressure for 200 cycles with mirror reads and sustained writes");
    set_control(1, 1, 2'd1);
    mirror_read_delay_min = 10;
    mirror_read_delay_max = 30;
    queue_writes(400, 256);
    wait_cycles(40);
    response_hold = 1;
    queue_reads(40, 256);
    wait_cycles(200);
    response_hold = 0;
    wait_quiet();
    reg_expect(REG_STATUS, 32'h1, "STATUS after west read backpressure", 32'h7);

    step("completions held for more than 1000 cycles with 250 writes committed");
    begin
      int count_before = reference.completions;
      completion_hold = 1;
      queue_writes(250, 256);
      wait_for(mirror_acks_sent, mirror_acks_sent + 250, 4000, "250 writes committed");
      wait_cycles(1100);
      check(reference.completions == count_before, "completion sent while wr_cpl_ready was low");
      completion_hold = 0;
      wait_quiet();
      check(reference.completions == count_before + 250, "held completions lost or duplicated");
    end

    step("mirror-lost completions while wr_cpl_ready is low");
    clear_counters();
    begin
      int count_before = reference.status_count[1];
      completion_hold = 1;
      hold_acks = 1;
      queue_writes(120, 256);
      wait_for(mirror_acks_held, 120, 4000, "writes waiting for the mirror");
      wait_cycles(50);
      set_control(0, 1, 2'd1);
      wait_cycles(1000);
      completion_hold = 0;
      wait_quiet();
      check(reference.status_count[1] == count_before + 120, "mirror-lost completions missing");
      hold_acks = 0;
      set_control(1, 0, 2'd1);
      release_held_acks = 1;
      wait_cycles(200);
      reg_expect(REG_COMMITS_DROPPED, 120, "COMMITS_DROPPED after stale acknowledges");
      resynchronize();
      set_control(1, 1, 2'd1);
    end
    check_copies();
  endtask

  // CONTROL cleared by a write, and offset cycles into it two writes queued (new_writes) or the held local
  // reads released
  task automatic clear_control_across(int offset, bit new_writes, bit link_up, string what);
    logic [1:0] response;
    bit aborted;
    reference.mode_change_begin();
    fork
      u_axi.write(REG_CONTROL, 32'h0, 4'hF, response, aborted);
      begin
        wait_cycles(offset);
        if (new_writes) queue_writes(2, 64);
        else local_hold_reads = 0;
      end
    join
    control_value = 0;
    wait_cycles(12);
    reference.mode_change_end(0, 0, link_up);
    wait_quiet(4000, what);
  endtask

  task automatic test_mirror_toggle();
    bring_up(2'd0);

    step("stale_ack_after_enable (DR-6): acknowledges held across a clear, two reuses and a set");
    clear_counters();
    hold_acks = 1;
    ack_delay_min = 2;
    ack_delay_max = 2;
    begin
      int first = reference.writes.size();
      int statuses_before;
      queue_writes(20, 64);
      wait_for(mirror_acks_held, 20, 2000, "acknowledges held");
      wait_cycles(40);
      set_control(0, 1, 2'd0);
      wait_quiet();
      check(reference.status_count[1] == 20, "writes waiting for the mirror did not complete local only");
      queue_writes(2 * RING_ENTRIES - 20, 64);
      wait_quiet();
      set_control(1, 0, 2'd0);
      reg_expect(REG_STATUS, {24'd0, reference.epoch, 4'd0}, "STATUS mirror_epoch", 32'hF0);
      statuses_before = reference.status_count[0];
      queue_writes(20, 64);
      wait_for(mirror_acks_held, 40, 2000, "new writes waiting in the reused entries");
      for (int i = 0; i < 20; i++)
        check(reference.writes[first + i].slot == reference.writes[first + 2 * RING_ENTRIES + i].slot,
              $sformatf("write %0d did not reuse entry and generation %h", i, reference.writes[first + i].slot));
      hold_acks = 0;
      release_held_acks = 1;
      wait_quiet();
      reg_expect(REG_COMMITS_DROPPED, 20, "COMMITS_DROPPED after stale acknowledges");
      check(reference.status_count[0] == statuses_before + 20, "reused entries did not complete mirrored");
    end

    step("epoch_wrap: an acknowledge held over fifteen enables");
    clear_counters();
    hold_acks = 1;
    begin
      int first = reference.writes.size();
      queue_writes(1, 64);
      wait_for(mirror_acks_held, 1, 2000, "acknowledge held");
      wait_cycles(20);
      for (int enables = 0; enables < 15; enables++) begin
        set_control(0, 0, 2'd0);
        if (enables == 14) begin
          queue_writes(2 * RING_ENTRIES - 1, 64);
          wait_quiet();
        end
        set_control(1, 0, 2'd0);
      end
      queue_writes(1, 64);
      wait_for(mirror_acks_held, 2, 2000, "new write in the reused entry");
      check(reference.writes[first].slot == reference.writes[first + 2 * RING_ENTRIES].slot,
            "epoch_wrap: the entry was not reused with its generation");
      hold_acks = 0;
      release_held_acks = 1;
      wait_quiet();
      reg_expect(REG_COMMITS_DROPPED, 1, "COMMITS_DROPPED after an acknowledge fifteen epochs old");
      check(reference.writes[first + 2 * RING_ENTRIES].mirror_acked, "epoch_wrap: new write not mirrored");
    end
    ack_delay_min = 1;
    ack_delay_max = 10;
    resynchronize();
    set_control(1, 1, 2'd0);

    step("clear_in_alloc_cycle: mirroring cleared in the cycle a write takes its entry, link failed");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    link_fault("crc", 10, 30, CAUSE_CRC, 9'h001);
    set_control(0, 1, 2'd0);
    wait_quiet(4000, "writes of the failed link");
    for (int offset = 0; offset < 10; offset++) begin
      set_control(1, 0, 2'd0);
      clear_control_across(offset, 1, 0, "write allocated as mirroring was cleared");
    end
    recover_link();

    step("mirroring off clears mirror_in_sync");
    set_control(0, 1, 2'd0);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after mirroring off");
    set_control(1, 1, 2'd0);

    step("(a) reads outstanding at the mirror when mirroring goes off");
    set_control(1, 1, 2'd1);
    hold_reads = 1;
    queue_reads(10, 64);
    wait_for(mirror_reads_held, 4, 2000, "reads held at the mirror");
    wait_cycles(50);
    check(mirror_reads_held == 4, "more mirror reads in flight than read return slots");
    set_control(0, 1, 2'd1);
    wait_quiet(4000, "reads reissued to the local copy");

    step("a retry whose partner is the mirror ends poisoned");
    set_control(1, 1, 2'd0);
    begin
      address_t address = pool_address(64);
      int held = mirror_reads_held;
      corrupt(PATH_LOCAL, address, 4, 4, 5);
      read_queue.push_back(address);
      wait_for(mirror_reads_held, held + 1, 2000, "retry held at the mirror");
      set_control(0, 1, 2'd0);
      wait_quiet(4000, "retry ended by mirroring off");
      check(reference.status_count[2] == 1, "retry with the mirror gone did not end poisoned");
      queue_write(address, random_line());
      wait_quiet();
    end

    step("late returns with the old epoch are dropped");
    late_reads_garbled = 1;
    hold_reads = 0;
    resume_mirroring(2'd1);
    release_held_reads = 1;
    queue_reads(20, 64);
    wait_quiet();
    late_reads_garbled = 0;

    step("mirroring cleared as a failing local read is decided, at each offset");
    set_control(1, 1, 2'd0);
    for (int offset = 0; offset < 16; offset++) begin
      address_t address = address_t'('h8000 + offset);
      int local_before = local_reads_seen;
      corrupt(PATH_LOCAL, address, offset % 4, 7, 9);
      local_hold_reads = 1;
      read_queue.push_back(address);
      wait_for(local_reads_seen, local_before + 1, 500, "failing read at the local controller");
      clear_control_across(offset, 0, 1, "failing read as mirroring was cleared");
      set_control(1, 0, 2'd0);
      set_control(1, 1, 2'd0);
    end

    step("random toggling with traffic in flight");
    for (int round = 0; round < 8; round++) begin
      queue_writes(60, 64);
      queue_reads(40, 64);
      wait_cycles(random.range(20, 150));
      set_control(round % 2, round % 2 == 0, 2'(round % 4));
      wait_quiet();
      if (round % 2 == 1) resume_mirroring(2'(round % 4));
    end
    check_copies();
  endtask

  task automatic reset_recovery(logic [1:0] policy);
    reg_expect(REG_CONTROL, 0, "CONTROL after core reset");
    reg_expect(REG_STATUS, 0, "STATUS epoch after core reset", 32'h1F0);
    reference.mode_change_begin();
    reference.mode_change_end(0, 0, 0);
    wait_link_up();
    resume_mirroring(policy);
  endtask

  task automatic first_transfer_after_reset(int length);
    first_write_edge = -1;
    first_read_edge = -1;
    watch_released = 0;
    watch_first_transfer = 1;
    core_reset(length, 1);
    wait_cycles(12);
    watch_first_transfer = 0;
    check(first_write_edge == 6, $sformatf("first write after core reset accepted at edge %0d, expected 6",
                                           first_write_edge));
    check(first_read_edge == 6, $sformatf("first read after core reset accepted at edge %0d, expected 6",
                                          first_read_edge));
  endtask

  task automatic test_core_reset();
    bring_up(2'd2);
    for (int round = 0; round < 3; round++) begin
      local_read_delay_min = 20;
      local_read_delay_max = 40;
      mirror_read_delay_min = 20;
      mirror_read_delay_max = 40;
      commit_delay_max = 30;
      queue_writes(200, 64);
      queue_reads(80, 64);
      wait_cycles(300 + 37 * round);
      check(reference.reads_in_flight() > 0 && reference.writes_in_flight() > 0,
            "core reset test: nothing outstanding at the reset");
      write_queue.delete();
      read_queue.delete();
      first_transfer_after_reset(16 + 7 * round);
      local_read_delay_min = 2;
      local_read_delay_max = 12;
      mirror_read_delay_min = 2;
      mirror_read_delay_max = 16;
      commit_delay_max = 8;
      wait_quiet(6000, "first transfers after core reset");
      reset_recovery(2'(round + 1));
      closing_traffic(150, 100);
    end

    // irq is sampled a fifth of a cycle after each core edge from the fall of core_rst_n. The logic runs on
    // to edge 5, where the reset clears IRQ_STATUS, and irq falls at the first cfg_clk edge after it: edge 6
    // when core_rst_n falls after a cfg_clk edge, else edge 7.
    step("core reset in mid-count: threshold, count and IRQ_STATUS[3] cleared, IRQ_ENABLE kept");
    for (int phase = 0; phase < 2; phase++) begin
      int irq_fall = 0;
      bit after_cfg_edge = 0;
      logic [31:0] data;
      reg_write(REG_IRQ_ENABLE, 32'h8);
      reg_write(REG_INGRESS_CORRECTED, 32'd0);
      reg_write(REG_CE_THRESHOLD, 32'd4);
      count_corrected(4);
      reg_write(REG_CE_THRESHOLD, 32'd40);
      wait_cycles(4);
      check(irq, "irq low before the core reset");
      for (int i = 0; i < 16; i++) queue_write(pool_address(64), corrected_line(2, 2));
      wait_cycles(30);
      @(posedge cfg_clk);
      wait_cycles(phase);
      fork
        core_reset(16);
        begin
          @(negedge core_rst_n);
          after_cfg_edge = cfg_clk;
          for (int edge_number = 1; edge_number <= 16; edge_number++) begin
            @(posedge core_clk);
            #(0.2 * period);
            if (!irq && irq_fall == 0) irq_fall = edge_number;
          end
          write_queue.delete();
          read_queue.delete();
        end
        begin
          @(posedge core_rst_n);
          reg_read(REG_CE_THRESHOLD, data);
          check(data == 0, $sformatf("CE_THRESHOLD reads %h right after a core reset", data));
          reg_write(REG_CE_THRESHOLD, 32'd6);
        end
      join
      $display("irq fell at edge %0d after core_rst_n, which fell after a core_clk edge %0s cfg_clk", irq_fall,
               after_cfg_edge ? "with" : "without");
      check(irq_fall == (after_cfg_edge ? 6 : 7), $sformatf("irq fell at edge %0d of a core reset", irq_fall));
      reg_expect(REG_CE_THRESHOLD, 6, "CE_THRESHOLD written right after a core reset");
      reg_expect(REG_IRQ_ENABLE, 32'h8, "IRQ_ENABLE after a core reset");
      reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after a core reset");
      reg_expect(REG_INGRESS_CORRECTED, 0, "INGRESS_CORRECTED after a core reset");
      check(!irq, "irq high after a core reset");
      wait_quiet(6000, "traffic after a core reset in mid-count");
      reset_recovery(2'd1);
      count_corrected(6);
      expect_threshold_state("after a core reset and a new crossing");
      wait_cycles(4);
      check(irq, "irq low after a crossing that follows a core reset");
      reg_write(REG_IRQ_STATUS, 32'h8);
      reg_write(REG_IRQ_ENABLE, 32'h0);
      reg_write(REG_CE_THRESHOLD, 32'd0);
    end
    closing_traffic(100, 60);
  endtask

  task automatic test_cfg_reset();
    real offsets[6] = '{0.1, 0.3, 1.1, 1.4, 0.6, 1.9};
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    bring_up(2'd3);
    for (int round = 0; round < 6; round++) begin
      int completions_before;
      reg_write(REG_IRQ_ENABLE, 32'h5);
      reg_write(REG_AGE_PERIOD, 32'd3000);
      queue_writes(200, 64);
      queue_reads(100, 64);
      wait_cycles(150);
      completions_before = reference.completions;
      cfg_reset(8, offsets[round] * period);
      u_axi.read(REG_CONTROL, data, response, aborted);
      check(!aborted && response == RESP_OKAY && data == control_value,
            $sformatf("CONTROL read right after cfg reset gave %h", data));
      reg_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after cfg reset");
      reg_expect(REG_AGE_PERIOD, 4096, "AGE_PERIOD after cfg reset");
      reg_expect(REG_STATUS, 32'h1, "STATUS after cfg reset", 32'h107);
      check(!irq, "irq high after cfg reset");
      wait_quiet();
      check(reference.completions > completions_before + 100, "traffic stopped by a cfg reset");
    end

    step("(d) a control write during a core reset waits for its end");
    queue_writes(60, 64);
    wait_cycles(50);
    fork
      core_reset(30);
      begin
        logic [1:0] write_response;
        bit write_aborted;
        wait_cycles(10);
        reg_expect(REG_STATUS, 32'h100, "STATUS in core reset", 32'h100);
        u_axi.write(REG_CONTROL, 32'h6, 4'hF, write_response, write_aborted);
        check(core_rst_n, "control write finished during core reset");
        check(!write_aborted && write_response == RESP_OKAY, "control write after core reset failed");
      end
    join
    write_queue.delete();
    read_queue.delete();
    wait_cycles(40);
    // written as 0x6: mirror_in_sync is dropped because mirror_enable is 0
    control_value = 32'h4;
    reg_expect(REG_CONTROL, 32'h4, "CONTROL written across a core reset");
    reference.mode_change_begin();
    reference.mode_change_end(0, 1, 0);
    wait_quiet(6000, "writes after core reset");
    wait_link_up();
    resume_mirroring(2'd3);
    closing_traffic(100, 60);

    step("cfg reset in mid-count: IRQ_ENABLE[3] and irq cleared, threshold, count and IRQ_STATUS[3] go on");
    begin
      logic [31:0] data;
      logic [1:0] response;
      bit aborted;
      int lines_before;
      int lines_after;
      reg_write(REG_INGRESS_CORRECTED, 32'd0);
      reg_write(REG_IRQ_STATUS, 32'h8);
      reg_write(REG_CE_THRESHOLD, 32'd24);
      reg_write(REG_IRQ_ENABLE, 32'h8);
      lines_before = writes_accepted;
      for (int i = 0; i < 12; i++) queue_write(pool_address(64), corrected_line(2, 2));
      wait_cycles(16);
      lines_after = writes_accepted;
      cfg_reset(8, 0.3 * period);
      $display("cfg reset from %0d to %0d corrected lines", lines_after - lines_before,
               writes_accepted - lines_before);
      check(lines_after - lines_before <= 5 && writes_accepted - lines_before >= 7,
            "the sixth line, which crosses the threshold, was not counted inside the cfg reset");
      u_axi.read(REG_CE_THRESHOLD, data, response, aborted);
      check(!aborted && response == RESP_OKAY && data == 24,
            $sformatf("CE_THRESHOLD read right after cfg reset gave %h", data));
      reg_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after cfg reset in mid-count");
      check(!irq, "irq high after cfg reset in mid-count");
      wait_quiet();
      expect_threshold_state("after a cfg reset in mid-count");
      check(reference.ce_status, "no crossing counted across the cfg reset");
      check(!irq, "irq high with IRQ_ENABLE cleared by the cfg reset");
      reg_write(REG_IRQ_ENABLE, 32'h8);
      wait_cycles(4);
      check(irq, "irq low with IRQ_STATUS[3] kept across a cfg reset and enabled again");
      reg_write(REG_IRQ_STATUS, 32'h8);
      wait_cycles(4);
      check(!irq, "irq high after IRQ_STATUS[3] was cleared");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      reg_write(REG_CE_THRESHOLD, 32'd0);
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bring_up(2'd2);

    step("random traffic, then each reset alone and both together at their minimum lengths");
    for (int round = 0; round < 4; round++) begin
      queue_writes(120, 64);
      queue_reads(60, 64);
      wait_cycles(random.range(50, 250));
      case (round)
        0: core_reset(16);
        1: cfg_reset(8, 0.1 * period);
        2: fork
             core_reset(16);
             cfg_reset(8, 0.5 * period);
           join
        default: fork
             core_reset(16);
             begin
               wait_cycles(9);
               cfg_reset(8, 1.1 * period);
             end
           join
      endcase
      write_queue.delete();
      read_queue.delete();
      wait_quiet(6000, "traffic after reset");
      if (round != 1) reset_recovery(2'd2);
      else reg_expect(REG_CONTROL, control_value, "CONTROL after cfg reset");
      queue_writes(60, 64);
      queue_reads(30, 64);
      wait_quiet();
    end

    step("core reset in each cycle of a control write");
    for (int offset = 0; offset < 12; offset++) begin
      logic [1:0] response;
      bit aborted;
      fork
        u_axi.write(REG_CONTROL, 32'hB, 4'hF, response, aborted);
        begin
          wait_cycles(offset);
          core_reset(16);
        end
      join
      wait_cycles(10);
      reg_read(REG_CONTROL, data);
      check(data == 0 || data == 32'hB, $sformatf("CONTROL %h after a core reset across its write", data));
      control_value = data;
      reg_write(REG_CONTROL, 0);
      control_value = 0;
    end
    reference.mode_change_begin();
    reference.mode_change_end(0, 0, 0);
    reg_read(REG_STATUS, data);
    reference.epoch = data[7:4];
    wait_link_up();

    step("cfg reset in each cycle of a control write");
    set_control(1, 1, 2'd0);
    for (int offset = 0; offset < 10; offset++) begin
      logic [1:0] response;
      bit aborted;
      logic [31:0] old_value = control_value;
      logic [31:0] new_value = {28'd0, 2'(offset % 4), 2'b11};
      reference.mode_change_begin();
      queue_writes(20, 64);
      fork
        u_axi.write(REG_CONTROL, new_value, 4'hF, response, aborted);
        begin
          #(period * (offset + 0.13));
          cfg_rst_n = 0;
          #(16.0 * period);
          cfg_rst_n = 1;
        end
      join
      wait_cycles(10);
      reg_read(REG_CONTROL, data);
      check(data == old_value || data == new_value, $sformatf("CONTROL %h after a cfg reset across its write", data));
      control_value = data;
      reference.mode_change_end(1, 1, 1);
      reference.policy = int'(data[3:2]);
      wait_quiet();
    end

    step("core reset in each cycle of an elastic-buffer crossing");
    for (int offset = 0; offset < 8; offset++) begin
      queue_writes(30, 64);
      wait_for(mirror_acks_sent, mirror_acks_sent + 5, 2000, "acknowledges on the link");
      do @(posedge rx_fwd0); while (!mrx0_cmd[7]);
      wait_cycles(offset);
      core_reset(16);
      write_queue.delete();
      read_queue.delete();
      wait_quiet(6000, "traffic after reset");
      reset_recovery(2'd0);
    end
    closing_traffic(100, 60);

    step("both resets together in mid-count: threshold, count, IRQ_STATUS[3], IRQ_ENABLE[3] and irq cleared");
    begin
      logic [1:0] response;
      bit aborted;
      reg_write(REG_IRQ_ENABLE, 32'h8);
      reg_write(REG_INGRESS_CORRECTED, 32'd0);
      reg_write(REG_CE_THRESHOLD, 32'd4);
      count_corrected(4);
      reg_write(REG_CE_THRESHOLD, 32'd40);
      wait_cycles(4);
      check(irq, "irq low before both resets");
      for (int i = 0; i < 16; i++) queue_write(pool_address(64), corrected_line(2, 2));
      wait_cycles(30);
      fork
        core_reset(16);
        cfg_reset(8, 0.5 * period);
        begin
          wait_cycles(10);
          write_queue.delete();
          read_queue.delete();
        end
      join
      u_axi.read(REG_CE_THRESHOLD, data, response, aborted);
      check(!aborted && response == RESP_OKAY && data == 0,
            $sformatf("CE_THRESHOLD read right after both resets gave %h", data));
      check(!irq, "irq high after both resets");
      reg_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after both resets");
      reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after both resets");
      reg_expect(REG_INGRESS_CORRECTED, 0, "INGRESS_CORRECTED after both resets");
      wait_quiet(6000, "traffic after both resets");
      reset_recovery(2'd2);
      reg_write(REG_CE_THRESHOLD, 32'd3);
      count_corrected(3);
      expect_threshold_state("after both resets and a new crossing");
      wait_cycles(4);
      check(!irq, "irq high with IRQ_ENABLE cleared by the cfg reset");
      reg_write(REG_IRQ_STATUS, 32'h8);
      reg_write(REG_CE_THRESHOLD, 32'd0);
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;

    step("reset values");
    reg_expect(REG_ID, 32'h4D574431, "ID");
    reg_expect(REG_CONTROL, 0, "CONTROL reset value");
    reg_expect(REG_LINK_CONTROL, 0, "LINK_CONTROL");
    reg_expect(REG_LINK_FAIL_CAUSE, 0, "LINK_FAIL_CAUSE reset value");
    reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS reset value");
    reg_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE reset value");
    reg_expect(REG_AGE_PERIOD, 4096, "AGE_PERIOD reset value");
    for (logic [11:0] address = REG_COMMITS_DROPPED; address <= REG_REWRITES_CANCELLED; address += 4)
      reg_expect(address, 0, $sformatf("counter %h reset value", address));
    reg_expect(REG_CE_THRESHOLD, 0, "CE_THRESHOLD reset value");
    reg_expect(REG_STATUS, 0, "STATUS epoch and reset bit", 32'h1F4);
    wait_link_up();
    reg_expect(REG_STATUS, 32'h1, "STATUS with the link up", 32'h1F7);

    step("read-only and write-only registers");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'h4D574431, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h1, "STATUS after a write", 32'hFFFF_FFFF);

    step("CONTROL bits and strobes");
    reference.mode_change_begin();
    reg_write(REG_CONTROL, 32'hFFFF_FFF0);
    reg_expect(REG_CONTROL, 0, "CONTROL unused bits");
    reg_write(REG_CONTROL, 32'h0000_000D, 4'h0);
    reg_expect(REG_CONTROL, 0, "CONTROL after a write with no strobe");
    reg_write(REG_CONTROL, 32'h0000_000D, 4'hE);
    reg_expect(REG_CONTROL, 0, "CONTROL after a write without byte 0");
    reference.epoch = reference.epoch + 1;
    reg_write(REG_CONTROL, 32'h0000_000D, 4'h1);
    reg_expect(REG_CONTROL, 32'hD, "CONTROL");
    reg_expect(REG_STATUS, 32'h10, "STATUS epoch after mirroring on", 32'hF0);
    reg_write(REG_CONTROL + 12'h1, 32'h0000_0003);
    reg_expect(REG_CONTROL + 12'h3, 32'h3, "CONTROL by an address with bits 1:0 set");
    control_value = 32'h3;
    reference.mode_change_end(1, 1, 1);
    reference.policy = 0;
    reference.policy_known = 1;

    step("IRQ_ENABLE and AGE_PERIOD");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE");
    reg_write(REG_AGE_PERIOD, 32'hFFFF_FFFF);
    reg_expect(REG_AGE_PERIOD, 32'hFFFF, "AGE_PERIOD all ones");
    reg_write(REG_AGE_PERIOD, 32'd5);
    reg_expect(REG_AGE_PERIOD, 32'd16, "AGE_PERIOD below 16");
    reg_write(REG_AGE_PERIOD, 32'd17);
    reg_expect(REG_AGE_PERIOD, 32'd17, "AGE_PERIOD 17");
    reg_write(REG_AGE_PERIOD, 32'h0000_1234);
    reg_write(REG_AGE_PERIOD, 32'h0000_AB00, 4'h2);
    reg_expect(REG_AGE_PERIOD, 32'hAB34, "AGE_PERIOD after a byte 1 write");
    reg_write(REG_AGE_PERIOD, 32'h0000_00CD, 4'h1);
    reg_expect(REG_AGE_PERIOD, 32'hABCD, "AGE_PERIOD after a byte 0 write");
    reg_write(REG_AGE_PERIOD, 32'd4096);

    step("CE_THRESHOLD bits and strobes");
    reg_write(REG_CE_THRESHOLD, 32'hFFFF_FFFF);
    reg_expect(REG_CE_THRESHOLD, 32'hFFFF, "CE_THRESHOLD all ones");
    reg_write(REG_CE_THRESHOLD, 32'h0000_1234);
    reg_write(REG_CE_THRESHOLD, 32'h0000_AB00, 4'h2);
    reg_expect(REG_CE_THRESHOLD, 32'hAB34, "CE_THRESHOLD after a byte 1 write");
    reg_write(REG_CE_THRESHOLD, 32'h0000_00CD, 4'h1);
    reg_expect(REG_CE_THRESHOLD, 32'hABCD, "CE_THRESHOLD after a byte 0 write");
    reg_write(REG_CE_THRESHOLD, 32'h5555_0000, 4'hC);
    reg_write(REG_CE_THRESHOLD, 32'h0, 4'h0);
    reg_expect(REG_CE_THRESHOLD, 32'hABCD, "CE_THRESHOLD after writes of no byte it has");
    reg_expect(REG_CE_THRESHOLD + 12'h3, 32'hABCD, "CE_THRESHOLD by an address with bits 1:0 set");
    reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after threshold writes");

    step("unused addresses, from 0x040");
    for (int k = 0; k < 5; k++) begin
      logic [11:0] address = (k == 0) ? 12'h040 : (k == 1) ? 12'h044 : (k == 2) ? 12'h100 : (k == 3) ? 12'h800 : 12'hFFC;
      reg_read(address, data, RESP_SLVERR);
      check(data == 0, $sformatf("read of unused address %h returned %h", address, data));
      reg_write(address, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    end
    reg_read(REG_CE_THRESHOLD, data, RESP_OKAY);
    reg_write(REG_CE_THRESHOLD + 12'h3, 32'h0, 4'hF, RESP_OKAY);
    reg_expect(REG_CE_THRESHOLD, 0, "CE_THRESHOLD after a write by an address with bits 1:0 set");
    reg_expect(REG_CONTROL, 32'h3, "CONTROL after writes to unused addresses");

    step("counters count, clear on any write, and saturate");
    for (int i = 0; i < 3; i++) queue_write(pool_address(64), damaged_line(random_line(), i, 1));
    queue_write(pool_address(64), damaged_line(random_line(), 2, 2));
    wait_quiet();
    reg_expect(REG_INGRESS_CORRECTED, 3, "INGRESS_CORRECTED");
    reg_expect(REG_INGRESS_POISONED, 1, "INGRESS_POISONED");
    reg_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after a poisoned write");
    check(irq, "irq low with a poisoned write enabled");
    reg_write(REG_IRQ_ENABLE, 32'h5);
    wait_cycles(4);
    check(!irq, "irq high with its enable cleared");
    reg_write(REG_IRQ_STATUS, 32'h5);
    reg_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after clearing other bits");
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after W1C");
    reg_write(REG_INGRESS_CORRECTED, 32'h1234);
    reg_expect(REG_INGRESS_CORRECTED, 0, "INGRESS_CORRECTED after a write");
    reg_write(REG_INGRESS_POISONED, 0);
    reg_expect(REG_INGRESS_POISONED, 0, "INGRESS_POISONED after a write");

    step("corrected-error threshold: 0 never sets, and writes alone never set IRQ_STATUS[3]");
    count_corrected(5);
    count_step(4);
    expect_threshold_state("counted with threshold 0");
    reg_write(REG_INGRESS_CORRECTED, 32'd0);
    count_corrected(5);
    reg_write(REG_CE_THRESHOLD, 32'd3);
    expect_threshold_state("after a threshold written below the count");
    reg_write(REG_CE_THRESHOLD, 32'd5);
    expect_threshold_state("after a threshold written at the count");
    count_step(2);
    expect_threshold_state("counted on from above the threshold");
    reg_write(REG_INGRESS_CORRECTED, 32'd0);
    expect_threshold_state("after a clear of INGRESS_CORRECTED");
    check(reference.ce_status == 0, "IRQ_STATUS[3] expected clear before re-arming");

    step("re-armed by a counter clear, and by a threshold raised above the count");
    count_step(4);
    count_step(1);
    expect_threshold_state("crossing 5 after the clear");
    check(reference.ce_status == 1, "IRQ_STATUS[3] expected set after re-arming");
    reg_write(REG_IRQ_STATUS, 32'h8, 4'h2);
    expect_threshold_state("after a status clear without byte 0");
    reg_write(REG_IRQ_STATUS, 32'h8);
    reg_write(REG_CE_THRESHOLD, 32'd9);
    count_step(3);
    expect_threshold_state("below a raised threshold");
    count_step(1);
    expect_threshold_state("crossing a raised threshold");

    step("IRQ_ENABLE[3] masks irq");
    reg_write(REG_IRQ_ENABLE, 32'h7);
    wait_cycles(4);
    check(!irq, "irq high from IRQ_STATUS[3] without its enable");
    reg_write(REG_IRQ_ENABLE, 32'h8);
    wait_cycles(4);
    check(irq, "irq low with IRQ_STATUS[3] and its enable set");
    reg_write(REG_IRQ_ENABLE, 32'h0, 4'hE);
    reg_expect(REG_IRQ_ENABLE, 32'h8, "IRQ_ENABLE after a write without byte 0");
    reg_write(REG_IRQ_STATUS, 32'h7);
    wait_cycles(4);
    check(irq, "irq low after a status clear of the other bits");
    reg_write(REG_IRQ_STATUS, 32'h8);
    wait_cycles(4);
    check(!irq, "irq high after IRQ_STATUS[3] was cleared");
    reg_write(REG_INGRESS_CORRECTED, 32'd0);
    count_corrected(9);
    wait_cycles(4);
    check(irq, "irq low after a new crossing");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    wait_cycles(4);
    check(!irq, "irq high with IRQ_ENABLE cleared");
    expect_threshold_state("at the end of the threshold steps");
    reg_write(REG_IRQ_STATUS, 32'h8);
    reg_write(REG_CE_THRESHOLD, 32'd0);
    reg_write(REG_INGRESS_CORRECTED, 32'd0);
    reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after the threshold steps");

    step("mismatching commits are dropped and counted, up to saturation");
    begin
      int first = reference.writes.size();
      local_hold_commits = 1;
      queue_write(pool_address(64), random_line());
      while (!(reference.writes.size() > first && reference.writes[first].slot_known)) wait_cycles(1);
      wait_cycles(20);
      for (int i = 0; i < 3; i++) injected_commits.push_back({reference.writes[first].tag,
                                                              ~reference.writes[first].slot[8],
                                                              reference.writes[first].slot[7:0]});
      wait_cycles(20);
      reg_expect(REG_COMMITS_DROPPED, 3, "COMMITS_DROPPED");
      check(reference.writes_in_flight() == 1, "a mismatching commit completed a write");
      for (int i = 0; i < 65540; i++) injected_commits.push_back({reference.writes[first].tag,
                                                                  ~reference.writes[first].slot[8],
                                                                  reference.writes[first].slot[7:0]});
      while (injected_commits.size() != 0) wait_cycles(1);
      wait_cycles(20);
      reg_expect(REG_COMMITS_DROPPED, 32'hFFFF, "COMMITS_DROPPED saturated");
      local_hold_commits = 0;
      wait_quiet();
      reg_write(REG_COMMITS_DROPPED, 32'hFFFF_FFFF);
      reg_expect(REG_COMMITS_DROPPED, 0, "COMMITS_DROPPED after a write");
    end

    step("LINK_FAIL_CAUSE is write-one-to-clear, LINK_CONTROL retrains");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    link_fault("crc", 10, 0, CAUSE_CRC, 9'h001);
    reg_write(REG_LINK_FAIL_CAUSE, 32'h0);
    reg_expect(REG_LINK_FAIL_CAUSE, 32'h1, "LINK_FAIL_CAUSE after writing 0");
    recover_link();
    reg_expect(REG_LINK_CONTROL, 0, "LINK_CONTROL reads 0");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE cleared");
    queue_writes(20, 64);
    queue_reads(20, 64);
    wait_quiet();
  endtask

  // The link state once a reset or retrain has settled: up, or failed, with LINK_FAIL_CAUSE
  task automatic wait_trained(output bit up, output logic [31:0] causes, input int timeout = 6000);
    logic [31:0] status;
    longint start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[0] || status[2] || cycle - start > timeout) break;
      wait_cycles(10);
    end
    up = status[0];
    reg_read(REG_LINK_FAIL_CAUSE, causes);
  endtask

  // software recovery of a link that failed with mirroring off
  task automatic retrain_failed(logic [31:0] causes);
    reg_write(REG_LINK_FAIL_CAUSE, causes);
    reg_write(REG_IRQ_STATUS, 32'h1);
    mirror_link_reset = 1;
    reg_write(REG_LINK_CONTROL, 32'h1);
    wait_link_up();
  endtask

  task automatic test_slow_credits();
    int first;
    int mirrored_before;
    int most_in_flight = 0;
    logic [31:0] status;
    logic [31:0] causes;
    longint start;
    bring_up(2'd1);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_AGE_PERIOD, 32'd1024);

    step("1,000 back-to-back writes, each credit returned with its acknowledge 100 to 120 cycles late");
    ack_delay_min = 100;
    ack_delay_max = 120;
    credit_with_answer = 1;
    first = reference.writes.size();
    mirrored_before = reference.status_count[0];
    queue_writes(1000, 4096);
    start = cycle;
    forever begin
      wait_cycles(50);
      if (reference.writes_in_flight() > most_in_flight) most_in_flight = reference.writes_in_flight();
      reg_read(REG_STATUS, status);
      if (status[2] || reference.status_count[0] - mirrored_before >= 1000 || cycle - start > 20000) break;
    end
    credit_with_answer = 0;
    ack_delay_min = 1;
    ack_delay_max = 10;
    if (status[2]) begin
      reg_read(REG_LINK_FAIL_CAUSE, causes);
      reference.fail($sformatf("slow credits: link failed with LINK_FAIL_CAUSE %h after %0d cycles, %0d of %s",
                               causes, cycle - start, reference.status_count[0] - mirrored_before,
                               "1000 writes completed mirrored"));
      reference.mode_change_begin();
      reference.link_up = 0;
      recover_link(2'd1);
    end else begin
      longint done[$];
      real cycles_per_write;
      wait_quiet(4000, "slow-credit writes");
      check(reference.status_count[0] - mirrored_before == 1000,
            $sformatf("slow credits: %0d of 1000 writes completed mirrored",
                      reference.status_count[0] - mirrored_before));
      for (int i = first; i < first + 1000; i++) done.push_back(reference.writes[i].completed_cycle);
      done.sort();
      cycles_per_write = real'(done[899] - done[199]) / 700.0;
      $display("slow credits: %0.2f cycles per write, up to %0d writes in flight", cycles_per_write, most_in_flight);
      check(most_in_flight >= 240, $sformatf("slow credits: write buffer never full (%0d writes in flight)",
                                             most_in_flight));
      check(cycles_per_write > 7.0 && cycles_per_write < 11.0,
            $sformatf("slow credits: %0.2f cycles per write, expected about 9", cycles_per_write));
      reg_expect(REG_LINK_FAIL_CAUSE, 0, "LINK_FAIL_CAUSE after slow credits");
      reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after slow credits", 32'h1);
    end

    // The 15 writes take every credit, so the read frame waits for a credit across two age ticks.
    step("four mirror reads behind 15 writes whose credits come back 2,300 cycles late");
    wait_quiet();
    wait_cycles(100);
    credit_delay_min = 2300;
    credit_delay_max = 2400;
    begin
      int responses_before = reference.responses;
      int mirror_before = mirror_reads_seen;
      int writes_before = mirror_writes_seen;
      longint first_mirror_read = 0;
      queue_writes(15, 64, 'h7000);
      wait_for(mirror_writes_seen, writes_before + 15, 1000, "15 write frames on the initial credits");
      queue_reads(4, 64);
      start = cycle;
      forever begin
        wait_cycles(20);
        if (first_mirror_read == 0 && mirror_reads_seen > mirror_before) first_mirror_read = cycle;
        reg_read(REG_STATUS, status);
        if (status[2] || reference.responses - responses_before >= 4 || cycle - start > 6000) break;
      end
      credit_delay_min = 0;
      credit_delay_max = 0;
      if (status[2]) begin
        reg_read(REG_LINK_FAIL_CAUSE, causes);
        reference.fail($sformatf("slow credits: link failed with LINK_FAIL_CAUSE %h after %0d cycles, %0d %s",
                                 causes, cycle - start, 4 - (reference.responses - responses_before),
                                 "mirror reads waiting for a credit"));
        reference.mode_change_begin();
        reference.link_up = 0;
        recover_link(2'd1);
      end else begin
        check(reference.responses - responses_before == 4,
              $sformatf("slow credits: %0d of 4 mirror reads answered", reference.responses - responses_before));
        check(first_mirror_read - start >= 2048,
              $sformatf("slow credits: mirror read frame sent %0d cycles after the reads, before two age ticks",
                        first_mirror_read - start));
        reg_expect(REG_LINK_FAIL_CAUSE, 0, "LINK_FAIL_CAUSE after reads behind slow credits");
      end
    end
    wait_quiet();
    reg_write(REG_AGE_PERIOD, 32'd4096);
    closing_traffic(60, 40);
  endtask

  // A companion die that fails while it owes the block every credit. The mirror controller acknowledges each
  // write frame 1 to 6 cycles after it arrives and returns its credit 250 cycles later; once the 15 initial
  // credits are spent and every frame is acknowledged, it sends nothing more on either group. With reads, 15
  // writes take the credits and eight reads at the mirror follow the silence; without, 25 of 40 writes wait.
  // The wait for a credit must fail the link on age within the bound of the reference model, counted from
  // the later of the last credit and the start of the wait. The bench takes the wait to start when the 15th
  // write frame reaches the mirror, a few cycles after the block took the last credit, or when the first read
  // is accepted, a few cycles before it reaches the transmitter.
  task automatic silent_owing_credits(bit with_reads);
    int writes_before = mirror_writes_seen;
    int acks_before = mirror_acks_sent;
    int reads_before = reference.reads.size();
    int age_period = 300;
    longint silent_at;
    longint wait_start;
    longint deadline;
    logic [31:0] status;
    string what = with_reads ? "eight mirror reads" : "25 writes";
    step($sformatf("companion die silent while %s wait for a credit, AGE_PERIOD %0d", what, age_period));
    reg_write(REG_AGE_PERIOD, age_period);
    ack_delay_min = 1;
    ack_delay_max = 6;
    credit_delay_min = 250;
    credit_delay_max = 250;
    queue_writes(with_reads ? 15 : 40, 64);
    wait_for(mirror_writes_seen, writes_before + 15, 1000, "15 write frames on the initial credits");
    wait_start = cycle;
    wait_for(mirror_acks_sent, acks_before + 15, 30, "15 acknowledges within 30 cycles of the 15th frame");
    mirror_mute = 1;
    silent_at = cycle;
    // The block sends reads at the mirror to the local copy as soon as the link fails, before software sees
    // the failure, so the reference takes either path for reads from the silence on.
    if (with_reads) begin
      reference.mode_change_begin();
      queue_reads(8, 64);
    end
    forever begin
      reg_read(REG_STATUS, status);
      if (status[2] || cycle - silent_at > 1800) break;
      wait_cycles(10);
    end
    if (with_reads && reference.reads.size() > reads_before) wait_start = reference.reads[reads_before].accepted_cycle;
    deadline = reference.credit_failure_deadline(age_period, last_credit_cycle, wait_start);
    if (!status[2]) begin
      reference.fail($sformatf("silent far end with %s waiting for a credit: STATUS %h %0d cycles after %s",
                               what, status, cycle - silent_at, "the die went silent, link not failed"));
      mirror_mute = 0;
      credit_delay_min = 0;
      credit_delay_max = 0;
      reference.mode_change_begin();
      reference.link_up = 0;
      recover_link(control_value[3:2]);
      return;
    end
    // STATUS is read over the AXI4-Lite port every 10 cycles, so the failure is seen up to 30 cycles late.
    check(cycle <= deadline + 30,
          $sformatf("silent far end with %s: link failed %0d cycles after the last credit and %0d after %s, bound %0d",
                    what, cycle - last_credit_cycle, cycle - wait_start, "the wait began",
                    reference.credit_failure_bound(age_period)));
    $display("silent far end with %s: link failed %0d cycles after the die went silent, %0d after the last credit, %s",
             what, cycle - silent_at, cycle - last_credit_cycle,
             $sformatf("%0d after the wait began", cycle - wait_start));
    wait_link_failed(CAUSE_AGE, 9'h040, 100);
    mirror_mute = 0;
    credit_delay_min = 0;
    credit_delay_max = 0;
    ack_delay_min = 1;
    ack_delay_max = 10;
    recover_link(control_value[3:2]);
  endtask

  // One credit in all at AGE_PERIOD 100: every frame answered within 20 cycles and its credit returned 180 to
  // 190 cycles later, while writes and mirror reads wait for that credit across several sweeps. The gaps
  // between credits stay below three age periods, so the link must stay up.
  task automatic one_slow_credit();
    logic [31:0] status;
    logic [31:0] causes;
    longint start;
    int first = reference.writes.size();
    int mirrored = 0;
    int responses_before = reference.responses;
    int reads_before = mirror_reads_seen;
    step("one credit in all, each returned 180 to 190 cycles after its frame, AGE_PERIOD 100");
    initial_credits = 1;
    reg_write(REG_AGE_PERIOD, 32'd100);
    retrain_link();
    ack_delay_min = 1;
    ack_delay_max = 20;
    mirror_read_delay_min = 2;
    mirror_read_delay_max = 20;
    credit_delay_min = 180;
    credit_delay_max = 190;
    queue_writes(16, 64);
    queue_reads(8, 64);
    start = cycle;
    forever begin
      wait_cycles(50);
      reg_read(REG_STATUS, status);
      mirrored = 0;
      for (int i = first; i < reference.writes.size(); i++)
        mirrored += reference.writes[i].completed && reference.writes[i].mirror_acked;
      if (status[2] || (mirrored >= 16 && reference.responses - responses_before >= 8) || cycle - start > 12000)
        break;
    end
    credit_delay_min = 0;
    credit_delay_max = 0;
    initial_credits = 15;
    ack_delay_min = 1;
    ack_delay_max = 10;
    mirror_read_delay_min = 2;
    mirror_read_delay_max = 16;
    if (status[2]) begin
      reg_read(REG_LINK_FAIL_CAUSE, causes);
      reference.fail($sformatf("one slow credit: link failed with LINK_FAIL_CAUSE %h after %0d cycles", causes,
                               cycle - start));
      reference.mode_change_begin();
      reference.link_up = 0;
      recover_link(control_value[3:2]);
    end else begin
      check(mirrored == 16, $sformatf("one slow credit: %0d of 16 writes completed mirrored", mirrored));
      check(reference.responses - responses_before == 8,
            $sformatf("one slow credit: %0d of 8 reads answered", reference.responses - responses_before));
      check(mirror_reads_seen - reads_before == 8,
            $sformatf("one slow credit: %0d of 8 read requests reached the mirror", mirror_reads_seen - reads_before));
      check(cycle - start > 1000, $sformatf("one slow credit: done in %0d cycles, %s", cycle - start,
                                            "before writes and reads waited across several sweeps"));
      $display("one slow credit: 16 writes and 8 mirror reads in %0d cycles", cycle - start);
      reg_expect(REG_LINK_FAIL_CAUSE, 0, "LINK_FAIL_CAUSE after one slow credit");
      reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after one slow credit", 32'h1);
      wait_quiet();
      retrain_link();
    end
  endtask

  task automatic test_silent_credits();
    bring_up(2'd0);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    silent_owing_credits(0);
    set_control(1, 1, 2'd1);
    silent_owing_credits(1);
    one_slow_credit();
    wait_quiet();
    reg_write(REG_AGE_PERIOD, 32'd4096);
    closing_traffic(60, 40);
  endtask

  // One credit in all at AGE_PERIOD 100, each returned 180 to 190 cycles after its frame. Each burst of three
  // writes finds the block idle, so the first frame takes the credit and the other two wait for one credit
  // each. The bench cannot see the age sweep, so burst b starts b cycles later against it than burst 0, and
  // over 100 bursts the wait begins at every phase of the sweep. The idle spells run from 260 to 359 cycles
  // after the last credit.
  task automatic test_idle_credit_bursts();
    int bursts = 100;
    int mirrored = 0;
    longint origin = 0;
    longint last_frame = 0;
    longint start = 0;
    longint began;
    logic [31:0] causes;
    bring_up(2'd0);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_AGE_PERIOD, 32'd100);
    initial_credits = 1;
    retrain_link();
    ack_delay_min = 1;
    ack_delay_max = 20;
    credit_delay_min = 180;
    credit_delay_max = 190;
    step($sformatf("%0d bursts of three writes at an idle block, one credit returned 180 to 190 cycles %s", bursts,
                   "after each frame, AGE_PERIOD 100"));
    began = cycle;
    for (int burst = 0; burst < bursts; burst++) begin
      int first = reference.writes.size();
      int frames = mirror_writes_seen;
      longint limit = cycle + 1000;
      while (last_credit_cycle <= last_frame && cycle < limit) wait_cycles(1);
      check(last_credit_cycle > last_frame, $sformatf("idle credit bursts: burst %0d, credit not back", burst));

      start = last_credit_cycle + 260;
      if (burst == 0) origin = start;
      start += ((origin + burst - start) % 100 + 100) % 100;
      while (start <= cycle) start += 100;
      wait_cycles(int'(start - cycle));
      queue_writes(3, 64);

      limit = cycle + 1000;
      while (mirror_writes_seen < frames + 3 && !irq && cycle < limit) wait_cycles(1);
      last_frame = cycle;
      mirrored = 0;
      while (mirrored < 3 && !irq && cycle < limit) begin
        wait_cycles(1);
        mirrored = 0;
        for (int i = first; i < reference.writes.size(); i++)
          mirrored += reference.writes[i].completed && reference.writes[i].mirror_acked;
      end
      if (irq) begin
        reg_read(REG_LINK_FAIL_CAUSE, causes);
        reference.fail($sformatf("idle credit bursts: burst %0d, %0d cycles after burst 0 modulo 100, %s %h, %0d %s",
                                 burst, (start - origin) % 100, "link failed with LINK_FAIL_CAUSE", causes,
                                 cycle - start, "cycles after its writes were queued"));
        reference.mode_change_begin();
        reference.link_up = 0;
        break;
      end
      check(mirrored == 3, $sformatf("idle credit bursts: burst %0d, %0d of 3 writes completed mirrored", burst,
                                     mirrored));
      if (mirrored != 3) break;
    end

    credit_delay_min = 0;
    credit_delay_max = 0;
    initial_credits = 15;
    ack_delay_min = 1;
    ack_delay_max = 10;
    if (!reference.link_up) begin
      recover_link(2'd0);
    end else begin
      $display("idle credit bursts: %0d bursts in %0d cycles, link up", bursts, cycle - began);
      reg_expect(REG_LINK_FAIL_CAUSE, 0, "LINK_FAIL_CAUSE after idle credit bursts");
      reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after idle credit bursts", 32'h1);
      wait_quiet();
      retrain_link();
    end
    reg_write(REG_AGE_PERIOD, 32'd4096);
    closing_traffic(60, 40);
  endtask

  // Core reset held for length cycles and released the given fraction of a cycle after an edge, with the
  // lone frame offset ns after the release
  task automatic lone_frame_reset(real offset, output real release_time, input int length = 20,
                                  input real fraction = 0.33);
    @(posedge core_clk);
    #(0.33 * period);
    core_rst_n = 0;
    mirror_link_reset = 1;
    lone_frame_sent = 0;
    wait_cycles(length - 10);
    #(fraction * period);
    release_time = $realtime + 10.0 * period;
    lone_frame_time = release_time + offset;
    #(10.0 * period);
    core_rst_n = 1;
    control_value = 0;
  endtask

  // LINK_CONTROL written from a cfg_clk edge, with the lone frame offset ns after the edge at which the
  // write acts (latency cfg edge to s_axil_bvalid, in core cycles). The extra 0.03 ns keeps the lanes of
  // both groups off the core_clk edges.
  task automatic lone_frame_retrain(logic [11:0] address, logic [31:0] data, real offset, inout int latency,
                                    output real act_time);
    logic [1:0] response;
    bit aborted;
    longint start_cycle;
    @(posedge cfg_clk);
    #(0.33 * period);
    start_cycle = cycle;
    act_time = $realtime - 0.33 * period + (latency + 1) * period;
    lone_frame_sent = 0;
    if (address == REG_LINK_CONTROL) begin
      lone_frame_time = act_time + offset + 0.03;
      quiet_until_training = 1;
      mirror_link_reset = 1;
    end
    wait_cycles(8);
    u_axi.write(address, data, 4'hF, response, aborted);
    check(!aborted && response == RESP_OKAY, $sformatf("register write of %h for a lone frame failed", address));
    if (latency < 0) latency = int'(bvalid_rise_cycle - start_cycle);
    else check(bvalid_rise_cycle - start_cycle == latency,
               $sformatf("LINK_CONTROL write answered %0d cycles after its start, placed for %0d",
                         bvalid_rise_cycle - start_cycle, latency));
  endtask

  // the outcome of one lone frame, offset from reference_time
  task automatic lone_frame_outcome(string what, real reference_time, inout int failures, inout string offsets);
    bit up;
    logic [31:0] causes;
    real offset;
    wait_trained(up, causes);
    offset = lone_frame_start - reference_time;
    check(lone_frame_sent, $sformatf("%s: lone frame never sent", what));
    if (!up || causes != 0) begin
      $display("%s, lone frame %0.3f ns: link %0s, LINK_FAIL_CAUSE %h", what, offset, up ? "up" : "not up", causes);
      failures++;
      offsets = {offsets, offsets == "" ? "" : " ", $sformatf("%0.3f", offset)};
      retrain_failed(causes);
    end
    reference.link_up = 1;
    wait_cycles(20);
  endtask

  // The receive clocks are changed inside a core reset of 20 cycles, so that no frame is cut on the lanes.
  task automatic lone_frame_clocks(int trail, real lag, real phase);
    @(posedge core_clk);
    #(0.33 * period);
    core_rst_n = 0;
    mirror_link_reset = 1;
    lagging_group = trail;
    group_lag_ns = lag;
    rx_phase_ns = phase;
    wait_cycles(20);
    #(0.33 * period);
    core_rst_n = 1;
    control_value = 0;
    wait_link_up();
  endtask

  // The far end answers training 32 cycles after the block's first training frame, later than the silence
  // window, so that a lone frame left in one group meets that window alone. Each sweep runs with group 1
  // 0.2 ns behind group 0 and then the other way round, changed inside a core reset.
  task automatic test_lone_frame();
    int latency = -1;
    real release_time;
    real act_time;
    wait_link_up();
    training_reply_delay = 32;
    lone_frame_retrain(REG_AGE_PERIOD, 32'd4096, 0.0, latency, act_time);
    for (int trail = 1; trail >= 0; trail--) begin
      int failures = 0;
      string offsets = "";
      string what;
      if (trail != lagging_group) lone_frame_clocks(trail, group_lag_ns, rx_phase_ns);

      what = $sformatf("core reset, group %0d 0.2 ns late", trail);
      step($sformatf("a lone acknowledge frame from 1 ns before to 3 ns after a core reset ends, group %0d 0.2 ns late",
                     trail));
      for (int k = 0; k <= 32; k++) begin
        lone_frame_reset(-1.0 + 0.125 * k, release_time);
        lone_frame_outcome(what, release_time, failures, offsets);
      end
      $display("%s: %0d of 33 lone frames failed the link", what, failures);
      check(failures == 0, $sformatf("%s: a lone far-end frame failed the link in %0d of 33 resets, %s %s",
                                     what, failures, offsets, "ns after the release"));

      failures = 0;
      offsets = "";
      what = $sformatf("retrain, group %0d 0.2 ns late", trail);
      step($sformatf("a lone acknowledge frame over 12 ns around the drain of a retrain, group %0d 0.2 ns late",
                     trail));
      for (int k = 0; k <= 96; k++) begin
        lone_frame_retrain(REG_LINK_CONTROL, 32'h1, -8.0 + 0.125 * k, latency, act_time);
        lone_frame_outcome(what, act_time, failures, offsets);
      end
      $display("%s: %0d of 97 lone frames failed the link", what, failures);
      check(failures == 0, $sformatf("%s: a lone far-end frame failed the link in %0d of 97 retrains, %s %s",
                                     what, failures, offsets, "ns after the write acted"));
    end

    training_reply_delay = 0;
    reference.mode_change_begin();
    reference.mode_change_end(0, 0, 1);
    resume_mirroring(2'd0);
    closing_traffic(100, 60);
  endtask

  // A stale acknowledge frame, numbered from 0 to 15, left whole in the trailing group by a core reset or by the
  // drain of a retrain, while the far end answers the block's first training frame within 0 to 3 cycles and
  // numbers its own training frames from 0. Every sequence number meets every answer time.
  task automatic stale_frame_sweep(bit retrain, int trail, real offset, inout int latency);
    int failures = 0;
    string offsets = "";
    string cases = "";
    string what;
    real reference_time;
    for (int number = 0; number < 16; number++) begin
      for (int answer = 0; answer < 4; answer++) begin
        int failures_before = failures;
        lone_frame_sequence = number;
        training_reply_delay = answer;
        what = $sformatf("%0s, group %0d late, stale frame %0d, answer after %0d cycles",
                         retrain ? "retrain" : "core reset", trail, number, answer);
        if (retrain) lone_frame_retrain(REG_LINK_CONTROL, 32'h1, offset, latency, reference_time);
        else lone_frame_reset(offset, reference_time, 21, 0.84);
        lone_frame_outcome(what, reference_time, failures, offsets);
        if (failures > failures_before) cases = {cases, cases == "" ? "" : " ", $sformatf("%0d/%0d", number, answer)};
      end
    end
    what = $sformatf("%0s, group %0d late, stale frame %0.3f ns after the %0s", retrain ? "retrain" : "core reset",
                     trail, offset, retrain ? "write acted" : "release");
    $display("%s: %0d of 64 stale frames failed the link", what, failures);
    check(failures == 0, $sformatf("%s: the link failed to train for %0d of 64 stale frames (sequence/answer %s)",
                                   what, failures, cases));
  endtask

  // The leading rx_fwd rises 215 ps before every core_clk edge and the trailing one 85 ps after it. A core
  // reset released 160 ps before an edge then frees the trailing group's receive domain one rx cycle before
  // the leading one's, and a frame whose first UI the leading group samples at its first edge after the
  // release is stored whole in the trailing group alone.
  task automatic test_stale_training();
    int latency = -1;
    real act_time;
    real lag = group_lag_ns;
    real phase = rx_phase_ns;
    int trail_before = lagging_group;
    int reset_first = 0;
    int reset_last = 0;
    int retrain_first = -4;
    int retrain_last = -1;
    void'($value$plusargs("stale_reset_first=%d", reset_first));
    void'($value$plusargs("stale_reset_last=%d", reset_last));
    void'($value$plusargs("stale_retrain_first=%d", retrain_first));
    void'($value$plusargs("stale_retrain_last=%d", retrain_last));
    wait_link_up();
    lone_frame_retrain(REG_AGE_PERIOD, 32'd4096, 0.0, latency, act_time);
    for (int trail = 1; trail >= 0; trail--) begin
      lone_frame_clocks(trail, 0.3 * period, period - 0.215);
      step($sformatf("stale far-end frame in group %0d after a core reset, far end answering at once", trail));
      for (int k = reset_first; k <= reset_last; k++) stale_frame_sweep(0, trail, (1.2 + k) * period, latency);
      step($sformatf("stale far-end frame in group %0d after the drain of a retrain, far end answering at once",
                     trail));
      for (int k = retrain_first; k <= retrain_last; k++) stale_frame_sweep(1, trail, k * period, latency);
    end

    lone_frame_sequence = -1;
    training_reply_delay = 0;
    lone_frame_clocks(trail_before, lag, phase);
    reference.mode_change_begin();
    reference.mode_change_end(0, 0, 1);
    resume_mirroring(2'd0);
    closing_traffic(60, 40);
  endtask

  // Sequence faults in the far end's training frames
  string sequence_fault_name[3] = '{"group 1 sequence bit 0 error", "group 0 sequence bit 0 error",
                                    "group 1 numbered 15"};

  task automatic sequence_fault_retrain(int fault, int frame, int answer, output bit up, output logic [31:0] causes,
                                        output int answer_edge);
    training_reply_delay = answer;
    if (fault == 2) begin
      split_sequence_frame = frame;
      split_sequence_number = 15;
    end else begin
      sequence_error_frame = frame;
      sequence_error_group = (fault == 1) ? 0 : 1;
      sequence_error_bit = 0;
    end
    quiet_until_training = 1;
    mirror_link_reset = 1;
    reg_write(REG_LINK_CONTROL, 32'h1);
    wait_cycles(4);
    wait_trained(up, causes);
    // in core edges from the one that starts the block's first training frame, whose first UI is sampled a
    // quarter period after it
    answer_edge = int'($floor((far_training_start - training_seen_start) / period + 0.25));
    check(sequence_error_frame < 0 && split_sequence_frame < 0,
          $sformatf("%s in training frame %0d never sent", sequence_fault_name[fault], frame));
    sequence_error_frame = -1;
    split_sequence_frame = -1;
  endtask

  // each fault in the far end's first and third training frames, far end answering after 0 to 7 cycles
  task automatic sequence_fault_sweep(string clocks, inout int failures, inout int total, inout string counts);
    int failed = 0;
    int cases = 0;
    int first_edge = 99;
    int last_edge = -99;
    for (int frame = 0; frame <= 2; frame += 2) begin
      for (int fault = 0; fault < 3; fault++) begin
        for (int answer = 0; answer < 8; answer++) begin
          bit up;
          logic [31:0] causes;
          int answer_edge;
          sequence_fault_retrain(fault, frame, answer, up, causes, answer_edge);
          if (answer_edge < first_edge) first_edge = answer_edge;
          if (answer_edge > last_edge) last_edge = answer_edge;
          cases++;
          if (!up || causes != 0) begin
            $display("%s, %s in training frame %0d, far end training from edge %0d: link %0s, LINK_FAIL_CAUSE %h",
                     clocks, sequence_fault_name[fault], frame, answer_edge, up ? "up" : "not up", causes);
            failed++;
            // The far end is held quiet because it is still training. Its frames from before the retrain can
            // bring the block's run to four, and the far end then goes up on the block's trained bit while its
            // renumbering breaks that run, so the retrain times out.
            quiet_until_training = 1;
            retrain_failed(causes);
          end
          reference.link_up = 1;
          wait_cycles(20);
        end
      end
    end
    $display("%s, far end training from edges %0d to %0d: %0d of %0d sequence faults failed the link", clocks,
             first_edge, last_edge, failed, cases);
    failures += failed;
    total += cases;
    counts = {counts, counts == "" ? "" : ", ", $sformatf("%0d of %0d with %s", failed, cases, clocks)};
  endtask

  // With rx_fwd rising 0.95 ns after core_clk both groups take a frame in the same core cycle, and a group
  // 0.22 ns or 0.284 ns behind takes it a cycle later. At 0.2 ns the far end can answer from edge 3.
  task automatic test_sequence_fault_training();
    int trails[5] = '{1, 1, 1, 1, 0};
    real lags[5] = '{0.0, 0.0, 0.22, 0.284, 0.284};
    real phases[5] = '{0.95, 0.2, 0.95, 0.95, 0.95};
    real lag = group_lag_ns;
    real phase = rx_phase_ns;
    int trail_before = lagging_group;
    int failures = 0;
    int total = 0;
    string counts = "";
    wait_link_up();
    foreach (trails[k]) begin
      string clocks = (lags[k] == 0.0) ? $sformatf("groups in phase %0.3f ns after core_clk", phases[k])
                                       : $sformatf("group %0d %0.3f ns late", trails[k], lags[k]);
      lone_frame_clocks(trails[k], lags[k], phases[k]);
      step($sformatf("sequence faults in the far end's training frames, %s", clocks));
      sequence_fault_sweep(clocks, failures, total, counts);
    end
    check(failures == 0, $sformatf("sequence faults in training: the link failed to train in %0d of %0d retrains (%s)",
                                   failures, total, counts));

    training_reply_delay = 0;
    lone_frame_clocks(trail_before, lag, phase);
    reference.mode_change_begin();
    reference.mode_change_end(0, 0, 1);
    resume_mirroring(2'd0);
    closing_traffic(40, 20);
  endtask

  task automatic test_failed_link_reads();
    int first_read;
    int local_before;
    longint start;
    bring_up(2'd1);
    reg_write(REG_IRQ_ENABLE, 32'h1);

    step("lines to read, written through both copies");
    queue_writes(64, 64);
    wait_quiet();

    step("four reads at the mirror, then a bad CRC fails the link with mirror_enable left at 1");
    hold_reads = 1;
    first_read = reference.reads.size();
    for (int i = 0; i < 4; i++) read_queue.push_back(address_t'('h1000 + i));
    wait_for(mirror_reads_held, 4, 2000, "four reads held at the mirror");
    wait_cycles(40);

    // The block moves the four reads to the local copy as soon as the link fails, before software sees
    // the failure, so the reference takes either path from the bad frame on.
    reference.mode_change_begin();
    local_before = local_reads_seen;
    corrupt_next_crc = 1;
    send_empty_ack = 1;
    wait_link_failed(CAUSE_CRC, 9'h001);
    hold_reads = 0;
    reference.mode_change_end(1, 1, 0);
    reg_expect(REG_CONTROL, 32'h7, "CONTROL after the link failure");

    // every read needs a free return slot for its local data, so the four must have released theirs
    for (int round = 0; round < 2; round++) begin
      int answered_held = 0;
      int answered_new = 0;
      int round_first = reference.reads.size();
      step($sformatf("twelve reads of other lines with the link failed, round %0d", round));
      for (int i = 0; i < 12; i++) read_queue.push_back(address_t'('h1010 + 12 * round + i));
      start = cycle;
      while (cycle - start < 1000) begin
        wait_cycles(1);
        if (reference.reads.size() == round_first + 12 && reference.reads_in_flight() == 0) break;
      end
      for (int n = first_read; n < first_read + 4; n++) answered_held += reference.reads[n].responded;
      for (int n = round_first; n < reference.reads.size(); n++) answered_new += reference.reads[n].responded;
      if (round == 0) begin
        check(answered_held == 4,
              $sformatf("failed link: %0d of the 4 reads that were at the mirror answered in 1000 cycles",
                        answered_held));
        check(local_reads_seen - local_before == 16,
              $sformatf("failed link: %0d local reads for the 4 reissued and 12 new ones",
                        local_reads_seen - local_before));
      end
      check(answered_new == 12,
            $sformatf("failed link: %0d of 12 reads of the local copy answered in 1000 cycles (round %0d)",
                      answered_new, round));
      if (answered_held != 4 || answered_new != 12) break;
    end
    reg_expect(REG_CONTROL, 32'h7, "CONTROL after the reads at a failed link");
    reg_expect(REG_STATUS, 32'h4, "STATUS after the reads at a failed link", 32'h7);
    recover_link(2'd1);
    closing_traffic(60, 40);
  endtask

  // Back-to-back AXI4-Lite writes of IRQ_ENABLE and CONTROL, from before the fall of core_rst_n until
  // one has finished after its rise
  logic [31:0] last_irq_enable = '0;
  logic [31:0] last_control = '0;
  longint last_control_cycle = 0;

  task automatic writes_across_reset();
    for (int n = 0; !(rise_cycle >= 0 && core_rst_n); n++) begin
      logic [1:0] response;
      bit aborted;
      bit to_control = (n % 2 == 1);
      logic [31:0] value = to_control ? {28'd0, 2'(1 + (n / 2) % 3), 2'b00} : 32'(1 + (n / 2) % 15);
      u_axi.write(to_control ? REG_CONTROL : REG_IRQ_ENABLE, value, 4'hF, response, aborted);
      check(!aborted && response == RESP_OKAY,
            $sformatf("%0s write across a core reset answered %0d", to_control ? "CONTROL" : "IRQ_ENABLE", response));
      if (to_control) begin
        last_control = value;
        last_control_cycle = u_axi.write_accepted_cycle;
      end else begin
        last_irq_enable = value;
      end
    end
  endtask

  task automatic test_reset_ports();
    real fractions[8] = '{0.113, 0.213, 0.313, 0.413, 0.613, 0.713, 0.813, 0.913};
    reference.policy_known = 0;
    local_read_delay_min = 1;
    local_read_delay_max = 4;
    port_watch = 1;
    for (int round = 0; round < 16; round++) begin
      real fall_fraction = fractions[random.range(0, 7)];
      logic [31:0] control;
      logic [31:0] enable;
      logic [31:0] expected;
      fall_cycle = -1;
      rise_cycle = -1;
      port_last_edge = 0;
      port_last_high = '0;
      axi_last_ready = 0;
      axi_last_taken = 0;
      axi_first_taken = 0;
      last_control = '0;
      last_control_cycle = 0;
      queue_writes(60, 64);
      queue_reads(60, 64);
      wait_cycles(random.range(30, 60));
      fork
        writes_across_reset();
        begin
          wait_cycles(random.range(0, 15));
          #(fall_fraction * period);
          core_rst_n = 0;
          fall_cycle = cycle;
          mirror_link_reset = 1;
          wait_cycles(17 + random.range(0, 4));
          #(fractions[random.range(0, 7)] * period);
          core_rst_n = 1;
          rise_cycle = cycle;
          control_value = 0;
        end
      join
      write_queue.delete();
      read_queue.delete();
      wait_cycles(20);
      $display("reset %0d, core_rst_n %0.2f cycle after an edge: ports high up to edge %0d, %s %0d, %0d and %0d",
               round, fall_fraction, port_last_edge, "AXI4-Lite last ready, last taken and first after the rise",
               axi_last_ready, axi_last_taken, axi_first_taken);
      check(port_last_edge <= 4,
            $sformatf("reset %0d: %s high at edge %0d of a core reset, nothing allowed from edge 5", round,
                      port_names(port_last_high), port_last_edge));
      check(axi_last_taken <= 4, $sformatf("reset %0d: AXI4-Lite write taken at edge %0d of a core reset",
                                           round, axi_last_taken));
      check(axi_last_ready <= 4,
            $sformatf("reset %0d: s_axil_awready or s_axil_wready high at a cfg_clk edge, edge %0d of a core reset",
                      round, axi_last_ready));
      check(axi_first_taken == 8 || axi_first_taken == 9,
            $sformatf("reset %0d: first AXI4-Lite write after the release taken at edge %0d, expected 8 or 9",
                      round, axi_first_taken));
      expected = (last_control_cycle > rise_cycle) ? last_control : 32'd0;
      reg_read(REG_CONTROL, control);
      reg_read(REG_IRQ_ENABLE, enable);
      check(control == expected, $sformatf("reset %0d: CONTROL %h after the writes across the reset, expected %h",
                                           round, control, expected));
      check(enable == last_irq_enable,
            $sformatf("reset %0d: IRQ_ENABLE %h after the writes across the reset, expected %h", round, enable,
                      last_irq_enable));
      wait_quiet(6000, "traffic after a core reset");
    end
    port_watch = 0;
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_CONTROL, 32'h0);
    local_read_delay_min = 2;
    local_read_delay_max = 12;
    wait_link_up();
    resume_mirroring(2'd2);
    closing_traffic(100, 60);
  endtask

  // Run selection, watchdog and verdict

  string test_name;
  int seed = 0;
  real watchdog_ns = 0.0;
  string test_list[$];

  function automatic void split_tests();
    int start = 0;
    test_list.delete();
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    // about four times the length of each run, so that a hung design costs little
    split_tests();
    watchdog_ns = 0;
    foreach (test_list[i]) begin
      case (test_list[i])
        "latency": watchdog_ns += 20_000;
        "core_reset": watchdog_ns += 40_000;
        "errors": watchdog_ns += 200_000;
        "cfg_reset", "workload", "reads", "link", "mirror_toggle", "resets": watchdog_ns += 80_000;
        "backpressure": watchdog_ns += 100_000;
        "slow_credits", "failed_link_reads", "reset_ports", "silent_credits": watchdog_ns += 100_000;
        "lone_frame": watchdog_ns += 200_000;
        "stale_training", "idle_credit_bursts": watchdog_ns += 400_000;
        "sequence_fault_training": watchdog_ns += 120_000;
        default: watchdog_ns += 300_000;
      endcase
    end
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("BENCH FAIL watchdog: test %s still running at %0t", test_name, $time);
    $finish;
  end

  // The design's assertions hold only once the reset has acted, which matters in runs from a random start
  // (+verilator+rand+reset+2).
  initial begin
    $assertoff;
    reference = new();
    random = new(longint'(seed) * 7919 + 1);
    core_rst_n = 0;
    cfg_rst_n = 0;
    #(period + 0.01);
    random = new(longint'(seed) * 7919 + 1);
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, period);
    if (test_list[0] == "lone_frame") group_lag_ns = 0.2;
    power_on();
    // A run may name several tests, comma-separated, so that the bench stays within its twelve runs. Each
    // later test starts from quiet traffic and a fresh power-on of both resets.
    foreach (test_list[i]) begin
      if (i > 0) begin
        wait_quiet(20000, $sformatf("traffic of %s", test_list[i - 1]));
        $display("test %s, after %s", test_list[i], test_list[i - 1]);
        mirror_link_reset = 1;
        power_on();
      end
      case (test_list[i])
        "workload": test_workload();
        "latency": test_latency();
        "reads": test_reads();
        "errors": test_errors();
        "link": test_link();
        "backpressure": test_backpressure();
        "mirror_toggle": test_mirror_toggle();
        "core_reset": test_core_reset();
        "cfg_reset": test_cfg_reset();
        "resets": test_resets();
        "registers": test_registers();
        "slow_credits": test_slow_credits();
        "silent_credits": test_silent_credits();
        "lone_frame": test_lone_frame();
        "stale_training": test_stale_training();
        "idle_credit_bursts": test_idle_credit_bursts();
        "failed_link_reads": test_failed_link_reads();
        "reset_ports": test_reset_ports();
        "sequence_fault_training": test_sequence_fault_training();
        default: reference.fail($sformatf("no test named %s", test_list[i]));
      endcase
    end
    wait_quiet(20000, "final traffic");
    $display("%0d writes, %0d reads, %0d completions, %0d responses, %0d cycles", reference.writes.size(),
             reference.reads.size(), reference.completions, reference.responses, cycle);
    $display("statuses 0/1/2: %0d/%0d/%0d, local rewrites %0d, mirror rewrites %0d, mirror training starts %0d",
             reference.status_count[0], reference.status_count[1], reference.status_count[2], local_rewrites_seen,
             mirror_rewrites_seen, mirror_training_starts);
    $display("transmit lanes: %0d forwarded clock edges and %0d lane changes checked, signature %h",
             lane_edges_checked, lane_changes_checked, lane_signature);
    if (reference.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", reference.errors);
    $finish;
  end

endmodule
