// CRC-16 of a mirror frame header (polynomial 0x1021, preset 0xFFFF, most significant bit first)
module mwd_crc16 (
  input  logic [103:0] data,
  output logic [15:0]  crc
);

  always_comb begin
    logic [15:0] state;
    logic        feedback;
    state = 16'hFFFF;
    for (int i = 103; i >= 0; i--) begin
      feedback = state[15] ^ data[i];
      state = {state[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    crc = state;
  end

endmodule
