// One-hot decode of a read index, built from two 3-bit predecoders
module mwd_read_decode
  import mwd_pkg::*;
(
  input  logic                    enable,
  input  logic [READ_INDEX_W-1:0] index,
  output logic [READS-1:0]        hits
);

  logic [7:0] upper;
  logic [7:0] lower;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      upper[j] = enable & (index[5:3] == 3'(j));
      lower[j] = index[2:0] == 3'(j);
    end
    for (int i = 0; i < READS; i++) begin
      hits[i] = upper[i / 8] & lower[i % 8];
    end
  end

endmodule
