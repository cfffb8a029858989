// Round-robin pick among requests, starting after the last grant
module mwd_read_pick #(
  parameter int WIDTH = 64,
  localparam int INDEX_W = $clog2(WIDTH)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [WIDTH-1:0]   request,
  input  logic               advance,
  output logic               any,
  output logic [INDEX_W-1:0] index
);

  logic [INDEX_W-1:0] pointer;
  logic [WIDTH-1:0]   upper;
  logic               upper_any;
  logic [INDEX_W-1:0] upper_index;
  logic [INDEX_W-1:0] lower_index;

  assign upper = request & ({WIDTH{1'b1}} << pointer);

  mwd_read_first #(.WIDTH(WIDTH)) u_upper (
    .request (upper),
    .any     (upper_any),
    .index   (upper_index)
  );

  mwd_read_first #(.WIDTH(WIDTH)) u_lower (
    .request (request),
    .any     (any),
    .index   (lower_index)
  );

  assign index = upper_any ? upper_index : lower_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (advance) begin
      pointer <= index + INDEX_W'(1);
    end
  end

endmodule
