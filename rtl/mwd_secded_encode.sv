// (72,64) Hsiao check bits
module mwd_secded_encode
  import mwd_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0]  check
);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      check[j] = ^(data & SECDED_MASK[j]);
    end
  end

endmodule
