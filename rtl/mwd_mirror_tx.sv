// Mirror link transmitter. Write, read and training frames pass one at a time through a single
// frame register and leave over the four cycles after it is loaded, one pair of unit intervals per
// lane and cycle, so frames can follow each other back to back and start on any cycle. Read
// requests are packed up to eight a frame and go out only between write frames, which keeps them
// behind every write handed over before them. Every lane, the forwarded clocks included, is an
// mwd_ddr_out cell whose select is the transmit branch clock.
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

  // frame register
  logic                 frame_active;
  logic [1:0]           frame_phase;
  logic                 frame_training;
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
  logic                 training_seen;
  logic                 sequence_restart;
  logic [3:0]           tx_sequence;
  logic [3:0]           load_sequence;

  // header and CRC
  logic [59:0]          header0;
  logic [43:0]          header1_low;
  logic [15:0]          crc_now;
  logic [4:0]           crc_low_q;
  logic [59:0]          header1_first;
  logic [59:0]          header1_second;

  // lane values for the next cycle
  logic [1:0][DATA_LANES-1:0] data_first;
  logic [1:0][DATA_LANES-1:0] data_second;
  logic [1:0][CMD_LANES-1:0]  cmd_first;
  logic [1:0][CMD_LANES-1:0]  cmd_second;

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
      frame_training <= 1'b0;
      frame_write <= 1'b0;
    end else begin
      frame_active <= active_next;
      frame_phase <= phase_next;
      if (load_frame) begin
        frame_training <= load_training;
        frame_write <= ~load_training & load_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_frame) begin
      frame_sequence <= load_sequence;
      if (load_training) begin
        frame_type <= FRAME_TRAINING;
        frame_payload <= {{(PAYLOAD_W-1){1'b0}}, rx_trained};
      end else if (load_write) begin
        frame_type <= FRAME_WRITE;
        frame_payload <= {write_link_id, write_addr};
      end else begin
        frame_type <= FRAME_READ;
        frame_payload <= {{(PAYLOAD_W-4){1'b0}}, read_count};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_write | load_read) begin
      frame_data <= load_write ? write_line : read_frame_data;
    end
  end

  // header halves, with payload bits above the write fields at 0
  assign header0 = {frame_payload[52:0], frame_sequence, frame_type};
  assign header1_low = {{(92-PAYLOAD_W+1){1'b0}}, frame_payload[PAYLOAD_W-1:53], frame_sequence};

  mwd_crc16 u_crc (
    .data ({header1_low, header0}),
    .crc  (crc_now)
  );

  // CRC bit 12 leaves in the second unit interval of the first cycle, a full cycle after the frame
  // register is loaded. The only CRC bits in a first unit interval (bits 0 to 4, in the last cycle)
  // are taken from a register to keep the half-cycle paths into the falling-edge lane flops short.
  always_ff @(posedge clk) begin
    crc_low_q <= crc_now[4:0];
  end

  assign header1_first = {crc_now[15:5], crc_low_q, header1_low};
  assign header1_second = {crc_now, header1_low};

  // serializer
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int l = 0; l < DATA_LANES; l++) begin
        if (frame_training) begin
          data_first[g][l] = frame_active & (l[0] ^ g[0]);
          data_second[g][l] = frame_active & ~(l[0] ^ g[0]);
        end else begin
          data_first[g][l] = frame_active & frame_data[BEAT_W*g + 72*frame_phase + l];
          data_second[g][l] = frame_active & frame_data[BEAT_W*g + 72*frame_phase + 36 + l];
        end
      end
    end

    for (int l = 0; l < 7; l++) begin
      cmd_first[0][l] = frame_active & header0[14*frame_phase + l];
      cmd_second[0][l] = frame_active & header0[14*frame_phase + 7 + l];
      cmd_first[1][l] = frame_active & header1_first[14*frame_phase + l];
      cmd_second[1][l] = frame_active & header1_second[14*frame_phase + 7 + l];
    end

    cmd_first[0][7] = frame_active & (frame_phase == 2'd0);
    cmd_first[1][7] = frame_active & (frame_phase == 2'd0);
    cmd_second[0][7] = frame_active & header0[56 + int'(frame_phase)];
    cmd_second[1][7] = frame_active & header1_second[56 + int'(frame_phase)];
  end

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
      .second     (cmd_second[1][l]),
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
