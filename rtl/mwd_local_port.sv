// Local port write channel: beats read from the banks go out through the lp_wr output register.
// The output register and a two-entry queue behind it hold every beat read. The scoreboard plans
// a read a cycle before it is issued, so room means two free places: one for the read already
// planned and one for the read being planned.
module mwd_local_port
  import mwd_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                port_stop,

  // read issued to the banks this cycle
  input  logic                issue_valid,
  input  logic                issue_beat,
  input  logic [ENTRY_W-1:0]  issue_entry,
  input  logic                issue_generation,
  input  logic                issue_west,
  output logic                room,

  // bank and header read data
  input  logic [BEAT_W-1:0]   bank0_data,
  input  logic [BEAT_W-1:0]   bank1_data,
  input  logic [55:0]         header_data,

  // local port
  output logic                lp_wr_valid,
  input  logic                lp_wr_ready,
  output logic [BEAT_W-1:0]   lp_wr_data,
  output logic [ADDR_W-1:0]   lp_wr_addr,
  output logic [LP_ID_W-1:0]  lp_wr_id,
  output logic                lp_wr_last,

  output logic [COUNT_W-1:0]  local_write_count
);

  typedef struct packed {
    logic [BEAT_W-1:0]  data;
    logic [ADDR_W-1:0]  addr;
    logic [LP_ID_W-1:0] id;
    logic               last;
    logic               west;
  } item_t;

  // read in flight
  logic               read_valid;
  logic               read_beat;
  logic [ENTRY_W-1:0] read_entry;
  logic               read_generation;
  logic               read_west;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      read_beat <= issue_beat;
      read_entry <= issue_entry;
      read_generation <= issue_generation;
      read_west <= issue_west;
    end
  end

  // Beat 1 carries the address and tag that came with beat 0.
  logic [ADDR_W-1:0] line_addr;
  logic [TAG_W-1:0]  line_tag;
  item_t             arriving;

  always_comb begin
    arriving.data = read_beat ? bank1_data : bank0_data;
    arriving.addr = read_beat ? line_addr : header_data[ADDR_W-1:0];
    arriving.id = {read_beat ? line_tag : header_data[55:46], read_generation, read_entry};
    arriving.last = read_beat;
    arriving.west = read_west;
  end

  always_ff @(posedge clk) begin
    if (read_valid & ~read_beat) begin
      line_addr <= header_data[ADDR_W-1:0];
      line_tag <= header_data[55:46];
    end
  end

  // output register and queue
  item_t      out_item;
  item_t      queue_head;
  item_t      queue_tail;
  logic [1:0] queue_count;
  logic       pop;
  logic       out_free;

  assign pop = lp_wr_valid & lp_wr_ready;
  assign out_free = ~lp_wr_valid | pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      lp_wr_valid <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (out_free) begin
        lp_wr_valid <= (queue_count != 2'd0) | read_valid;
      end
      case ({out_free & (queue_count != 2'd0), read_valid & (~out_free | (queue_count != 2'd0))})
        2'b10:   queue_count <= queue_count - 2'd1;
        2'b01:   queue_count <= queue_count + 2'd1;
        default: queue_count <= queue_count;
      endcase
    end

    // stopped an edge ahead of the reset
    if (port_stop) begin
      lp_wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_item <= (queue_count != 2'd0) ? queue_head : arriving;
    end
    if (out_free & (queue_count != 2'd0)) begin
      queue_head <= (queue_count == 2'd2) ? queue_tail : arriving;
    end else if (read_valid & (queue_count == 2'd0)) begin
      queue_head <= arriving;
    end
    if (read_valid & (queue_count != 2'd0) & ~(out_free & (queue_count == 2'd1))) begin
      queue_tail <= arriving;
    end
  end

  assign lp_wr_data = out_item.data;
  assign lp_wr_addr = out_item.addr;
  assign lp_wr_id = out_item.id;

  // The last flag has its own reset and loads only with a beat, so lp_wr_last is never X, not even
  // before the first write.
  logic out_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_last <= 1'b0;
    end else if (out_free & ((queue_count != 2'd0) | read_valid)) begin
      out_last <= (queue_count != 2'd0) ? queue_head.last : arriving.last;
    end
  end

  assign lp_wr_last = out_last;

  // places held or claimed
  logic [2:0] held;

  assign held = {2'b00, lp_wr_valid} + {1'b0, queue_count} + {2'b00, read_valid};
  assign room = held < 3'd2;

  // west writes sent on the local path
  always_ff @(posedge clk) begin
    if (rst) begin
      local_write_count <= '0;
    end else if (pop & out_last & out_item.west) begin
      local_write_count <= local_write_count + COUNT_W'(1);
    end
  end

  assert property (@(posedge clk) disable iff (rst) queue_count != 2'd3);

endmodule
