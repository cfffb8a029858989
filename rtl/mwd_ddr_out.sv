// Double-data-rate lane cell of the mirror transmitter
module mwd_ddr_out (
  input  logic clk,
  input  logic branch_clk,
  input  logic first,
  input  logic second,
  output logic pin
);

  logic first_q;
  logic second_q;
  logic branch_clk_n;

  // lane flops on the main clock tree
  always_ff @(negedge clk) begin
    first_q <= first;
  end

  always_ff @(posedge clk) begin
    second_q <= second;
  end

  // The consensus term holds the pin while both flops agree, so a select edge
  // between equal UIs cannot glitch. Every transition happens at a branch_clk edge.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (branch_clk),
    .Y (branch_clk_n)
  );

  AO222x2_ASAP7_75t_R u_select (
    .A1 (branch_clk),
    .A2 (first_q),
    .B1 (branch_clk_n),
    .B2 (second_q),
    .C1 (first_q),
    .C2 (second_q),
    .Y  (pin)
  );

endmodule
