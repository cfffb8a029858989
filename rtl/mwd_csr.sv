// Control and status registers behind the AXI4-Lite port. The port, IRQ_ENABLE, AGE_PERIOD and irq
// are cfg_clk flops. CONTROL, CE_THRESHOLD, the epoch, the link status, LINK_FAIL_CAUSE, IRQ_STATUS
// and the counters are core_clk flops, written from a one-cycle cfg_clk strobe. The two clocks are 2:1
// synchronous with balanced trees, so the core side reads the strobe directly, sees it on two
// edges and acts on the first.
module mwd_csr (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        write_stop,

  // AXI4-Lite
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  // core_clk registers
  output logic        mirror_enable,
  output logic        mirror_in_sync,
  output logic [1:0]  read_policy,
  output logic [3:0]  mirror_epoch,
  output logic        link_retrain,
  output logic        age_tick,

  // core_clk status and events
  input  logic        link_up,
  input  logic        link_training,
  input  logic        link_failed,
  input  logic [8:0]  link_fail_event,
  input  logic [3:0]  ingress_corrected_count,
  input  logic        ingress_poisoned_event,
  input  logic [3:0]  commit_dropped_count,
  input  logic        read_retry_event,
  input  logic        read_poisoned_event,
  input  logic        rewrite_event,
  input  logic        rewrite_cancel_event
);

  // register word index (byte offset / 4)
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CONTROL = 10'h001;
  localparam logic [9:0] REG_LINK_CONTROL = 10'h002;
  localparam logic [9:0] REG_STATUS = 10'h003;
  localparam logic [9:0] REG_LINK_FAIL_CAUSE = 10'h004;
  localparam logic [9:0] REG_IRQ_STATUS = 10'h005;
  localparam logic [9:0] REG_IRQ_ENABLE = 10'h006;
  localparam logic [9:0] REG_AGE_PERIOD = 10'h007;
  localparam logic [9:0] REG_FIRST_COUNTER = 10'h008;
  localparam logic [9:0] REG_LAST_COUNTER = 10'h00E;
  localparam logic [9:0] REG_CE_THRESHOLD = 10'h00F;
  localparam logic [9:0] REG_LAST = 10'h00F;
  localparam int COUNTERS = 7;

  localparam logic [31:0] ID_VALUE = 32'h4D574431;
  localparam logic [15:0] AGE_PERIOD_RESET = 16'd4096;
  localparam logic [15:0] AGE_PERIOD_MIN = 16'd16;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // counter order from offset 0x020
  localparam int COMMITS_DROPPED = 0;
  localparam int INGRESS_CORRECTED = 1;
  localparam int INGRESS_POISONED = 2;
  localparam int READ_RETRIES = 3;
  localparam int READ_POISONED = 4;
  localparam int REWRITES = 5;
  localparam int REWRITES_CANCELLED = 6;

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [3:0] increment);
    logic [16:0] sum;
    sum = {1'b0, value} + {13'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // cfg side, write channel
  logic        aw_held;
  logic        w_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        do_write;
  logic [9:0]  write_index;
  logic [15:0] write_data;
  logic [1:0]  write_strobe_bytes;
  logic        write_strobe;
  logic [15:0] write_mask;
  logic [15:0] age_period_written;

  // cfg side, read channel and cfg registers
  logic        ar_held;
  logic [9:0]  read_index;
  logic [31:0] read_value;
  logic [3:0]  irq_enable;
  logic [15:0] age_period;

  // core side
  logic        core_in_reset;
  logic        write_strobe_seen;
  logic        core_write;
  logic        link_up_q;
  logic        link_training_q;
  logic        link_failed_q;
  logic [8:0]  link_fail_event_q;
  logic [8:0]  link_fail_cause;
  logic [3:0]  irq_status;
  logic [3:0]  irq_status_set;
  logic [15:0] ce_threshold;
  logic [15:0] corrected_base;
  logic [15:0] corrected_next;
  logic        ce_crossed;
  logic [COUNTERS-1:0][15:0] counter;
  logic [COUNTERS-1:0][3:0]  counter_increment;
  logic [3:0]  ingress_corrected_q;
  logic [3:0]  commit_dropped_q;
  logic        ingress_poisoned_q;
  logic        read_retry_q;
  logic        read_poisoned_q;
  logic        rewrite_q;
  logic        rewrite_cancel_q;
  logic [15:0] age_count;
  logic        age_last;

  // no register has bits above 15, so only the lower two bytes are kept
  assign write_mask = {{8{write_strobe_bytes[1]}}, {8{write_strobe_bytes[0]}}};

  // write channel, with address and data taken independently and written once both are held
  assign do_write = aw_held & w_held;

  always_comb begin
    aw_held_next = aw_held;
    w_held_next = w_held;
    bvalid_next = s_axil_bvalid;
    if (do_write) begin
      aw_held_next = 1'b0;
      w_held_next = 1'b0;
      bvalid_next = 1'b1;
    end else begin
      if (s_axil_awvalid & s_axil_awready) begin
        aw_held_next = 1'b1;
      end
      if (s_axil_wvalid & s_axil_wready) begin
        w_held_next = 1'b1;
      end
      if (s_axil_bvalid & s_axil_bready) begin
        bvalid_next = 1'b0;
      end
    end
  end

  // The core reset state and the reset synchronizer's second stage are core_clk flops, read here
  // directly because the clocks are synchronous. The second stage falls two edges before the core
  // logic is reset, so no write is taken at a cfg_clk edge at which the core registers are in reset.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
      write_strobe <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axil_awready <= ~aw_held_next & ~bvalid_next & ~core_in_reset & ~write_stop;
      s_axil_wready <= ~w_held_next & ~bvalid_next & ~core_in_reset & ~write_stop;
      s_axil_bvalid <= bvalid_next;
      if (do_write) begin
        s_axil_bresp <= (write_index <= REG_LAST) ? RESP_OKAY : RESP_SLVERR;
      end
      write_strobe <= do_write;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (s_axil_awvalid & s_axil_awready) begin
      write_index <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid & s_axil_wready) begin
      write_data <= s_axil_wdata[15:0];
      write_strobe_bytes <= s_axil_wstrb[1:0];
    end
  end

  // cfg registers
  always_comb begin
    age_period_written = (age_period & ~write_mask) | (write_data & write_mask);
    if (age_period_written < AGE_PERIOD_MIN) begin
      age_period_written = AGE_PERIOD_MIN;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      irq_enable <= 4'd0;
      age_period <= AGE_PERIOD_RESET;
    end else if (do_write) begin
      if ((write_index == REG_IRQ_ENABLE) & write_strobe_bytes[0]) begin
        irq_enable <= write_data[3:0];
      end
      if (write_index == REG_AGE_PERIOD) begin
        age_period <= age_period_written;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // read channel
  always_comb begin
    read_value = 32'd0;
    case (read_index)
      REG_ID: read_value = ID_VALUE;
      REG_CONTROL: read_value[3:0] = {read_policy, mirror_in_sync, mirror_enable};
      REG_STATUS: read_value[8:0] = {core_in_reset, mirror_epoch, 1'b0, link_failed_q, link_training_q, link_up_q};
      REG_LINK_FAIL_CAUSE: read_value[8:0] = link_fail_cause;
      REG_IRQ_STATUS: read_value[3:0] = irq_status;
      REG_IRQ_ENABLE: read_value[3:0] = irq_enable;
      REG_AGE_PERIOD: read_value[15:0] = age_period;
      REG_CE_THRESHOLD: read_value[15:0] = ce_threshold;
      default: begin
        if ((read_index >= REG_FIRST_COUNTER) & (read_index <= REG_LAST_COUNTER)) begin
          read_value[15:0] = counter[read_index[2:0]];
        end
      end
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ar_held <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
    end else begin
      if (ar_held) begin
        ar_held <= 1'b0;
        s_axil_rvalid <= 1'b1;
        s_axil_rresp <= (read_index <= REG_LAST) ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axil_arvalid & s_axil_arready) begin
        ar_held <= 1'b1;
      end else if (s_axil_rvalid & s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
      s_axil_arready <= ~ar_held & ~(s_axil_arvalid & s_axil_arready)
                      & (~s_axil_rvalid | s_axil_rready);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (s_axil_arvalid & s_axil_arready) begin
      read_index <= s_axil_araddr[11:2];
    end
    if (ar_held) begin
      s_axil_rdata <= read_value;
    end
  end

  // core side, strobe edge and reset state
  assign core_write = write_strobe & ~write_strobe_seen;

  always_ff @(posedge clk) begin
    core_in_reset <= rst;
    write_strobe_seen <= write_strobe;
  end

  // CONTROL, epoch and retrain
  always_ff @(posedge clk) begin
    if (rst) begin
      mirror_enable <= 1'b0;
      mirror_in_sync <= 1'b0;
      read_policy <= 2'd0;
      mirror_epoch <= 4'd0;
      link_retrain <= 1'b0;
    end else begin
      if (core_write & (write_index == REG_CONTROL) & write_strobe_bytes[0]) begin
        mirror_enable <= write_data[0];
        // In-sync never outlives mirroring, so a later enable cannot steer reads to a stale mirror.
        mirror_in_sync <= write_data[1] & write_data[0];
        read_policy <= write_data[3:2];
        if (write_data[0] & ~mirror_enable) begin
          mirror_epoch <= mirror_epoch + 4'd1;
        end
      end
      link_retrain <= core_write & (write_index == REG_LINK_CONTROL) & write_strobe_bytes[0] & write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_threshold <= 16'd0;
    end else if (core_write & (write_index == REG_CE_THRESHOLD)) begin
      ce_threshold <= (ce_threshold & ~write_mask) | (write_data & write_mask);
    end
  end

  // link status and events
  assign irq_status_set = {ce_crossed, read_poisoned_q, ingress_poisoned_q, |link_fail_event_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      link_up_q <= 1'b0;
      link_training_q <= 1'b0;
      link_failed_q <= 1'b0;
      link_fail_event_q <= 9'd0;
      ingress_corrected_q <= 4'd0;
      commit_dropped_q <= 4'd0;
      ingress_poisoned_q <= 1'b0;
      read_retry_q <= 1'b0;
      read_poisoned_q <= 1'b0;
      rewrite_q <= 1'b0;
      rewrite_cancel_q <= 1'b0;
    end else begin
      link_up_q <= link_up;
      link_training_q <= link_training;
      link_failed_q <= link_failed;
      link_fail_event_q <= link_fail_event;
      ingress_corrected_q <= ingress_corrected_count;
      commit_dropped_q <= commit_dropped_count;
      ingress_poisoned_q <= ingress_poisoned_event;
      read_retry_q <= read_retry_event;
      read_poisoned_q <= read_poisoned_event;
      rewrite_q <= rewrite_event;
      rewrite_cancel_q <= rewrite_cancel_event;
    end
  end

  // A new event wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_fail_cause <= 9'd0;
      irq_status <= 4'd0;
    end else begin
      if (core_write & (write_index == REG_LINK_FAIL_CAUSE)) begin
        link_fail_cause <= (link_fail_cause & ~(write_data[8:0] & write_mask[8:0])) | link_fail_event_q;
      end else begin
        link_fail_cause <= link_fail_cause | link_fail_event_q;
      end
      if (core_write & (write_index == REG_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~(write_data[3:0] & write_mask[3:0])) | irq_status_set;
      end else begin
        irq_status <= irq_status | irq_status_set;
      end
    end
  end

  // counters
  always_comb begin
    counter_increment[COMMITS_DROPPED] = commit_dropped_q;
    counter_increment[INGRESS_CORRECTED] = ingress_corrected_q;
    counter_increment[INGRESS_POISONED] = {3'd0, ingress_poisoned_q};
    counter_increment[READ_RETRIES] = {3'd0, read_retry_q};
    counter_increment[READ_POISONED] = {3'd0, read_poisoned_q};
    counter_increment[REWRITES] = {3'd0, rewrite_q};
    counter_increment[REWRITES_CANCELLED] = {3'd0, rewrite_cancel_q};
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (rst) begin
        counter[c] <= 16'd0;
      end else if (core_write & (write_index == REG_FIRST_COUNTER + 10'(c))) begin
        counter[c] <= saturating_add(counter[c] & ~write_mask, counter_increment[c]);
      end else begin
        counter[c] <= saturating_add(counter[c], counter_increment[c]);
      end
    end
  end

  // corrected-error threshold
  // A clear that meets a count counts from the cleared value, so the crossing is taken from that
  // base and not from the old count, or a clear beside a corrected beat could lose the interrupt.
  assign corrected_base = (core_write & (write_index == REG_FIRST_COUNTER + 10'(INGRESS_CORRECTED)))
                        ? (counter[INGRESS_CORRECTED] & ~write_mask) : counter[INGRESS_CORRECTED];
  assign corrected_next = saturating_add(corrected_base, ingress_corrected_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_crossed <= 1'b0;
    end else begin
      ce_crossed <= (ce_threshold != 16'd0) & (corrected_base < ce_threshold) & (corrected_next >= ce_threshold);
    end
  end

  // age tick, AGE_PERIOD at least 16
  assign age_last = (age_count >= age_period - 16'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      age_count <= 16'd0;
      age_tick <= 1'b0;
    end else begin
      age_count <= age_last ? 16'd0 : age_count + 16'd1;
      age_tick <= age_last;
    end
  end

endmodule
