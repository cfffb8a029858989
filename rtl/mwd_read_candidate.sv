// Round-robin pick among 64 requests, registered a cycle ahead. The grant of a candidate is not
// fed into the next pick, which keeps it off the grant path. A pick that lands on the index just
// taken is shown as not valid, and the moved mask avoids it a cycle later.
module mwd_read_candidate #(
  parameter int WIDTH = 64,
  localparam int INDEX_W = $clog2(WIDTH)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [WIDTH-1:0]   request,
  input  logic               take,
  output logic               valid,
  output logic [INDEX_W-1:0] index
);

  logic [WIDTH-1:0]   mask;
  logic [WIDTH-1:0]   upper;
  logic               upper_any;
  logic [INDEX_W-1:0] upper_index;
  logic               lower_any;
  logic [INDEX_W-1:0] lower_index;
  logic               picked;
  logic               taken;
  logic [INDEX_W-1:0] taken_index;

  // requests at or above the mask boundary go first
  assign upper = request & mask;

  mwd_read_first #(.WIDTH(WIDTH)) u_upper (
    .request (upper),
    .any     (upper_any),
    .index   (upper_index)
  );

  mwd_read_first #(.WIDTH(WIDTH)) u_lower (
    .request (request),
    .any     (lower_any),
    .index   (lower_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      picked <= 1'b0;
      taken <= 1'b0;
      mask <= '1;
    end else begin
      picked <= lower_any;
      taken <= take;
      if (take) begin
        mask <= {WIDTH{1'b1}} << (index + INDEX_W'(1));
      end
    end
  end

  always_ff @(posedge clk) begin
    index <= upper_any ? upper_index : lower_index;
    taken_index <= index;
  end

  assign valid = picked & ~(taken & (index == taken_index));

endmodule
