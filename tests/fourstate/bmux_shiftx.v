// $bmux as an indexed part-select, for write_verilog
(* techmap_celltype = "$bmux" *)
module bmux_to_shiftx (A, S, Y);
  parameter WIDTH = 1;
  parameter S_WIDTH = 1;

  input  [(WIDTH << S_WIDTH)-1:0] A;
  input  [S_WIDTH-1:0]            S;
  output [WIDTH-1:0]              Y;

  wire [S_WIDTH+31:0] offset = S * WIDTH;

  assign Y = A[offset +: WIDTH];
endmodule
