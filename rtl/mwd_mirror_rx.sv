// Mirror link receiver. Each group captures its lanes and writes whole frames into its own elastic
// buffer in its forwarded clock domain. The core side pops a pair as soon as both buffers hold a
// frame and registers the two entries in the next cycle. The cycle after that computes CRC, pairing,
// type, pattern and acknowledge word checks into a register, and the next one decides on the frame
// and applies it (acknowledges, credits, read data, training). The link state machine trains after
// a core reset or a retrain and fails the link on a frame error, an overflow, a silent group, a
// training time-out or an age time-out.
module mwd_mirror_rx
  import mwd_pkg::*;
#(
  parameter int RX_ELASTIC_DEPTH = 6
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          core_rst_n,
  input  logic                          rx_clk0,
  input  logic                          rx_clk1,

  // pins
  input  logic [DATA_LANES-1:0]         mrx0_data,
  input  logic [CMD_LANES-1:0]          mrx0_cmd,
  input  logic [DATA_LANES-1:0]         mrx1_data,
  input  logic [CMD_LANES-1:0]          mrx1_cmd,

  // control and time-outs
  input  logic                          link_retrain,
  input  logic                          write_timeout,
  input  logic                          read_timeout,
  input  logic                          credit_timeout,

  // acknowledges to the scoreboard
  output logic [ACKS_PER_CYCLE-1:0]     ack_valid,
  output logic [ACKS_PER_CYCLE*LINK_ID_W-1:0] ack_id,

  // read data to read control
  output logic                          mirror_data_valid,
  output logic [READ_INDEX_W-1:0]       mirror_data_index,
  output logic [EPOCH_W-1:0]            mirror_data_epoch,
  output logic [1:0]                    mirror_data_status,
  output logic [LINE_W-1:0]             mirror_data_line,

  // to the transmitter
  output logic                          send_training,
  output logic                          rx_trained,
  output logic                          link_up,
  output logic                          link_failed,
  output logic                          credit_valid,
  output logic [3:0]                    credit_count,

  // to the control registers
  output logic                          link_training,
  output logic [8:0]                    link_fail_event
);

  localparam int INDEX_W = $clog2(2 * RX_ELASTIC_DEPTH);
  localparam int SEGMENT_W = 87;
  localparam int FRAME_W = 4 * SEGMENT_W;
  localparam int PAYLOAD_W = 93;
  localparam int TRAINED_RUN = 4;
  localparam int SILENCE_LIMIT = 16;

  typedef enum logic [1:0] {
    LINK_RESET,
    LINK_TRAINING,
    LINK_UP,
    LINK_FAILED
  } link_state_t;

  // training pattern of group g, data bit 36u + l is u[0] ^ l[0] ^ g
  function automatic logic [BEAT_W-1:0] training_pattern(input logic group);
    logic [BEAT_W-1:0] pattern;
    for (int u = 0; u < 8; u++) begin
      for (int l = 0; l < DATA_LANES; l++) begin
        pattern[DATA_LANES*u + l] = u[0] ^ l[0] ^ group;
      end
    end
    return pattern;
  endfunction

  localparam logic [BEAT_W-1:0] PATTERN0 = training_pattern(1'b0);
  localparam logic [BEAT_W-1:0] PATTERN1 = training_pattern(1'b1);

  // receive groups
  logic                 rx_rst0_n;
  logic                 rx_rst1_n;
  logic                 segment_valid0;
  logic                 segment_valid1;
  logic [1:0]           segment0;
  logic [1:0]           segment1;
  logic [SEGMENT_W-1:0] segment_data0;
  logic [SEGMENT_W-1:0] segment_data1;

  // elastic buffers, core side
  logic                 pop0;
  logic                 pop1;
  logic                 nonempty0;
  logic                 nonempty1;
  logic [INDEX_W-1:0]   occupancy0;
  logic [INDEX_W-1:0]   occupancy1;
  logic [3:0]           head_sequence0;
  logic [3:0]           head_sequence1;
  logic [FRAME_W-1:0]   popped0;
  logic [FRAME_W-1:0]   popped1;
  logic                 overflow0;
  logic                 overflow1;

  // link state
  link_state_t          state;
  link_state_t          state_next;
  logic [1:0]           reset_count;
  logic [11:0]          training_timer;
  logic [2:0]           training_run;
  logic [2:0]           training_run_next;
  logic [3:0]           expected_sequence;
  logic                 monitoring;

  // pairing and pipeline valids
  logic                 pair_pop;
  logic                 pair_read;
  logic                 pair_held;
  logic                 pair_checked;

  // frame fields
  logic [59:0]          header0;
  logic [59:0]          header1;
  logic [BEAT_W-1:0]    beat0;
  logic [BEAT_W-1:0]    beat1;
  logic [2:0]           frame_type;
  logic [3:0]           frame_sequence;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PAYLOAD_W-1:0] payload;
  logic [3:0][71:0]     ack_word;
  logic [3:0]           ack_word_corrected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]           ack_word_bad;
  logic [15:0]          crc_computed;

  // checks of the held pair
  logic                 crc_ok;
  logic                 sequence_paired;
  logic                 is_training;
  logic                 is_read_data;
  logic                 is_ack;
  logic                 type_known;
  logic                 pattern_ok;

  // check register
  logic                 checked_crc_ok;
  logic                 checked_paired;
  logic                 checked_training;
  logic                 checked_read_data;
  logic                 checked_ack;
  logic                 checked_type_known;
  logic                 checked_pattern_ok;
  logic                 checked_ack_bad;
  logic                 checked_trained_flag;
  logic [3:0]           checked_sequence;
  logic [ACKS_PER_CYCLE-1:0]           checked_ack_valid;
  logic [ACKS_PER_CYCLE*LINK_ID_W-1:0] checked_ack_id;
  logic [3:0]           checked_credit_count;
  logic [READ_INDEX_W-1:0] checked_index;
  logic [1:0]           checked_status;
  logic [EPOCH_W-1:0]   checked_epoch;
  logic [LINE_W-1:0]    checked_line;

  // decisions
  logic                 sequence_expected;
  logic                 frame_checked;
  logic                 frame_accept;
  logic                 training_checked;
  logic                 training_good;
  logic                 training_consecutive;
  logic                 training_done;
  logic                 training_timeout;

  // heads that differ while both groups hold as many frames
  logic                 heads_split;
  logic                 split_pair;
  logic [1:0]           split_count;

  // silence and imbalance
  logic [INDEX_W-1:0]   occupancy_gap;
  logic [4:0]           silence_count;
  logic                 silence;

  // failure causes
  logic [8:0]           cause;
  logic                 fail;

  // acknowledge fields
  logic [ACKS_PER_CYCLE-1:0]           ack_valid_next;
  logic [ACKS_PER_CYCLE*LINK_ID_W-1:0] ack_id_next;
  logic [3:0]                          credit_count_next;

  // receive clock domains
  mwd_reset_sync u_rx0_reset (
    .clk       (rx_clk0),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rx_rst0_n)
  );

  mwd_reset_sync u_rx1_reset (
    .clk       (rx_clk1),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rx_rst1_n)
  );

  mwd_mirror_rx_deserializer u_deserializer0 (
    .rx_clk        (rx_clk0),
    .rx_rst_n      (rx_rst0_n),
    .data          (mrx0_data),
    .cmd           (mrx0_cmd),
    .segment_valid (segment_valid0),
    .segment       (segment0),
    .segment_data  (segment_data0)
  );

  mwd_mirror_rx_deserializer u_deserializer1 (
    .rx_clk        (rx_clk1),
    .rx_rst_n      (rx_rst1_n),
    .data          (mrx1_data),
    .cmd           (mrx1_cmd),
    .segment_valid (segment_valid1),
    .segment       (segment1),
    .segment_data  (segment_data1)
  );

  // The sequence number sits in header bits 6:3 of group 0 and 3:0 of group 1, which arrive on
  // command lanes 3 to 6 and 0 to 3 in the first unit interval.
  mwd_elastic_buffer #(
    .DEPTH     (RX_ELASTIC_DEPTH),
    .SEGMENT_W (SEGMENT_W),
    .HEAD_LSB  (39),
    .HEAD_W    (4)
  ) u_buffer0 (
    .write_clk     (rx_clk0),
    .write_rst_n   (rx_rst0_n),
    .segment_valid (segment_valid0),
    .segment       (segment0),
    .segment_data  (segment_data0),
    .clk           (clk),
    .rst           (rst),
    .pop           (pop0),
    .nonempty      (nonempty0),
    .occupancy     (occupancy0),
    .head_field    (head_sequence0),
    .popped        (popped0),
    .overflow      (overflow0)
  );

  mwd_elastic_buffer #(
    .DEPTH     (RX_ELASTIC_DEPTH),
    .SEGMENT_W (SEGMENT_W),
    .HEAD_LSB  (36),
    .HEAD_W    (4)
  ) u_buffer1 (
    .write_clk     (rx_clk1),
    .write_rst_n   (rx_rst1_n),
    .segment_valid (segment_valid1),
    .segment       (segment1),
    .segment_data  (segment_data1),
    .clk           (clk),
    .rst           (rst),
    .pop           (pop1),
    .nonempty      (nonempty1),
    .occupancy     (occupancy1),
    .head_field    (head_sequence1),
    .popped        (popped1),
    .overflow      (overflow1)
  );

  // Pop every pair at once. A core reset or a drain can leave one group holding a frame whose other
  // half was lost. Each group holds the far end's frames from some frame on, so while training, when
  // the head frames' sequence numbers differ, the group that holds more frames holds that lone
  // frame at its head, which is dropped. The sequence numbers themselves cannot tell, since the far
  // end numbers its training frames from 0 again once it sees ours. While both hold as many, the
  // next frame to arrive (at most a cycle later in the other group) tells which, so after two such
  // cycles neither group holds a lone frame and the heads differ through a frame fault. They are then
  // popped as a pair, which fails its check and clears the run. A frame left alone in one group for
  // the silence window is dropped too, since the far end may send nothing more until it sees our
  // training frames. A reset or failed link drains both buffers.
  assign heads_split = (state == LINK_TRAINING) & nonempty0 & nonempty1 & (head_sequence0 != head_sequence1)
                     & (occupancy0 == occupancy1);
  assign split_pair = heads_split & (split_count == 2'd2);

  always_ff @(posedge clk) begin
    if (rst | ~heads_split | split_pair) begin
      split_count <= 2'd0;
    end else begin
      split_count <= split_count + 2'd1;
    end
  end

  always_comb begin
    pop0 = 1'b0;
    pop1 = 1'b0;
    pair_pop = 1'b0;
    case (state)
      LINK_TRAINING: begin
        if (nonempty0 & nonempty1) begin
          if (head_sequence0 == head_sequence1) begin
            pop0 = 1'b1;
            pop1 = 1'b1;
            pair_pop = 1'b1;
          end else begin
            pop0 = (occupancy0 > occupancy1) | split_pair;
            pop1 = (occupancy1 > occupancy0) | split_pair;
            pair_pop = split_pair;
          end
        end else if (silence) begin
          pop0 = nonempty0;
          pop1 = nonempty1;
        end
      end
      LINK_UP: begin
        pop0 = nonempty0 & nonempty1;
        pop1 = nonempty0 & nonempty1;
        pair_pop = nonempty0 & nonempty1;
      end
      default: begin
        pop0 = nonempty0;
        pop1 = nonempty1;
      end
    endcase
  end

  // The buffers read the pair in the cycle after the pop and hold it in the next, and the check
  // register holds its results one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_read <= 1'b0;
      pair_held <= 1'b0;
      pair_checked <= 1'b0;
    end else begin
      pair_read <= pair_pop;
      pair_held <= pair_read;
      pair_checked <= pair_held;
    end
  end

  // unpack the held pair
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      beat0[72*s +: 36] = popped0[SEGMENT_W*s +: 36];
      beat0[72*s + 36 +: 36] = popped0[SEGMENT_W*s + 43 +: 36];
      header0[14*s +: 7] = popped0[SEGMENT_W*s + 36 +: 7];
      header0[14*s + 7 +: 7] = popped0[SEGMENT_W*s + 79 +: 7];
      header0[56 + s] = popped0[SEGMENT_W*s + 86];
      beat1[72*s +: 36] = popped1[SEGMENT_W*s +: 36];
      beat1[72*s + 36 +: 36] = popped1[SEGMENT_W*s + 43 +: 36];
      header1[14*s +: 7] = popped1[SEGMENT_W*s + 36 +: 7];
      header1[14*s + 7 +: 7] = popped1[SEGMENT_W*s + 79 +: 7];
      header1[56 + s] = popped1[SEGMENT_W*s + 86];
    end
  end

  assign frame_type = header0[2:0];
  assign frame_sequence = header0[6:3];
  assign payload = {header1[43:4], header0[59:7]};

  // frame checks, cycle P + 2
  mwd_crc16 u_crc (
    .data ({header1[43:0], header0}),
    .crc  (crc_computed)
  );

  assign crc_ok = (crc_computed == header1[59:44]);
  assign sequence_paired = (frame_sequence == header1[3:0]);
  assign is_training = (frame_type == FRAME_TRAINING);
  assign is_read_data = (frame_type == FRAME_READ_DATA);
  assign is_ack = (frame_type == FRAME_ACK);
  assign type_known = is_training | is_read_data | is_ack;
  assign pattern_ok = (beat0 == PATTERN0) & (beat1 == PATTERN1);

  for (genvar w = 0; w < 4; w++) begin : g_ack_word
    mwd_secded_check u_check (
      .word         (beat0[72*w +: 72]),
      .corrected    (ack_word[w]),
      .single_error (ack_word_corrected[w]),
      .double_error (ack_word_bad[w])
    );
  end

  // acknowledges, two in a read data header, three in an acknowledge header, four in the data lanes
  always_comb begin
    if (is_read_data) begin
      ack_valid_next[0] = payload[12];
      ack_id_next[0 +: LINK_ID_W] = payload[35:13];
      ack_valid_next[1] = payload[36];
      ack_id_next[LINK_ID_W +: LINK_ID_W] = payload[59:37];
      credit_count_next = payload[63:60];
    end else begin
      ack_valid_next[0] = payload[0];
      ack_id_next[0 +: LINK_ID_W] = payload[23:1];
      ack_valid_next[1] = payload[24];
      ack_id_next[LINK_ID_W +: LINK_ID_W] = payload[47:25];
      credit_count_next = payload[75:72];
    end
    ack_valid_next[2] = is_ack & payload[48];
    ack_id_next[2*LINK_ID_W +: LINK_ID_W] = payload[71:49];
    for (int w = 0; w < 4; w++) begin
      ack_valid_next[3 + w] = is_ack & ack_word[w][0];
      ack_id_next[(3 + w)*LINK_ID_W +: LINK_ID_W] = ack_word[w][23:1];
    end
  end

  // check register, loaded every cycle because only pair_checked qualifies it
  always_ff @(posedge clk) begin
    checked_crc_ok <= crc_ok;
    checked_paired <= sequence_paired;
    checked_training <= is_training;
    checked_read_data <= is_read_data;
    checked_ack <= is_ack;
    checked_type_known <= type_known;
    checked_pattern_ok <= pattern_ok;
    checked_ack_bad <= |ack_word_bad;
    checked_trained_flag <= payload[0];
    checked_sequence <= frame_sequence;
    checked_ack_valid <= ack_valid_next;
    checked_ack_id <= ack_id_next;
    checked_credit_count <= credit_count_next;
    checked_index <= payload[5:0];
    checked_status <= payload[7:6];
    checked_epoch <= payload[11:8];
    checked_line <= {beat1, beat0};
  end

  // A frame that fails a check is not applied, and the link fails with it. Cycle P + 3.
  assign sequence_expected = (checked_sequence == expected_sequence);
  assign frame_checked = pair_checked & (state == LINK_UP);
  assign frame_accept = frame_checked & checked_crc_ok & checked_paired & sequence_expected
                      & checked_type_known & ~(checked_ack & checked_ack_bad);

  // training
  assign training_checked = pair_checked & (state == LINK_TRAINING);
  assign training_good = training_checked & checked_crc_ok & checked_paired & checked_training
                       & checked_pattern_ok;
  assign training_consecutive = (training_run == 3'd0) | sequence_expected;
  assign training_done = training_good & training_consecutive & (training_run == 3'(TRAINED_RUN))
                       & checked_trained_flag;
  assign training_timeout = (state == LINK_TRAINING) & (training_timer == 12'hFFF) & ~training_done;

  always_comb begin
    training_run_next = training_run;
    if ((state == LINK_RESET) | link_retrain) begin
      training_run_next = 3'd0;
    end else if (training_checked) begin
      if (~training_good) begin
        training_run_next = 3'd0;
      end else if (~training_consecutive) begin
        training_run_next = 3'd1;
      end else if (training_run != 3'(TRAINED_RUN)) begin
        training_run_next = training_run + 3'd1;
      end
    end
  end

  // silence and imbalance between the groups
  assign monitoring = (state == LINK_TRAINING) | (state == LINK_UP);
  assign occupancy_gap = (occupancy0 >= occupancy1) ? occupancy0 - occupancy1 : occupancy1 - occupancy0;
  assign silence = (occupancy0 != occupancy1) & (silence_count == 5'(SILENCE_LIMIT - 1));

  always_ff @(posedge clk) begin
    if (rst | ~monitoring | (occupancy0 == occupancy1) | ((state == LINK_TRAINING) & silence)) begin
      silence_count <= 5'd0;
    end else if (silence_count != 5'(SILENCE_LIMIT)) begin
      silence_count <= silence_count + 5'd1;
    end
  end

  // failure causes, in the bit order of LINK_FAIL_CAUSE
  always_comb begin
    cause[0] = frame_checked & ~checked_crc_ok;
    cause[1] = frame_checked & checked_crc_ok & ~(checked_paired & sequence_expected);
    cause[2] = monitoring & overflow0;
    cause[3] = monitoring & overflow1;
    cause[4] = training_timeout;
    cause[5] = ((state == LINK_UP) & silence) | (monitoring & (occupancy_gap > INDEX_W'(2)));
    cause[6] = monitoring & (write_timeout | read_timeout | credit_timeout);
    cause[7] = frame_checked & checked_crc_ok & ~checked_type_known;
    cause[8] = frame_checked & checked_crc_ok & checked_ack & checked_ack_bad;
  end

  assign fail = |cause;

  // link state
  always_comb begin
    state_next = state;
    if (link_retrain) begin
      state_next = LINK_RESET;
    end else begin
      case (state)
        LINK_RESET: begin
          if (reset_count == 2'd3) begin
            state_next = LINK_TRAINING;
          end
        end
        LINK_TRAINING: begin
          if (fail) begin
            state_next = LINK_FAILED;
          end else if (training_done) begin
            state_next = LINK_UP;
          end
        end
        LINK_UP: begin
          if (fail) begin
            state_next = LINK_FAILED;
          end
        end
        default: begin
          state_next = LINK_FAILED;
        end
      endcase
    end
  end

  // The reset state holds the transmitter idle for four cycles, so that the sequence numbers
  // restart at every retrain and the lanes stay idle just after a core reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LINK_RESET;
      reset_count <= 2'd0;
      training_timer <= 12'd0;
      training_run <= 3'd0;
      expected_sequence <= 4'd0;
      send_training <= 1'b0;
      rx_trained <= 1'b0;
      link_up <= 1'b0;
      link_failed <= 1'b0;
      link_training <= 1'b1;
      link_fail_event <= 9'd0;
    end else begin
      state <= state_next;
      reset_count <= ((state == LINK_RESET) & ~link_retrain) ? reset_count + 2'd1 : 2'd0;
      if (link_retrain) begin
        training_timer <= 12'd0;
      end else if (((state == LINK_RESET) | (state == LINK_TRAINING)) & (training_timer != 12'hFFF)) begin
        training_timer <= training_timer + 12'd1;
      end
      training_run <= training_run_next;
      if ((state == LINK_RESET) | link_retrain) begin
        expected_sequence <= 4'd0;
      end else if (training_good | frame_accept) begin
        expected_sequence <= checked_sequence + 4'd1;
      end
      send_training <= (state_next == LINK_TRAINING);
      rx_trained <= (training_run_next == 3'(TRAINED_RUN));
      link_up <= (state_next == LINK_UP);
      link_failed <= (state_next == LINK_FAILED);
      link_training <= (state_next == LINK_RESET) | (state_next == LINK_TRAINING);
      link_fail_event <= (~link_retrain & monitoring) ? cause : 9'd0;
    end
  end

  // outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid <= '0;
      credit_valid <= 1'b0;
      mirror_data_valid <= 1'b0;
    end else begin
      ack_valid <= (frame_accept & (checked_read_data | checked_ack)) ? checked_ack_valid : '0;
      credit_valid <= frame_accept & (checked_read_data | checked_ack) & (checked_credit_count != 4'd0);
      mirror_data_valid <= frame_accept & checked_read_data;
    end
  end

  // The line register loads every checked pair, so its enable stays clear of the frame checks.
  always_ff @(posedge clk) begin
    ack_id <= checked_ack_id;
    credit_count <= checked_credit_count;
    if (pair_checked) begin
      mirror_data_line <= checked_line;
      mirror_data_index <= checked_index;
      mirror_data_status <= checked_status;
      mirror_data_epoch <= checked_epoch;
    end
  end

endmodule
