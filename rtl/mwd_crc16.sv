// CRC-16 of a mirror frame header (polynomial 0x1021, preset 0xFFFF, most significant bit first)
module mwd_crc16 (
  input  logic [103:0] data,
  output logic [15:0]  crc
);

  typedef logic [15:0][103:0] mask_t;

  // The serial form would map to a chain of about a hundred XORs. We work out at elaboration which
  // data bits reach each CRC bit, so every bit is a balanced XOR tree of its data bits.
  function automatic mask_t data_masks();
    mask_t masks;
    logic [103:0] one_bit;
    logic [15:0]  state;
    for (int b = 0; b < 104; b++) begin
      one_bit = 104'd1 << b;
      state = 16'h0000;
      for (int i = 103; i >= 0; i--) begin
        state = {state[14:0], 1'b0} ^ ((state[15] ^ one_bit[i]) ? 16'h1021 : 16'h0000);
      end
      for (int j = 0; j < 16; j++) begin
        masks[j][b] = state[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [15:0] preset_term();
    logic [15:0] state;
    state = 16'hFFFF;
    for (int i = 103; i >= 0; i--) begin
      state = {state[14:0], 1'b0} ^ (state[15] ? 16'h1021 : 16'h0000);
    end
    return state;
  endfunction

  localparam mask_t MASKS = data_masks();
  localparam logic [15:0] PRESET_TERM = preset_term();

  for (genvar j = 0; j < 16; j++) begin : g_bit
    assign crc[j] = PRESET_TERM[j] ^ (^(data & MASKS[j]));
  end

endmodule
