// Line code, header CRC and frame layout of the mirror link, as seen at the pins
`timescale 1ns/1ps
package mwd_code_pkg;

  typedef logic [287:0] beat_t;
  typedef logic [575:0] line_t;
  typedef logic [45:0] address_t;

  localparam int RING_ENTRIES = 252;
  localparam int ENTRIES = 256;

  localparam logic [2:0] FRAME_WRITE = 3'd1;
  localparam logic [2:0] FRAME_READ = 3'd2;
  localparam logic [2:0] FRAME_TRAINING = 3'd3;
  localparam logic [2:0] FRAME_READ_DATA = 3'd4;
  localparam logic [2:0] FRAME_ACK = 3'd5;

  localparam int PATH_LOCAL = 0;
  localparam int PATH_MIRROR = 1;

  // Hsiao (72,64) columns, data bits 0 to 63
  localparam logic [7:0] COLUMN [64] = '{
    8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h13, 8'h15, 8'h16, 8'h19, 8'h1A, 8'h1C, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2A, 8'h2C,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49, 8'h4A, 8'h4C, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8A, 8'h8C, 8'h91, 8'h92, 8'h94, 8'h98, 8'hA1, 8'hA2, 8'hA4,
    8'hA8, 8'hB0, 8'hC1, 8'hC2, 8'hC4, 8'hC8, 8'hD0, 8'hE0, 8'h1F, 8'h2F, 8'h37, 8'h3B, 8'h3D, 8'h3E, 8'h4F, 8'h57};

  // data bits that feed each check bit, the rows of the same matrix
  localparam logic [63:0] CHECK_MASK [8] = '{
    64'hDF04225844B12CB7, 64'hEF0844A88952555B, 64'hF710893112649A6D, 64'h7B2111C22388E38E,
    64'hBD421E043C0F03F0, 64'h3E83E007C00FFC00, 64'hC0FC0007FFF00000, 64'h00FFFFF800000000};

  localparam int WORD_GOOD = 0;
  localparam int WORD_SINGLE = 1;
  localparam int WORD_DOUBLE = 2;

  function automatic logic [7:0] secded_encode(logic [63:0] data);
    logic [7:0] check;
    for (int j = 0; j < 8; j++) check[j] = ^(data & CHECK_MASK[j]);
    return check;
  endfunction

  function automatic logic [71:0] secded_word(logic [63:0] data);
    return {secded_encode(data), data};
  endfunction

  function automatic logic [7:0] secded_syndrome(logic [71:0] word);
    return word[71:64] ^ secded_encode(word[63:0]);
  endfunction

  function automatic int secded_class(logic [71:0] word);
    logic [7:0] syndrome;
    syndrome = secded_syndrome(word);
    if (syndrome == 8'h00) return WORD_GOOD;
    if ($countones(syndrome) == 1) return WORD_SINGLE;
    for (int i = 0; i < 64; i++) if (COLUMN[i] == syndrome) return WORD_SINGLE;
    return WORD_DOUBLE;
  endfunction

  // single errors corrected with regenerated check bits, anything else kept as it is
  function automatic logic [71:0] secded_correct(logic [71:0] word);
    logic [7:0] syndrome;
    logic [63:0] data;
    syndrome = secded_syndrome(word);
    data = word[63:0];
    if (syndrome == 8'h00) return word;
    if ($countones(syndrome) == 1) return secded_word(data);
    for (int i = 0; i < 64; i++) begin
      if (COLUMN[i] == syndrome) begin
        data[i] = ~data[i];
        return secded_word(data);
      end
    end
    return word;
  endfunction

  function automatic logic [71:0] line_word(line_t line, int w);
    return line[72*w +: 72];
  endfunction

  function automatic bit line_good(line_t line);
    for (int w = 0; w < 8; w++) if (secded_syndrome(line[72*w +: 72]) != 8'h00) return 0;
    return 1;
  endfunction

  function automatic bit beat_good(beat_t beat);
    for (int w = 0; w < 4; w++) if (secded_syndrome(beat[72*w +: 72]) != 8'h00) return 0;
    return 1;
  endfunction

  function automatic line_t make_line(logic [511:0] data);
    line_t line;
    for (int w = 0; w < 8; w++) line[72*w +: 72] = secded_word(data[64*w +: 64]);
    return line;
  endfunction

  function automatic beat_t make_beat(logic [255:0] data);
    beat_t beat;
    for (int w = 0; w < 4; w++) beat[72*w +: 72] = secded_word(data[64*w +: 64]);
    return beat;
  endfunction

  function automatic int beat_corrected(beat_t beat);
    int count = 0;
    for (int w = 0; w < 4; w++) if (secded_class(beat[72*w +: 72]) == WORD_SINGLE) count++;
    return count;
  endfunction

  // the line as ingress stores it, with the number of corrected words and the poison flag
  function automatic line_t ingress_line(line_t raw, output int corrected, output bit poisoned);
    line_t stored;
    corrected = 0;
    poisoned = 0;
    for (int w = 0; w < 8; w++) begin
      case (secded_class(raw[72*w +: 72]))
        WORD_SINGLE: corrected++;
        WORD_DOUBLE: poisoned = 1;
        default: ;
      endcase
      stored[72*w +: 72] = secded_correct(raw[72*w +: 72]);
    end
    return stored;
  endfunction

  // lines never written start with this content in both copies
  function automatic line_t initial_line(address_t address);
    logic [511:0] data;
    for (int k = 0; k < 8; k++) begin
      data[64*k +: 32] = address[31:0] ^ (32'h9E3779B9 * (k + 1));
      data[64*k + 32 +: 32] = {18'(address[45:32]), 14'(k)} ^ 32'h5A5A0000;
    end
    return make_line(data);
  endfunction

  // CRC-16 0x1021 from 0xFFFF, most significant bit first
  function automatic logic [15:0] crc16(logic [103:0] bits);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = 103; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // frame as both groups carry it
  typedef struct {
    logic [2:0] kind;
    logic [3:0] sequence_number;
    logic [92:0] payload;
    beat_t data0;
    beat_t data1;
  } frame_t;

  function automatic void frame_halves(frame_t frame, output logic [59:0] half0, output logic [59:0] half1);
    half0 = {frame.payload[52:0], frame.sequence_number, frame.kind};
    half1[43:0] = {frame.payload[92:53], frame.sequence_number};
    half1[59:44] = crc16({half1[43:0], half0});
  endfunction

  // one core cycle of one group: {cmd[7:0], data[35:0]} for the first and second UI
  function automatic logic [43:0] frame_ui(beat_t data, logic [59:0] half, int ui);
    logic [7:0] command;
    for (int l = 0; l < 7; l++) command[l] = half[7*ui + l];
    if (ui % 2 == 0) command[7] = (ui == 0);
    else command[7] = half[56 + ui / 2];
    return {command, data[36*ui +: 36]};
  endfunction

  // group data of a training frame
  function automatic beat_t training_data(int group);
    beat_t data;
    for (int u = 0; u < 8; u++)
      for (int l = 0; l < 36; l++)
        data[36*u + l] = u[0] ^ l[0] ^ group[0];
    return data;
  endfunction

  // identifiers
  function automatic logic [9:0] link_id_tag(logic [22:0] id);
    return id[22:13];
  endfunction

  function automatic logic [3:0] link_id_epoch(logic [22:0] id);
    return id[12:9];
  endfunction

  function automatic logic [8:0] link_id_slot(logic [22:0] id);
    return id[8:0];
  endfunction

  // deterministic generator, so that a run repeats on any simulator
  class random_source;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'(seed) ^ 64'h2545F4914F6CDD1D;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [511:0] wide();
      logic [511:0] value;
      for (int k = 0; k < 16; k++) value[32*k +: 32] = next();
      return value;
    endfunction
  endclass

endpackage
