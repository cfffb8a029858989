// Write ingress. Beats come from one source a line at a time (a rewrite wins at a line boundary)
// into a two-deep input stage, so that both ready outputs can be registers. Each beat is checked
// and corrected on its way to its bank's write register, and the banks are written strictly in beat
// order, waiting while a dispatch read has the bank.
module mwd_ingress
  import mwd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 port_stop,

  // west write request
  input  logic                 wr_req_valid,
  output logic                 wr_req_ready,
  input  logic [BEAT_W-1:0]    wr_req_data,
  input  logic [ADDR_W-1:0]    wr_req_addr,
  input  logic [TAG_W-1:0]     wr_req_tag,
  input  logic                 wr_req_last,

  // rewrite from read control
  input  logic                 rewrite_valid,
  output logic                 rewrite_ready,
  input  logic [BEAT_W-1:0]    rewrite_data,
  input  logic                 rewrite_last,
  input  logic [ADDR_W-1:0]    rewrite_addr,
  input  logic                 rewrite_to_mirror,
  input  logic [1:0]           rewrite_slot,

  // allocation
  input  logic [ENTRY_W-1:0]   alloc_entry,
  input  logic                 alloc_ok,
  input  logic [RETRY_SLOTS-1:0] rewrite_free,
  output logic                 alloc_valid,
  output logic                 alloc_rewrite,
  output logic [1:0]           alloc_slot,
  output logic                 alloc_to_mirror,

  // west write ordering
  output logic                 write_accept_valid,
  output logic [ADDR_W-1:0]    write_accept_addr,
  output logic [COUNT_W-1:0]   write_accept_count,

  // bank writes
  input  logic                 bank0_busy,
  input  logic                 bank1_busy,
  output logic                 bank0_write,
  output logic [ENTRY_W-1:0]   bank0_entry,
  output logic [BEAT_W-1:0]    bank0_data,
  output logic [55:0]          header_data,
  output logic                 bank1_write,
  output logic [ENTRY_W-1:0]   bank1_entry,
  output logic [BEAT_W-1:0]    bank1_data,

  // poisoned words and counters
  output logic                 poison_valid,
  output logic [ENTRY_W-1:0]   poison_entry,
  output logic [3:0]           ingress_corrected_count,
  output logic                 ingress_poisoned_event
);

  typedef struct packed {
    logic [BEAT_W-1:0]  data;
    logic [ADDR_W-1:0]  addr;
    logic [TAG_W-1:0]   tag;
    logic [ENTRY_W-1:0] entry;
    logic               beat;
    logic               west;
  } beat_t;

  // input handshakes
  logic take_west;
  logic take_rewrite;
  logic take;
  logic take_first;
  beat_t incoming;

  logic               line_open;
  logic               line_rewrite;
  logic [ENTRY_W-1:0] line_entry;

  assign take_west = wr_req_valid & wr_req_ready;
  assign take_rewrite = rewrite_valid & rewrite_ready;
  assign take = take_west | take_rewrite;
  assign take_first = take & ~line_open;

  always_comb begin
    if (take_rewrite) begin
      incoming.data = rewrite_data;
      incoming.addr = rewrite_addr;
      incoming.tag = '0;
      incoming.west = 1'b0;
    end else begin
      incoming.data = wr_req_data;
      incoming.addr = wr_req_addr;
      incoming.tag = wr_req_tag;
      incoming.west = 1'b1;
    end
    incoming.beat = line_open;
    if (line_open) begin
      incoming.entry = line_entry;
    end else if (take_rewrite) begin
      incoming.entry = ENTRY_W'(RING_ENTRIES) + ENTRY_W'(rewrite_slot);
    end else begin
      incoming.entry = alloc_entry;
    end
  end

  // line state
  always_ff @(posedge clk) begin
    if (rst) begin
      line_open <= 1'b0;
      line_rewrite <= 1'b0;
    end else if (take) begin
      line_open <= ~line_open;
      line_rewrite <= take_rewrite;
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      line_entry <= incoming.entry;
    end
  end

  // allocation request, applied by the scoreboard at the next edge
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= take_first;
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      alloc_rewrite <= take_rewrite;
      alloc_slot <= rewrite_slot;
      alloc_to_mirror <= rewrite_to_mirror;
      write_accept_addr <= incoming.addr;
    end
  end

  assign write_accept_valid = alloc_valid & ~alloc_rewrite;

  // The count steps at the acceptance edge, so a read accepted in any later cycle counts this write.
  // The incremented count is kept ready, so the late west valid only enables the load.
  logic [COUNT_W-1:0] write_accept_following;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_accept_count <= '0;
      write_accept_following <= COUNT_W'(1);
    end else if (take_west & ~line_open) begin
      write_accept_count <= write_accept_following;
      write_accept_following <= write_accept_following + COUNT_W'(1);
    end
  end

  // input stage and skid register
  beat_t main_beat;
  beat_t skid_beat;
  logic  main_valid;
  logic  skid_valid;
  logic  main_go;
  logic  main_free;
  logic  skid_valid_next;

  assign main_free = ~main_valid | main_go;

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_free) begin
      skid_valid_next = skid_valid & take;
    end else if (take) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (main_free) begin
        main_valid <= skid_valid | take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        main_beat <= skid_beat;
      end else begin
        main_beat <= incoming;
      end
    end
    if (take & (skid_valid | ~main_free)) begin
      skid_beat <= incoming;
    end
  end

  // source for the next cycle
  logic boundary_next;
  logic open_next;
  logic rewrite_next;
  logic west_ready_next;
  logic rewrite_ready_next;

  assign open_next = line_open ^ take;
  assign rewrite_next = open_next ? (take ? take_rewrite : line_rewrite) : 1'b0;
  assign boundary_next = ~open_next;

  // An allocation still in flight leaves alloc_ok stale, so the next line waits one cycle.
  always_comb begin
    west_ready_next = 1'b0;
    rewrite_ready_next = 1'b0;
    if (~skid_valid_next) begin
      if (~boundary_next) begin
        west_ready_next = ~rewrite_next;
        rewrite_ready_next = rewrite_next;
      end else if (~alloc_valid) begin
        if (rewrite_valid & ~take_rewrite & rewrite_free[rewrite_slot]) begin
          rewrite_ready_next = 1'b1;
        end else begin
          west_ready_next = alloc_ok;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_req_ready <= 1'b0;
      rewrite_ready <= 1'b0;
    end else begin
      wr_req_ready <= west_ready_next;
      rewrite_ready <= rewrite_ready_next;
    end

    // stopped an edge ahead of the reset
    if (port_stop) begin
      wr_req_ready <= 1'b0;
    end
  end

  // check and correct
  logic [BEAT_W-1:0] corrected;
  logic [3:0]        single_error;
  logic [3:0]        double_error;

  for (genvar w = 0; w < 4; w++) begin : g_check
    mwd_secded_check u_check (
      .word         (main_beat.data[72*w +: 72]),
      .corrected    (corrected[72*w +: 72]),
      .single_error (single_error[w]),
      .double_error (double_error[w])
    );
  end

  // bank write registers, written in beat order
  logic w0_valid;
  logic w1_valid;
  logic next_bank;
  logic w0_load;
  logic w1_load;

  assign bank0_write = w0_valid & ~next_bank & ~bank0_busy;
  assign bank1_write = w1_valid & next_bank & ~bank1_busy;

  assign w0_load = main_valid & ~main_beat.beat & (~w0_valid | bank0_write);
  assign w1_load = main_valid & main_beat.beat & (~w1_valid | bank1_write);
  assign main_go = w0_load | w1_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      w0_valid <= 1'b0;
      w1_valid <= 1'b0;
      next_bank <= 1'b0;
    end else begin
      if (w0_load) begin
        w0_valid <= 1'b1;
      end else if (bank0_write) begin
        w0_valid <= 1'b0;
      end
      if (w1_load) begin
        w1_valid <= 1'b1;
      end else if (bank1_write) begin
        w1_valid <= 1'b0;
      end
      if (bank0_write) begin
        next_bank <= 1'b1;
      end else if (bank1_write) begin
        next_bank <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w0_load) begin
      bank0_entry <= main_beat.entry;
      bank0_data <= corrected;
      header_data <= {main_beat.tag, main_beat.addr};
    end
    if (w1_load) begin
      bank1_entry <= main_beat.entry;
      bank1_data <= corrected;
    end
  end

  // poison marking and counters, west writes only
  logic line_poisoned;
  logic beat_poisoned;
  logic count_beat;
  logic checked_valid;
  logic checked_last;

  assign count_beat = main_go & main_beat.west;
  assign beat_poisoned = |double_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      checked_valid <= 1'b0;
      poison_valid <= 1'b0;
      ingress_corrected_count <= '0;
    end else begin
      checked_valid <= count_beat;
      poison_valid <= count_beat & beat_poisoned;
      ingress_corrected_count <= count_beat ?
        4'({3'b000, single_error[0]} + {3'b000, single_error[1]} +
           {3'b000, single_error[2]} + {3'b000, single_error[3]}) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (main_go) begin
      poison_entry <= main_beat.entry;
      checked_last <= main_beat.beat;
    end
  end

  // one event per write, a cycle after its second beat is checked
  always_ff @(posedge clk) begin
    if (rst) begin
      line_poisoned <= 1'b0;
      ingress_poisoned_event <= 1'b0;
    end else begin
      ingress_poisoned_event <= checked_valid & checked_last & (line_poisoned | poison_valid);
      if (checked_valid) begin
        line_poisoned <= ~checked_last & poison_valid;
      end
    end
  end

  // The beat order is kept by line_open, and the last flags only have to agree with it.
  assert property (@(posedge clk) disable iff (rst) ~take_west | (wr_req_last == line_open));
  assert property (@(posedge clk) disable iff (rst) ~take_rewrite | (rewrite_last == line_open));
  assert property (@(posedge clk) disable iff (rst) ~(take_west & take_rewrite));

endmodule
