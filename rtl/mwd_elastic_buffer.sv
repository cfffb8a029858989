// Elastic buffer of one mirror receive group. The receive side writes each frame a segment per
// cycle into the entry at its write pointer and moves the pointer on with the last segment, or drops
// the frame and flips the overflow toggle if the buffer is full. The core side pops whole entries,
// reads a popped entry in the cycle after the pop and registers it right after the read multiplexer,
// which is safe because the read pointer is handed to the receive side one cycle late. Both
// pointers cross as Gray codes.
module mwd_elastic_buffer #(
  parameter int DEPTH = 8,
  parameter int SEGMENT_W = 87,
  parameter int HEAD_LSB = 36,
  parameter int HEAD_W = 4,
  localparam int SEGMENTS = 4,
  localparam int ENTRY_W = SEGMENTS * SEGMENT_W,
  localparam int INDEX_W = $clog2(2 * DEPTH)
) (
  // receive side
  input  logic                 write_clk,
  input  logic                 write_rst_n,
  input  logic                 segment_valid,
  input  logic [1:0]           segment,
  input  logic [SEGMENT_W-1:0] segment_data,

  // core side
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 pop,
  output logic                 nonempty,
  output logic [INDEX_W-1:0]   occupancy,
  output logic [HEAD_W-1:0]    head_field,
  output logic [ENTRY_W-1:0]   popped,
  output logic                 overflow
);

  localparam int ADDRESS_W = $clog2(DEPTH);

  // Pointers count through the middle 2 x DEPTH codes of the reflected Gray code. Its first and last
  // codes differ in one bit only, so the sequence is cyclic for a depth that is not a power of two.
  localparam int BASE = 2 ** (INDEX_W - 1) - DEPTH;
  localparam logic [INDEX_W-1:0] LAST_INDEX = INDEX_W'(2 * DEPTH - 1);
  localparam logic [ADDRESS_W-1:0] LAST_ADDRESS = ADDRESS_W'(DEPTH - 1);

  function automatic logic [INDEX_W-1:0] index_to_gray(input logic [INDEX_W-1:0] index);
    logic [INDEX_W-1:0] code;
    code = index + INDEX_W'(BASE);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [INDEX_W-1:0] gray_to_index(input logic [INDEX_W-1:0] gray);
    logic [INDEX_W-1:0] code;
    code[INDEX_W-1] = gray[INDEX_W-1];
    for (int b = INDEX_W - 2; b >= 0; b--) begin
      code[b] = code[b+1] ^ gray[b];
    end
    return code - INDEX_W'(BASE);
  endfunction

  function automatic logic [INDEX_W-1:0] distance(input logic [INDEX_W-1:0] ahead,
                                                   input logic [INDEX_W-1:0] behind);
    if (ahead >= behind) begin
      return ahead - behind;
    end
    return ahead + INDEX_W'(2 * DEPTH) - behind;
  endfunction

  logic [DEPTH-1:0][SEGMENTS-1:0][SEGMENT_W-1:0] storage;

  // receive side state
  logic [INDEX_W-1:0]   write_index;
  logic [ADDRESS_W-1:0] write_address;
  logic [INDEX_W-1:0]   write_gray;
  logic [INDEX_W-1:0]   release_gray_sync;
  logic [INDEX_W-1:0]   release_index_seen;
  logic                 full;
  logic                 frame_kept;
  logic                 store_segment;
  logic                 overflow_toggle;

  // core side state
  logic [INDEX_W-1:0]   read_index;
  logic [ADDRESS_W-1:0] read_address;
  logic [DEPTH-1:0]     popped_select;
  logic [ENTRY_W-1:0]   popped_entry;
  logic [INDEX_W-1:0]   release_gray;
  logic [INDEX_W-1:0]   write_gray_sync;
  logic [INDEX_W-1:0]   write_index_seen;
  logic                 overflow_toggle_sync;
  logic                 overflow_seen;

  // receive side
  mwd_sync #(.WIDTH(INDEX_W)) u_release_sync (
    .clk (write_clk),
    .d   (release_gray),
    .q   (release_gray_sync)
  );

  assign full = (distance(write_index, release_index_seen) == INDEX_W'(DEPTH));
  assign store_segment = segment_valid & ((segment == 2'd0) ? ~full : frame_kept);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      release_index_seen <= '0;
      frame_kept <= 1'b0;
      overflow_toggle <= 1'b0;
      write_index <= '0;
      write_address <= '0;
      write_gray <= index_to_gray('0);
    end else begin
      release_index_seen <= gray_to_index(release_gray_sync);
      if (segment_valid & (segment == 2'd0)) begin
        frame_kept <= ~full;
        if (full) begin
          overflow_toggle <= ~overflow_toggle;
        end
      end
      if (segment_valid & (segment == 2'd3) & frame_kept) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
        write_address <= (write_address == LAST_ADDRESS) ? '0 : write_address + 1'b1;
        write_gray <= index_to_gray((write_index == LAST_INDEX) ? '0 : write_index + 1'b1);
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (store_segment) begin
      storage[write_address][segment] <= segment_data;
    end
  end

  // core side
  mwd_sync #(.WIDTH(INDEX_W)) u_write_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  mwd_sync u_overflow_sync (
    .clk (clk),
    .d   (overflow_toggle),
    .q   (overflow_toggle_sync)
  );

  assign nonempty = (read_index != write_index_seen);
  assign occupancy = distance(write_index_seen, read_index);
  assign overflow = overflow_toggle_sync ^ overflow_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index_seen <= '0;
      read_index <= '0;
      read_address <= '0;
      popped_select <= '0;
      release_gray <= index_to_gray('0);
      overflow_seen <= overflow_toggle_sync;
    end else begin
      write_index_seen <= gray_to_index(write_gray_sync);
      if (pop & nonempty) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
        read_address <= (read_address == LAST_ADDRESS) ? '0 : read_address + 1'b1;
      end
      for (int e = 0; e < DEPTH; e++) begin
        popped_select[e] <= pop & nonempty & (read_address == ADDRESS_W'(e));
      end
      release_gray <= index_to_gray(read_index);
      overflow_seen <= overflow_toggle_sync;
    end
  end

  assign head_field = storage[read_address][0][HEAD_LSB +: HEAD_W];

  // Popped entry register. The one-hot select is all zero without a pop, so these flops only ever
  // sample an entry that the receive side has finished and will not touch until the release.
  always_comb begin
    popped_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      popped_entry = popped_entry | (storage[e] & {ENTRY_W{popped_select[e]}});
    end
  end

  always_ff @(posedge clk) begin
    popped <= popped_entry;
  end

  assert property (@(posedge clk) disable iff (rst) ((popped_select & (popped_select - 1'b1)) == '0));

endmodule
