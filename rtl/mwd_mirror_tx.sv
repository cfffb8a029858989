// Mirror link transmitter. Write, read and training frames pass one at a time through a single
// frame register and leave over the four cycles after it is loaded, one pair of unit intervals per
// lane and cycle, so frames can follow each other back to back and start on any cycle. Read
// requests are packed up to eight a frame and go out only between write frames, which keeps them
// behind every write handed over before them. The unit interval pair of every lane is prepared a
// cycle ahead in a register that feeds the lane cell directly. Every lane, the forwarded clocks
// included, is an mwd_ddr_out cell whose flops are clocked by the transmit branch.
module mwd_mirror_tx
  import mwd_pkg::*;
(
  input  logic                    clk,
  input  logic                    branch_clk,
  input  logic                    rst,

  // write frames
  output logic                    write_ready,
  input  logic                    write_valid,
  input  logic [LINE_W-1:0]       write_line,
  input  logic [ADDR_W-1:0]       write_addr,
  input  logic [LINK_ID_W-1:0]    write_link_id,

  // read requests
  input  logic                    mirror_read_valid,
  output logic                    mirror_read_ready,
  output logic                    mirror_read_sent,
  input  logic [READ_INDEX_W-1:0] mirror_read_index,
  input  logic [ADDR_W-1:0]       mirror_read_addr,
  input  logic [EPOCH_W-1:0]      mirror_read_epoch,

  // link control
  input  logic                    send_training,
  input  logic                    rx_trained,
  input  logic                    link_up,
  input  logic                    link_failed,
  input  logic                    credit_valid,
  input  logic [3:0]              credit_count,

  // age rule for the wait for a credit
  input  logic                    age_tick,
  input  logic                    write_waiting,
  output logic                    credit_timeout,

  // pins
  output logic [DATA_LANES-1:0]   mtx0_data,
  output logic [CMD_LANES-1:0]    mtx0_cmd,
  output logic                    tx_fwd0,
  output logic [DATA_LANES-1:0]   mtx1_data,
  output logic [CMD_LANES-1:0]    mtx1_cmd,
  output logic                    tx_fwd1
);

  localparam int READ_SLOTS = 8;
  localparam int WORD_W = 72;
  localparam int PAYLOAD_W = ADDR_W + LINK_ID_W;
  localparam int STARVE_LIMIT = 4;
  localparam int CRC_LOAD_BIT = 12;
  localparam int CREDIT_SWEEPS = 3;

  // training data, bit 36u + l of group g is u[0] ^ l[0] ^ g
  function automatic logic [LINE_W-1:0] training_data();
    logic [LINE_W-1:0] line;
    for (int g = 0; g < 2; g++) begin
      for (int u = 0; u < 8; u++) begin
        for (int l = 0; l < DATA_LANES; l++) begin
          line[BEAT_W*g + DATA_LANES*u + l] = u[0] ^ l[0] ^ g[0];
        end
      end
    end
    return line;
  endfunction

  localparam logic [LINE_W-1:0] TRAINING_DATA = training_data();

  // frame register
  logic                 frame_active;
  logic [1:0]           frame_phase;
  logic                 frame_start;
  logic                 frame_write;
  logic [2:0]           frame_type;
  logic [3:0]           frame_sequence;
  logic [PAYLOAD_W-1:0] frame_payload;
  logic [LINE_W-1:0]    frame_data;

  // read request buffer
  logic [READ_SLOTS-1:0][WORD_W-1:0] read_word;
  logic [3:0]           read_count;
  logic [3:0]           read_count_next;
  logic [2:0]           read_slot;
  logic                 read_accept;
  logic [63:0]          read_request;
  logic [7:0]           read_request_check;
  logic [LINE_W-1:0]    read_frame_data;

  // scheduling
  logic                 link_usable;
  logic                 frame_free;
  logic                 load_training;
  logic                 load_write;
  logic                 load_read;
  logic                 load_frame;
  logic                 active_next;
  logic [1:0]           phase_next;
  logic                 reads_waiting;
  logic                 write_recent;
  logic                 read_priority;
  logic [2:0]           write_streak;
  logic [3:0]           credits;
  logic [4:0]           credit_sum;
  logic [3:0]           credits_next;
  logic                 credit_in;
  logic                 credit_wait;
  logic                 credit_waited;
  logic                 credit_mark;
  logic                 credit_arrived;
  logic [1:0]           credit_sweeps;
  logic                 training_seen;
  logic                 sequence_restart;
  logic [3:0]           tx_sequence;
  logic [3:0]           load_sequence;

  // frame being loaded
  logic [2:0]           load_type;
  logic [PAYLOAD_W-1:0] load_payload;
  logic [LINE_W-1:0]    load_data;
  logic [59:0]          load_header0;
  logic [59:0]          load_header1;

  // header and CRC
  logic [59:0]          header0;
  logic [43:0]          header1_low;
  logic [15:0]          crc_now;
  logic [59:0]          header1;

  // unit interval pairs, prepared a cycle ahead
  logic [1:0]                 next_phase;
  logic [1:0][DATA_LANES-1:0] data_first_next;
  logic [1:0][DATA_LANES-1:0] data_second_next;
  logic [1:0][CMD_LANES-1:0]  cmd_first_next;
  logic [1:0][CMD_LANES-1:0]  cmd_second_next;
  logic [1:0][DATA_LANES-1:0] data_first;
  logic [1:0][DATA_LANES-1:0] data_second;
  logic [1:0][CMD_LANES-1:0]  cmd_first;
  logic [1:0][CMD_LANES-1:0]  cmd_second;
  logic                       crc_lane_second;

  // frame selection
  assign link_usable = link_up & ~link_failed;
  assign frame_free = ~frame_active | (frame_phase == 2'd3);
  assign reads_waiting = (read_count != 4'd0);
  assign load_training = frame_free & send_training & ~link_failed;
  assign load_write = write_valid & link_usable;

  // A read frame goes only when no write can still be on its way to the frame register. A low
  // write_ready means no dispatch in this cycle, and a low write_valid none in the cycle before.
  assign load_read = frame_free & link_usable & ~send_training & reads_waiting & (credits != 4'd0)
                   & ~write_ready & ~write_valid;
  assign load_frame = load_training | load_write | load_read;
  assign mirror_read_sent = load_read;

  always_comb begin
    if (load_frame) begin
      active_next = 1'b1;
      phase_next = 2'd0;
    end else if (frame_active & (frame_phase != 2'd3)) begin
      active_next = 1'b1;
      phase_next = frame_phase + 2'd1;
    end else begin
      active_next = 1'b0;
      phase_next = 2'd0;
    end
  end

  // read priority against back-to-back writes
  assign write_recent = write_valid | (frame_active & frame_write);
  assign read_priority = reads_waiting & ((write_streak >= 3'(STARVE_LIMIT)) | ~write_recent);

  always_ff @(posedge clk) begin
    if (rst | ~reads_waiting | load_read) begin
      write_streak <= 3'd0;
    end else if (load_write & (write_streak < 3'(STARVE_LIMIT))) begin
      write_streak <= write_streak + 3'd1;
    end
  end

  // credits
  assign credit_sum = {1'b0, credits} + (credit_valid ? {1'b0, credit_count} : 5'd0)
                    - {4'd0, load_write | load_read};

  always_comb begin
    if (~link_up) begin
      credits_next = 4'd0;
    end else if (credit_sum > 5'd15) begin
      credits_next = 4'd15;
    end else begin
      credits_next = credit_sum[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'd0;
    end else begin
      credits <= credits_next;
    end
  end

  // Age rule for the wait for a credit. A write or rewrite waiting in the scoreboard, or a read
  // request in this buffer, that finds no credit is waiting for one. The start of such a wait counts
  // like an arriving credit. At each age sweep at which a request waits, with no credit held and no
  // credit arrived nor wait begun since the previous sweep, the count goes up; a credit, the start
  // of a wait or a sweep with nothing waiting clears it. The third such sweep in a row fails the link
  // with cause age, so a far end that stops returning credits while requests wait fails the link at
  // most four age periods after the later of its last credit and the start of the wait, and a wait
  // that never goes three age periods without a credit never fails it.
  assign credit_in = credit_valid & (credit_count != 4'd0);
  assign credit_wait = (credits == 4'd0) & (write_waiting | reads_waiting);
  assign credit_mark = credit_in | (credit_wait & ~credit_waited);

  always_ff @(posedge clk) begin
    if (rst | ~link_usable) begin
      credit_waited <= 1'b0;
      credit_arrived <= 1'b0;
      credit_sweeps <= 2'd0;
      credit_timeout <= 1'b0;
    end else if (age_tick) begin
      credit_waited <= credit_wait;
      credit_arrived <= credit_mark;
      if (credit_wait & ~credit_arrived & ~credit_mark) begin
        credit_sweeps <= credit_sweeps + 2'd1;
        credit_timeout <= (credit_sweeps == 2'(CREDIT_SWEEPS - 1));
      end else begin
        credit_sweeps <= 2'd0;
        credit_timeout <= 1'b0;
      end
    end else begin
      credit_waited <= credit_wait;
      credit_arrived <= credit_arrived | credit_mark;
      credit_timeout <= 1'b0;
    end
  end

  // A dispatch seen at this edge reaches the frame register two edges later, so write_ready is set
  // only if the frame register will be free by then and no read frame is due.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= link_usable & ~send_training & (credits_next != 4'd0) & ~read_priority
                   & (~active_next | phase_next[1]);
    end
  end

  // sequence numbers, from 0 at every start of training
  assign sequence_restart = send_training & ~training_seen;
  assign load_sequence = sequence_restart ? 4'd0 : tx_sequence;

  always_ff @(posedge clk) begin
    if (rst) begin
      training_seen <= 1'b0;
      tx_sequence <= 4'd0;
    end else begin
      training_seen <= send_training;
      tx_sequence <= load_frame ? load_sequence + 4'd1 : load_sequence;
    end
  end

  // read request buffer
  assign read_accept = mirror_read_valid & mirror_read_ready;
  assign read_slot = load_read ? 3'd0 : read_count[2:0];
  assign read_request = {8'd0, mirror_read_epoch, mirror_read_index, mirror_read_addr};

  mwd_secded_encode u_read_encode (
    .data  (read_request),
    .check (read_request_check)
  );

  always_comb begin
    if (~link_usable) begin
      read_count_next = 4'd0;
    end else if (load_read) begin
      read_count_next = {3'd0, read_accept};
    end else begin
      read_count_next = read_count + {3'd0, read_accept};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= 4'd0;
      mirror_read_ready <= 1'b0;
    end else begin
      read_count <= read_count_next;
      mirror_read_ready <= (read_count_next < 4'(READ_SLOTS));
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_word[read_slot] <= {read_request_check, read_request};
    end
  end

  // words beyond the count go out as zero with zero check bits
  always_comb begin
    for (int k = 0; k < READ_SLOTS; k++) begin
      read_frame_data[WORD_W*k +: WORD_W] = (4'(k) < read_count) ? read_word[k] : '0;
    end
  end

  // frame register
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      frame_phase <= 2'd0;
      frame_start <= 1'b0;
      frame_write <= 1'b0;
    end else begin
      frame_active <= active_next;
      frame_phase <= phase_next;
      frame_start <= load_frame;
      if (load_frame) begin
        frame_write <= ~load_training & load_write;
      end
    end
  end

  always_comb begin
    if (load_training) begin
      load_type = FRAME_TRAINING;
      load_payload = {{(PAYLOAD_W-1){1'b0}}, rx_trained};
      load_data = TRAINING_DATA;
    end else if (load_write) begin
      load_type = FRAME_WRITE;
      load_payload = {write_link_id, write_addr};
      load_data = write_line;
    end else begin
      load_type = FRAME_READ;
      load_payload = {{(PAYLOAD_W-4){1'b0}}, read_count};
      load_data = read_frame_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load_frame) begin
      frame_sequence <= load_sequence;
      frame_type <= load_type;
      frame_payload <= load_payload;
      frame_data <= load_data;
    end
  end

  // header halves, with payload bits above the write fields at 0
  assign header0 = {frame_payload[52:0], frame_sequence, frame_type};
  assign header1_low = {{(92-PAYLOAD_W+1){1'b0}}, frame_payload[PAYLOAD_W-1:53], frame_sequence};
  assign header1 = {crc_now, header1_low};

  mwd_crc16 u_crc (
    .data ({header1_low, header0}),
    .crc  (crc_now)
  );

  // The CRC is not known when a frame loads, so the first pair leaves CRC bit 12 at 0.
  assign load_header0 = {load_payload[52:0], load_sequence, load_type};
  assign load_header1 = {16'd0, {(92-PAYLOAD_W+1){1'b0}}, load_payload[PAYLOAD_W-1:53], load_sequence};

  // unit interval pairs of the next cycle: the first pair of a frame being loaded, the next pair
  // of the frame in the register, or idle lanes
  assign next_phase = frame_phase + 2'd1;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int l = 0; l < DATA_LANES; l++) begin
        if (load_frame) begin
          data_first_next[g][l] = load_data[BEAT_W*g + l];
          data_second_next[g][l] = load_data[BEAT_W*g + 36 + l];
        end else begin
          data_first_next[g][l] = active_next & frame_data[BEAT_W*g + 72*next_phase + l];
          data_second_next[g][l] = active_next & frame_data[BEAT_W*g + 72*next_phase + 36 + l];
        end
      end
    end

    for (int l = 0; l < 7; l++) begin
      if (load_frame) begin
        cmd_first_next[0][l] = load_header0[l];
        cmd_second_next[0][l] = load_header0[7 + l];
        cmd_first_next[1][l] = load_header1[l];
        cmd_second_next[1][l] = load_header1[7 + l];
      end else begin
        cmd_first_next[0][l] = active_next & header0[14*next_phase + l];
        cmd_second_next[0][l] = active_next & header0[14*next_phase + 7 + l];
        cmd_first_next[1][l] = active_next & header1[14*next_phase + l];
        cmd_second_next[1][l] = active_next & header1[14*next_phase + 7 + l];
      end
    end

    cmd_first_next[0][7] = load_frame;
    cmd_first_next[1][7] = load_frame;
    if (load_frame) begin
      cmd_second_next[0][7] = load_header0[56];
      cmd_second_next[1][7] = load_header1[56];
    end else begin
      cmd_second_next[0][7] = active_next & header0[56 + int'(next_phase)];
      cmd_second_next[1][7] = active_next & header1[56 + int'(next_phase)];
    end
  end

  // The pairs are reset, so the lanes go idle as early in a core reset as the frame register does.
  always_ff @(posedge clk) begin
    if (rst) begin
      data_first <= '0;
      data_second <= '0;
      cmd_first <= '0;
      cmd_second <= '0;
    end else begin
      data_first <= data_first_next;
      data_second <= data_second_next;
      cmd_first <= cmd_first_next;
      cmd_second <= cmd_second_next;
    end
  end

  // CRC bit 12 goes from the frame register through the CRC straight to second_q of its lane cell, a
  // full-cycle path, like every other input of a lane cell.
  assign crc_lane_second = cmd_second[1][7] | (frame_start & crc_now[CRC_LOAD_BIT]);

  // lane cells
  for (genvar l = 0; l < DATA_LANES; l++) begin : g_data
    mwd_ddr_out u_lane0 (
      .clk        (clk),
      .branch_clk (branch_clk),
      .first      (data_first[0][l]),
      .second     (data_second[0][l]),
      .pin        (mtx0_data[l])
    );

    mwd_ddr_out u_lane1 (
      .clk        (clk),
      .branch_clk (branch_clk),
      .first      (data_first[1][l]),
      .second     (data_second[1][l]),
      .pin        (mtx1_data[l])
    );
  end

  for (genvar l = 0; l < CMD_LANES; l++) begin : g_cmd
    mwd_ddr_out u_lane0 (
      .clk        (clk),
      .branch_clk (branch_clk),
      .first      (cmd_first[0][l]),
      .second     (cmd_second[0][l]),
      .pin        (mtx0_cmd[l])
    );

    mwd_ddr_out u_lane1 (
      .clk        (clk),
      .branch_clk (branch_clk),
      .first      (cmd_first[1][l]),
      .second     ((l == CMD_LANES - 1) ? crc_lane_second : cmd_second[1][l]),
      .pin        (mtx1_cmd[l])
    );
  end

  // forwarded clocks, high in the first unit interval
  mwd_ddr_out u_forward0 (
    .clk        (clk),
    .branch_clk (branch_clk),
    .first      (1'b1),
    .second     (1'b0),
    .pin        (tx_fwd0)
  );

  mwd_ddr_out u_forward1 (
    .clk        (clk),
    .branch_clk (branch_clk),
    .first      (1'b1),
    .second     (1'b0),
    .pin        (tx_fwd1)
  );

  // write_ready promised a free frame register two edges ahead
  assert property (@(posedge clk) disable iff (rst) (~load_write | frame_free));

endmodule
