// Double-data-rate lane cell of the mirror transmitter. Two flops on the transmit branch, one for each
// edge, hold the lane state, and the pin is their XOR. At a rising edge rise_q takes first ^ fall_q, so
// the pin shows first, and at a falling edge fall_q takes second_q ^ rise_q, so it shows second.
// second_q holds the second unit interval on the core_clk tree until that falling edge.
module mwd_ddr_out (
  input  logic clk,
  input  logic branch_clk,
  input  logic first,
  input  logic second,
  output logic pin
);

  logic second_q;
  logic rise_q;
  logic fall_q;

  always_ff @(posedge clk) begin
    second_q <= second;
  end

  // lane flops
  // The pin is right after every edge whatever the two flops held before, so they have no reset. A
  // reset would stop the forwarded clocks, and on entry it would flash a stray unit interval on any
  // lane whose flops both held 1.
  always_ff @(posedge branch_clk) begin
    rise_q <= first ^ fall_q;
  end

  always_ff @(negedge branch_clk) begin
    fall_q <= second_q ^ rise_q;
  end

  // One input moves at each edge, so a single XOR cell cannot glitch.
  XOR2x2_ASAP7_75t_R u_pin (
    .A (rise_q),
    .B (fall_q),
    .Y (pin)
  );

endmodule
