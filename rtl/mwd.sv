// Conebill-MWD mirrored write duplicator, top level
module mwd
  import mwd_pkg::*;
(
  // clocks, resets and test
  input  logic                    core_clk,
  // The core reset goes to the core synchronizer and, asynchronously, to the receive domains.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                    core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [31:0]             scan_in,
  output logic [31:0]             scan_out,

  // write request
  input  logic                    wr_req_valid,
  output logic                    wr_req_ready,
  input  logic [BEAT_W-1:0]       wr_req_data,
  input  logic [ADDR_W-1:0]       wr_req_addr,
  input  logic [TAG_W-1:0]        wr_req_tag,
  input  logic                    wr_req_last,

  // write completion
  output logic                    wr_cpl_valid,
  input  logic                    wr_cpl_ready,
  output logic [TAG_W-1:0]        wr_cpl_tag,
  output logic [1:0]              wr_cpl_status,

  // read request and response
  input  logic                    rd_req_valid,
  output logic                    rd_req_ready,
  input  logic [ADDR_W-1:0]       rd_req_addr,
  input  logic [TAG_W-1:0]        rd_req_tag,
  output logic                    rd_rsp_valid,
  input  logic                    rd_rsp_ready,
  output logic [BEAT_W-1:0]       rd_rsp_data,
  output logic [TAG_W-1:0]        rd_rsp_tag,
  output logic                    rd_rsp_last,
  output logic [1:0]              rd_rsp_status,

  // local port
  output logic                    lp_wr_valid,
  input  logic                    lp_wr_ready,
  output logic [BEAT_W-1:0]       lp_wr_data,
  output logic [ADDR_W-1:0]       lp_wr_addr,
  output logic [LP_ID_W-1:0]      lp_wr_id,
  output logic                    lp_wr_last,
  input  logic                    lp_cm_valid,
  input  logic [LP_ID_W-1:0]      lp_cm_id,
  output logic                    lp_rd_valid,
  input  logic                    lp_rd_ready,
  output logic [ADDR_W-1:0]       lp_rd_addr,
  output logic [READ_INDEX_W-1:0] lp_rd_id,
  input  logic                    lp_rdat_valid,
  output logic                    lp_rdat_ready,
  input  logic [BEAT_W-1:0]       lp_rdat_data,
  input  logic [READ_INDEX_W-1:0] lp_rdat_id,
  input  logic                    lp_rdat_last,

  // mirror transmit
  output logic [DATA_LANES-1:0]   mtx0_data,
  output logic [CMD_LANES-1:0]    mtx0_cmd,
  output logic                    tx_fwd0,
  output logic [DATA_LANES-1:0]   mtx1_data,
  output logic [CMD_LANES-1:0]    mtx1_cmd,
  output logic                    tx_fwd1,

  // mirror receive
  input  logic [DATA_LANES-1:0]   mrx0_data,
  input  logic [CMD_LANES-1:0]    mrx0_cmd,
  input  logic                    rx_fwd0,
  input  logic [DATA_LANES-1:0]   mrx1_data,
  input  logic [CMD_LANES-1:0]    mrx1_cmd,
  input  logic                    rx_fwd1,

  // AXI4-Lite control port and interrupt
  input  logic                    s_axil_awvalid,
  output logic                    s_axil_awready,
  input  logic [11:0]             s_axil_awaddr,
  input  logic                    s_axil_wvalid,
  output logic                    s_axil_wready,
  input  logic [31:0]             s_axil_wdata,
  input  logic [3:0]              s_axil_wstrb,
  output logic                    s_axil_bvalid,
  input  logic                    s_axil_bready,
  output logic [1:0]              s_axil_bresp,
  input  logic                    s_axil_arvalid,
  output logic                    s_axil_arready,
  input  logic [11:0]             s_axil_araddr,
  output logic                    s_axil_rvalid,
  input  logic                    s_axil_rready,
  output logic [31:0]             s_axil_rdata,
  output logic [1:0]              s_axil_rresp,
  output logic                    irq
);

  // clocks
  logic cfg_clk_root;
  logic rx_clk0;
  logic rx_clk1;
  logic branch_clk;

  mwd_test_clock_mux u_cfg_clock_mux (
    .functional_clk (cfg_clk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk_out        (cfg_clk_root)
  );

  mwd_test_clock_mux u_rx0_clock_mux (
    .functional_clk (rx_fwd0),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk_out        (rx_clk0)
  );

  mwd_test_clock_mux u_rx1_clock_mux (
    .functional_clk (rx_fwd1),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk_out        (rx_clk1)
  );

  mwd_clock_buffer u_tx_branch (
    .clk_in  (core_clk),
    .clk_out (branch_clk)
  );

  // Resets. The core reset takes four stages so that the ports stay quiet for four cycles
  // after core_rst_n rises. Its second and third stages stop the AXI4-Lite writes and the west
  // and local ports ahead of the logic, so that no port takes a transfer at an edge at which the
  // logic behind it is reset.
  logic core_rst_n_second;
  logic core_rst_n_third;
  logic core_rst_n_sync;
  logic cfg_rst_n_sync;
  logic rst;
  logic cfg_rst;
  logic port_stop;
  logic cfg_write_stop;

  mwd_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_second)
  );

  mwd_sync #(
    .WIDTH  (1),
    .STAGES (1)
  ) u_core_reset_third (
    .clk (core_clk),
    .d   (core_rst_n_second),
    .q   (core_rst_n_third)
  );

  mwd_sync #(
    .WIDTH  (1),
    .STAGES (1)
  ) u_core_reset_fourth (
    .clk (core_clk),
    .d   (core_rst_n_third),
    .q   (core_rst_n_sync)
  );

  mwd_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_cfg_reset_sync (
    .clk (cfg_clk_root),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_sync)
  );

  assign rst = ~core_rst_n_sync;
  assign cfg_rst = ~cfg_rst_n_sync;
  assign port_stop = ~core_rst_n_third;
  assign cfg_write_stop = ~core_rst_n_second;

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_unused = {scan_en, scan_in};

  // controls and status
  logic               mirror_enable;
  logic               mirror_in_sync;
  logic [1:0]         read_policy;
  logic [EPOCH_W-1:0] mirror_epoch;
  logic               link_retrain;
  logic               age_tick;
  logic               link_up;
  logic               link_training;
  logic               link_failed;
  logic [8:0]         link_fail_event;
  logic [3:0]         ingress_corrected_count;
  logic               ingress_poisoned_event;
  logic [3:0]         commit_dropped_count;
  logic               read_retry_event;
  logic               read_poisoned_event;
  logic               rewrite_event;
  logic               rewrite_cancel_event;
  logic               write_timeout;
  logic               read_timeout;
  logic               write_waiting;
  logic               credit_timeout;

  // ingress and allocation
  logic                   rewrite_valid;
  logic                   rewrite_ready;
  logic [BEAT_W-1:0]      rewrite_data;
  logic                   rewrite_last;
  logic [ADDR_W-1:0]      rewrite_addr;
  logic                   rewrite_to_mirror;
  logic [1:0]             rewrite_slot;
  logic [ENTRY_W-1:0]     alloc_entry;
  logic                   alloc_ok;
  logic [RETRY_SLOTS-1:0] rewrite_free;
  logic                   alloc_valid;
  logic                   alloc_rewrite;
  logic [1:0]             alloc_slot;
  logic                   alloc_to_mirror;
  logic                   write_accept_valid;
  logic [ADDR_W-1:0]      write_accept_addr;
  logic [COUNT_W-1:0]     write_accept_count;
  logic [COUNT_W-1:0]     local_write_count;
  logic [COUNT_W-1:0]     mirror_write_count;
  logic                   poison_valid;
  logic [ENTRY_W-1:0]     poison_entry;

  // write buffer ports
  logic                   bank0_write;
  logic [ENTRY_W-1:0]     bank0_write_entry;
  logic [BEAT_W-1:0]      bank0_write_data;
  logic [55:0]            header_write_data;
  logic                   bank1_write;
  logic [ENTRY_W-1:0]     bank1_write_entry;
  logic [BEAT_W-1:0]      bank1_write_data;
  logic                   bank0_busy;
  logic                   bank1_busy;
  logic                   bank0_read;
  logic [ENTRY_W-1:0]     bank0_read_entry;
  logic                   bank1_read;
  logic [ENTRY_W-1:0]     bank1_read_entry;
  logic                   header_read;
  logic [ENTRY_W-1:0]     header_read_entry;
  logic [BEAT_W-1:0]      bank0_data;
  logic [BEAT_W-1:0]      bank1_data;
  logic [55:0]            header_data;

  // dispatch
  logic                   local_room;
  logic                   local_issue;
  logic                   local_issue_beat;
  logic [ENTRY_W-1:0]     local_issue_entry;
  logic                   local_issue_generation;
  logic                   local_issue_west;
  logic                   write_ready;
  logic                   write_valid;
  logic [ADDR_W-1:0]      write_addr;
  logic [LINK_ID_W-1:0]   write_link_id;

  // mirror link
  logic                   mirror_read_valid;
  logic                   mirror_read_ready;
  logic                   mirror_read_sent;
  logic [READ_INDEX_W-1:0] mirror_read_index;
  logic [ADDR_W-1:0]      mirror_read_addr;
  logic [EPOCH_W-1:0]     mirror_read_epoch;
  logic                   mirror_data_valid;
  logic [READ_INDEX_W-1:0] mirror_data_index;
  logic [EPOCH_W-1:0]     mirror_data_epoch;
  logic [1:0]             mirror_data_status;
  logic [LINE_W-1:0]      mirror_data_line;
  logic [ACKS_PER_CYCLE-1:0] ack_valid;
  logic [ACKS_PER_CYCLE*LINK_ID_W-1:0] ack_id;
  logic                   send_training;
  logic                   rx_trained;
  logic                   credit_valid;
  logic [3:0]             credit_count;

  // write path
  mwd_ingress u_ingress (
    .clk                     (core_clk),
    .rst                     (rst),
    .port_stop               (port_stop),
    .wr_req_valid            (wr_req_valid),
    .wr_req_ready            (wr_req_ready),
    .wr_req_data             (wr_req_data),
    .wr_req_addr             (wr_req_addr),
    .wr_req_tag              (wr_req_tag),
    .wr_req_last             (wr_req_last),
    .rewrite_valid           (rewrite_valid),
    .rewrite_ready           (rewrite_ready),
    .rewrite_data            (rewrite_data),
    .rewrite_last            (rewrite_last),
    .rewrite_addr            (rewrite_addr),
    .rewrite_to_mirror       (rewrite_to_mirror),
    .rewrite_slot            (rewrite_slot),
    .alloc_entry             (alloc_entry),
    .alloc_ok                (alloc_ok),
    .rewrite_free            (rewrite_free),
    .alloc_valid             (alloc_valid),
    .alloc_rewrite           (alloc_rewrite),
    .alloc_slot              (alloc_slot),
    .alloc_to_mirror         (alloc_to_mirror),
    .write_accept_valid      (write_accept_valid),
    .write_accept_addr       (write_accept_addr),
    .write_accept_count      (write_accept_count),
    .bank0_busy              (bank0_busy),
    .bank1_busy              (bank1_busy),
    .bank0_write             (bank0_write),
    .bank0_entry             (bank0_write_entry),
    .bank0_data              (bank0_write_data),
    .header_data             (header_write_data),
    .bank1_write             (bank1_write),
    .bank1_entry             (bank1_write_entry),
    .bank1_data              (bank1_write_data),
    .poison_valid            (poison_valid),
    .poison_entry            (poison_entry),
    .ingress_corrected_count (ingress_corrected_count),
    .ingress_poisoned_event  (ingress_poisoned_event)
  );

  mwd_wbuf u_wbuf (
    .clk               (core_clk),
    .bank0_read        (bank0_read),
    .bank0_read_entry  (bank0_read_entry),
    .bank1_read        (bank1_read),
    .bank1_read_entry  (bank1_read_entry),
    .header_read       (header_read),
    .header_read_entry (header_read_entry),
    .bank0_write       (bank0_write),
    .bank0_write_entry (bank0_write_entry),
    .bank0_write_data  (bank0_write_data),
    .header_write_data (header_write_data),
    .bank1_write       (bank1_write),
    .bank1_write_entry (bank1_write_entry),
    .bank1_write_data  (bank1_write_data),
    .bank0_data        (bank0_data),
    .bank1_data        (bank1_data),
    .header_data       (header_data)
  );

  mwd_scoreboard u_scoreboard (
    .clk                    (core_clk),
    .rst                    (rst),
    .port_stop              (port_stop),
    .mirror_enable          (mirror_enable),
    .mirror_epoch           (mirror_epoch),
    .link_up                (link_up),
    .age_tick               (age_tick),
    .alloc_entry            (alloc_entry),
    .alloc_ok               (alloc_ok),
    .rewrite_free           (rewrite_free),
    .alloc_valid            (alloc_valid),
    .alloc_rewrite          (alloc_rewrite),
    .alloc_slot             (alloc_slot),
    .alloc_to_mirror        (alloc_to_mirror),
    .bank0_write            (bank0_write),
    .bank0_write_entry      (bank0_write_entry),
    .bank1_write            (bank1_write),
    .bank1_write_entry      (bank1_write_entry),
    .poison_valid           (poison_valid),
    .poison_entry           (poison_entry),
    .bank0_busy             (bank0_busy),
    .bank1_busy             (bank1_busy),
    .bank0_read             (bank0_read),
    .bank0_read_entry       (bank0_read_entry),
    .bank1_read             (bank1_read),
    .bank1_read_entry       (bank1_read_entry),
    .header_read            (header_read),
    .header_read_entry      (header_read_entry),
    .header_data            (header_data),
    .local_room             (local_room),
    .local_issue            (local_issue),
    .local_issue_beat       (local_issue_beat),
    .local_issue_entry      (local_issue_entry),
    .local_issue_generation (local_issue_generation),
    .local_issue_west       (local_issue_west),
    .write_ready            (write_ready),
    .write_valid            (write_valid),
    .write_addr             (write_addr),
    .write_link_id          (write_link_id),
    .mirror_write_count     (mirror_write_count),
    .lp_cm_valid            (lp_cm_valid),
    .lp_cm_id               (lp_cm_id),
    .ack_valid              (ack_valid),
    .ack_id                 (ack_id),
    .wr_cpl_valid           (wr_cpl_valid),
    .wr_cpl_ready           (wr_cpl_ready),
    .wr_cpl_tag             (wr_cpl_tag),
    .wr_cpl_status          (wr_cpl_status),
    .commit_dropped_count   (commit_dropped_count),
    .write_timeout          (write_timeout),
    .write_waiting          (write_waiting)
  );

  mwd_local_port u_local_port (
    .clk               (core_clk),
    .rst               (rst),
    .port_stop         (port_stop),
    .issue_valid       (local_issue),
    .issue_beat        (local_issue_beat),
    .issue_entry       (local_issue_entry),
    .issue_generation  (local_issue_generation),
    .issue_west        (local_issue_west),
    .room              (local_room),
    .bank0_data        (bank0_data),
    .bank1_data        (bank1_data),
    .header_data       (header_data),
    .lp_wr_valid       (lp_wr_valid),
    .lp_wr_ready       (lp_wr_ready),
    .lp_wr_data        (lp_wr_data),
    .lp_wr_addr        (lp_wr_addr),
    .lp_wr_id          (lp_wr_id),
    .lp_wr_last        (lp_wr_last),
    .local_write_count (local_write_count)
  );

  // read path
  mwd_read_ctrl u_read_ctrl (
    .clk                  (core_clk),
    .rst                  (rst),
    .port_stop            (port_stop),
    .rd_req_valid         (rd_req_valid),
    .rd_req_ready         (rd_req_ready),
    .rd_req_addr          (rd_req_addr),
    .rd_req_tag           (rd_req_tag),
    .rd_rsp_valid         (rd_rsp_valid),
    .rd_rsp_ready         (rd_rsp_ready),
    .rd_rsp_data          (rd_rsp_data),
    .rd_rsp_tag           (rd_rsp_tag),
    .rd_rsp_last          (rd_rsp_last),
    .rd_rsp_status        (rd_rsp_status),
    .lp_rd_valid          (lp_rd_valid),
    .lp_rd_ready          (lp_rd_ready),
    .lp_rd_addr           (lp_rd_addr),
    .lp_rd_id             (lp_rd_id),
    .lp_rdat_valid        (lp_rdat_valid),
    .lp_rdat_ready        (lp_rdat_ready),
    .lp_rdat_data         (lp_rdat_data),
    .lp_rdat_id           (lp_rdat_id),
    .lp_rdat_last         (lp_rdat_last),
    .mirror_read_valid    (mirror_read_valid),
    .mirror_read_ready    (mirror_read_ready),
    .mirror_read_sent     (mirror_read_sent),
    .mirror_read_index    (mirror_read_index),
    .mirror_read_addr     (mirror_read_addr),
    .mirror_read_epoch    (mirror_read_epoch),
    .mirror_data_valid    (mirror_data_valid),
    .mirror_data_index    (mirror_data_index),
    .mirror_data_epoch    (mirror_data_epoch),
    .mirror_data_status   (mirror_data_status),
    .mirror_data_line     (mirror_data_line),
    .write_accept_count   (write_accept_count),
    .local_write_count    (local_write_count),
    .mirror_write_count   (mirror_write_count),
    .write_accept_valid   (write_accept_valid),
    .write_accept_addr    (write_accept_addr),
    .rewrite_valid        (rewrite_valid),
    .rewrite_ready        (rewrite_ready),
    .rewrite_data         (rewrite_data),
    .rewrite_last         (rewrite_last),
    .rewrite_addr         (rewrite_addr),
    .rewrite_to_mirror    (rewrite_to_mirror),
    .rewrite_slot         (rewrite_slot),
    .mirror_enable        (mirror_enable),
    .mirror_in_sync       (mirror_in_sync),
    .read_policy          (read_policy),
    .mirror_epoch         (mirror_epoch),
    .link_up              (link_up),
    .age_tick             (age_tick),
    .mirror_read_timeout  (read_timeout),
    .read_retry_event     (read_retry_event),
    .read_poisoned_event  (read_poisoned_event),
    .rewrite_event        (rewrite_event),
    .rewrite_cancel_event (rewrite_cancel_event)
  );

  // mirror link
  mwd_mirror_tx u_mirror_tx (
    .clk               (core_clk),
    .branch_clk        (branch_clk),
    .rst               (rst),
    .write_ready       (write_ready),
    .write_valid       (write_valid),
    .write_line        ({bank1_data, bank0_data}),
    .write_addr        (write_addr),
    .write_link_id     (write_link_id),
    .mirror_read_valid (mirror_read_valid),
    .mirror_read_ready (mirror_read_ready),
    .mirror_read_sent  (mirror_read_sent),
    .mirror_read_index (mirror_read_index),
    .mirror_read_addr  (mirror_read_addr),
    .mirror_read_epoch (mirror_read_epoch),
    .send_training     (send_training),
    .rx_trained        (rx_trained),
    .link_up           (link_up),
    .link_failed       (link_failed),
    .credit_valid      (credit_valid),
    .credit_count      (credit_count),
    .age_tick          (age_tick),
    .write_waiting     (write_waiting),
    .credit_timeout    (credit_timeout),
    .mtx0_data         (mtx0_data),
    .mtx0_cmd          (mtx0_cmd),
    .tx_fwd0           (tx_fwd0),
    .mtx1_data         (mtx1_data),
    .mtx1_cmd          (mtx1_cmd),
    .tx_fwd1           (tx_fwd1)
  );

  mwd_mirror_rx u_mirror_rx (
    .clk                (core_clk),
    .rst                (rst),
    .core_rst_n         (core_rst_n),
    .rx_clk0            (rx_clk0),
    .rx_clk1            (rx_clk1),
    .mrx0_data          (mrx0_data),
    .mrx0_cmd           (mrx0_cmd),
    .mrx1_data          (mrx1_data),
    .mrx1_cmd           (mrx1_cmd),
    .link_retrain       (link_retrain),
    .write_timeout      (write_timeout),
    .read_timeout       (read_timeout),
    .credit_timeout     (credit_timeout),
    .ack_valid          (ack_valid),
    .ack_id             (ack_id),
    .mirror_data_valid  (mirror_data_valid),
    .mirror_data_index  (mirror_data_index),
    .mirror_data_epoch  (mirror_data_epoch),
    .mirror_data_status (mirror_data_status),
    .mirror_data_line   (mirror_data_line),
    .send_training      (send_training),
    .rx_trained         (rx_trained),
    .link_up            (link_up),
    .link_failed        (link_failed),
    .credit_valid       (credit_valid),
    .credit_count       (credit_count),
    .link_training      (link_training),
    .link_fail_event    (link_fail_event)
  );

  // control and status registers
  mwd_csr u_csr (
    .cfg_clk                 (cfg_clk_root),
    .cfg_rst                 (cfg_rst),
    .clk                     (core_clk),
    .rst                     (rst),
    .write_stop              (cfg_write_stop),
    .s_axil_awvalid          (s_axil_awvalid),
    .s_axil_awready          (s_axil_awready),
    .s_axil_awaddr           (s_axil_awaddr),
    .s_axil_wvalid           (s_axil_wvalid),
    .s_axil_wready           (s_axil_wready),
    .s_axil_wdata            (s_axil_wdata),
    .s_axil_wstrb            (s_axil_wstrb),
    .s_axil_bvalid           (s_axil_bvalid),
    .s_axil_bready           (s_axil_bready),
    .s_axil_bresp            (s_axil_bresp),
    .s_axil_arvalid          (s_axil_arvalid),
    .s_axil_arready          (s_axil_arready),
    .s_axil_araddr           (s_axil_araddr),
    .s_axil_rvalid           (s_axil_rvalid),
    .s_axil_rready           (s_axil_rready),
    .s_axil_rdata            (s_axil_rdata),
    .s_axil_rresp            (s_axil_rresp),
    .irq                     (irq),
    .mirror_enable           (mirror_enable),
    .mirror_in_sync          (mirror_in_sync),
    .read_policy             (read_policy),
    .mirror_epoch            (mirror_epoch),
    .link_retrain            (link_retrain),
    .age_tick                (age_tick),
    .link_up                 (link_up),
    .link_training           (link_training),
    .link_failed             (link_failed),
    .link_fail_event         (link_fail_event),
    .ingress_corrected_count (ingress_corrected_count),
    .ingress_poisoned_event  (ingress_poisoned_event),
    .commit_dropped_count    (commit_dropped_count),
    .read_retry_event        (read_retry_event),
    .read_poisoned_event     (read_poisoned_event),
    .rewrite_event           (rewrite_event),
    .rewrite_cancel_event    (rewrite_cancel_event)
  );

endmodule
