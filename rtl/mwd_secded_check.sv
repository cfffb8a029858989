// (72,64) Hsiao check and single-error correction
module mwd_secded_check
  import mwd_pkg::*;
(
  input  logic [71:0] word,
  output logic [71:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  logic [7:0]  computed;
  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic        data_error;
  logic        check_error;

  mwd_secded_encode u_encode (
    .data  (word[63:0]),
    .check (computed)
  );

  assign syndrome = computed ^ word[71:64];

  // data bit columns
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      logic [7:0] column;
      for (int j = 0; j < 8; j++) begin
        column[j] = SECDED_MASK[j][i];
      end
      flip[i] = (syndrome == column);
    end
  end

  assign data_error = |flip;
  assign check_error = (syndrome != 8'd0) & ((syndrome & (syndrome - 8'd1)) == 8'd0);
  assign single_error = data_error | check_error;
  assign double_error = (syndrome != 8'd0) & ~single_error;

  // Every column has odd weight, so an even syndrome never matches one and an uncorrectable
  // word passes through unchanged without a select on double_error. A data error keeps the
  // received check bits, which are then right for the corrected data.
  assign corrected = {check_error ? computed : word[71:64], word[63:0] ^ flip};

endmodule
