// Read return buffer: four 576-bit lines, the (72,64) checks on their way in, and the beat
// multiplexer into the west response and rewrite registers. A mirror line is written whole in
// one cycle. A local line is written a beat at a time over the same two half buses, which the
// mirror takes whenever it delivers, because mirror data cannot wait. The check results are
// registered and come out a cycle after the write.
module mwd_read_buffer
  import mwd_pkg::*;
(
  input  logic                    clk,

  input  logic [LINE_W-1:0]       mirror_line,
  input  logic [BEAT_W-1:0]       local_beat,
  input  logic                    take_mirror,
  input  logic [RETURN_SLOTS-1:0] write_low,
  input  logic [RETURN_SLOTS-1:0] write_high,
  output logic                    fail_low,
  output logic                    fail_high,

  input  logic [1:0]              select_slot,
  input  logic                    select_high,
  input  logic                    load_response,
  input  logic                    load_rewrite,
  output logic [BEAT_W-1:0]       response_data,
  output logic [BEAT_W-1:0]       rewrite_data
);

  // half buses
  logic [BEAT_W-1:0] bus_low;
  logic [BEAT_W-1:0] bus_high;

  assign bus_low = take_mirror ? mirror_line[BEAT_W-1:0] : local_beat;
  assign bus_high = take_mirror ? mirror_line[LINE_W-1:BEAT_W] : local_beat;

  // word checks, any non-zero syndrome fails, registered a cycle after the bus
  logic [7:0] single_error;
  logic [7:0] double_error;
  logic [7:0] word_fail;

  for (genvar w = 0; w < 4; w++) begin : g_check
    mwd_secded_check u_low (
      .word         (bus_low[72*w +: 72]),
      .corrected    (),
      .single_error (single_error[w]),
      .double_error (double_error[w])
    );
    mwd_secded_check u_high (
      .word         (bus_high[72*w +: 72]),
      .corrected    (),
      .single_error (single_error[w+4]),
      .double_error (double_error[w+4])
    );
  end

  always_ff @(posedge clk) begin
    word_fail <= single_error | double_error;
  end

  assign fail_low = |word_fail[3:0];
  assign fail_high = |word_fail[7:4];

  // lines
  logic [RETURN_SLOTS-1:0][BEAT_W-1:0] line_low;
  logic [RETURN_SLOTS-1:0][BEAT_W-1:0] line_high;

  always_ff @(posedge clk) begin
    for (int k = 0; k < RETURN_SLOTS; k++) begin
      if (write_low[k]) begin
        line_low[k] <= bus_low;
      end
      if (write_high[k]) begin
        line_high[k] <= bus_high;
      end
    end
  end

  // outgoing beat
  logic [BEAT_W-1:0] beat;

  assign beat = select_high ? line_high[select_slot] : line_low[select_slot];

  always_ff @(posedge clk) begin
    if (load_response) begin
      response_data <= beat;
    end
    if (load_rewrite) begin
      rewrite_data <= beat;
    end
  end

endmodule
