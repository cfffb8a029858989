// Test clock multiplexer at a clock root. The select is static in each mode, so an AO22 with
// an inverted select is glitch free here. The constraints name the AO22 instance u_mux.
module mwd_test_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (functional_select),
    .A2 (functional_clk),
    .B1 (test_mode),
    .B2 (test_clk),
    .Y  (clk_out)
  );

endmodule
