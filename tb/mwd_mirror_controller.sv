// Mirror controller on the companion die, on its own forwarded clocks
`timescale 1ns/1ps
module mwd_mirror_controller
  import mwd_code_pkg::*;
  import mwd_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [35:0] mtx0_data,
  input  logic [7:0]  mtx0_cmd,
  input  logic        tx_fwd0,
  input  logic [35:0] mtx1_data,
  input  logic [7:0]  mtx1_cmd,
  input  logic        tx_fwd1,

  output logic [35:0] mrx0_data,
  output logic [7:0]  mrx0_cmd,
  output logic        rx_fwd0,
  output logic [35:0] mrx1_data,
  output logic [7:0]  mrx1_cmd,
  output logic        rx_fwd1
);

  typedef struct {
    beat_t data;
    logic [59:0] half = '0;
    real start = 0.0;
  } half_frame_t;

  typedef struct {
    longint due = 0;
    logic [22:0] id = '0;
    bit credit = 0;
  } ack_t;

  typedef struct {
    longint due = 0;
    logic [5:0] index = '0;
    logic [3:0] epoch = '0;
    address_t address;
    line_t line;
    int credits = 0;
  } read_data_t;

  localparam int STATE_WAIT = 0;
  localparam int STATE_TRAINING = 1;
  localparam int STATE_UP = 2;

  // Receive side

  half_frame_t received[2][$];
  bit in_frame[2] = '{default: 0};
  int ui_count[2] = '{default: 0};
  beat_t data_build[2] = '{default: 0};
  logic [59:0] half_build[2] = '{default: 0};
  real frame_start[2] = '{default: 0};
  bit idle_first[2] = '{default: 0};

  int state = STATE_WAIT;
  logic [3:0] rx_sequence = '0;
  int good_training = 0;
  int credits_granted = 0;
  int frames_consumed = 0;
  int credits_owed = 0;
  longint credit_due[$];
  longint training_start = 0;

  ack_t acks[$];
  ack_t held_acks[$];
  read_data_t read_data[$];
  read_data_t held_reads[$];

  function automatic bit receive_quiet();
    return !core_rst_n;
  endfunction

  task automatic sample(int group, bit second);
    logic [35:0] data;
    logic [7:0] command;
    int ui;
    data = (group == 0) ? mtx0_data : mtx1_data;
    command = (group == 0) ? mtx0_cmd : mtx1_cmd;
    if (receive_quiet()) begin
      in_frame[group] = 0;
      return;
    end
    if (!second) begin
      if (!in_frame[group]) begin
        if (command[7]) begin
          in_frame[group] = 1;
          ui_count[group] = 0;
          frame_start[group] = $realtime;
        end else begin
          idle_first[group] = 1;
          if (command != 0 || data != 0)
            reference.fail($sformatf("mirror group %0d lanes not 0 in an idle cycle", group));
          return;
        end
      end else if (command[7]) begin
        reference.fail($sformatf("mirror group %0d start flag in UI %0d of a frame", group, ui_count[group]));
      end
    end else if (!in_frame[group]) begin
      if (idle_first[group] && (command != 0 || data != 0))
        reference.fail($sformatf("mirror group %0d lanes not 0 in an idle cycle", group));
      idle_first[group] = 0;
      return;
    end
    ui = ui_count[group];
    data_build[group][36*ui +: 36] = data;
    for (int l = 0; l < 7; l++) half_build[group][7*ui + l] = command[l];
    if (ui % 2 == 1) half_build[group][56 + ui / 2] = command[7];
    ui_count[group] = ui + 1;
    if (ui == 7) begin
      half_frame_t half;
      in_frame[group] = 0;
      half.data = data_build[group];
      half.half = half_build[group];
      half.start = frame_start[group];
      received[group].push_back(half);
      pair_frames();
    end
  endtask

  // The lanes change at the forwarded clock edges, which come from core_clk, so each UI is sampled in its
  // middle, 250 ps after the core edge, and the forwarded clock must then be high for the first UI and low
  // for the second.
  initial begin
    forever begin
      @(posedge core_clk);
      #(0.25 * period_ns);
      take_unit_interval(0);
      #(0.5 * period_ns);
      take_unit_interval(1);
    end
  end

  task automatic take_unit_interval(bit second);
    check_forwarded_clock(!second);
    for (int group = 0; group < 2; group++) begin
      check_lane_edges(group, second);
      sample(group, second);
    end
    sign_lanes();
  endtask

  // The clock lanes have no reset and are right after every edge whatever their flops held before, so
  // they are checked from the first cycle on, in a core reset too.
  function automatic void check_forwarded_clock(logic level);
    if (tx_fwd0 != level || tx_fwd1 != level)
      reference.fail($sformatf("forwarded clocks %b%b in the %0s UI of a cycle", tx_fwd1, tx_fwd0,
                               level ? "first" : "second"));
  endfunction

  // FNV-1a over every lane sample taken while core_rst_n is high, so that runs from different start states
  // can be compared
  function automatic void sign_lanes();
    logic [95:0] value = {6'd0, tx_fwd1, tx_fwd0, mtx1_cmd, mtx1_data, mtx0_cmd, mtx0_data};
    if (!core_rst_n) return;
    for (int k = 0; k < 96; k += 8) lane_signature = (lane_signature ^ 64'(value[k +: 8])) * 64'h100_0000_01B3;
  endfunction

  // Transmit lane edges
  // The timer compares every lane edge with the forwarded clock edge that the same branch edge makes
  // (multicycle 0 for setup and -1 for hold, rise to rise and fall to fall). A lane may therefore change
  // only in the time step of an edge of its group's tx_fwd. The rising edge must come in the step of the
  // rising core_clk edge that starts the cycle and the falling edge in that of the falling one, so the
  // first UI that sample() takes is what the lanes took at the rising edge and the second UI what they
  // took at the falling edge.
  realtime core_edge_time[2] = '{default: -1.0};
  realtime forward_edge_time[2] = '{default: -1.0};
  logic forward_level[2] = '{default: 0};
  logic [43:0] lane_value[2] = '{default: 0};
  logic [43:0] lane_stray[2] = '{default: 0};
  realtime stray_time[2] = '{default: 0.0};

  always @(posedge core_clk) core_edge_time[1] = $realtime;
  always @(negedge core_clk) core_edge_time[0] = $realtime;
  always @(posedge tx_fwd0) forward_edge(0, 1);
  always @(negedge tx_fwd0) forward_edge(0, 0);
  always @(posedge tx_fwd1) forward_edge(1, 1);
  always @(negedge tx_fwd1) forward_edge(1, 0);
  always @(mtx0_cmd or mtx0_data) lane_change(0, {mtx0_cmd, mtx0_data});
  always @(mtx1_cmd or mtx1_data) lane_change(1, {mtx1_cmd, mtx1_data});

  function automatic string lane_names(int group, logic [43:0] lanes);
    string names = "";
    int count = 0;
    for (int l = 0; l < 44; l++) begin
      if (!lanes[l]) continue;
      count++;
      if (count > 3) continue;
      if (names != "") names = {names, ", "};
      if (l < 36) names = {names, $sformatf("mtx%0d_data[%0d]", group, l)};
      else names = {names, $sformatf("mtx%0d_cmd[%0d]", group, l - 36)};
    end
    if (count > 3) names = {names, $sformatf(" and %0d more", count - 3)};
    return names;
  endfunction

  function automatic void stray_fail(int group);
    reference.fail($sformatf("transmit lanes %s changed at %0.3f ns, %0.3f ns after the tx_fwd%0d edge",
                             lane_names(group, lane_stray[group]), stray_time[group],
                             stray_time[group] - forward_edge_time[group], group));
    lane_stray[group] = '0;
  endfunction

  // A change in the step of an edge may come before or after the edge itself, so it is judged at the edge
  // or, at the latest, when the next UI is sampled. From a random start a pin may already hold the value
  // that the first edge gives it, so nothing is judged before the first falling core_clk edge.
  function automatic void lane_change(int group, logic [43:0] value);
    logic [43:0] moved = value ^ lane_value[group];
    lane_value[group] = value;
    if (moved == 0 || forward_edge_time[group] < 0.0) return;
    if ($realtime == forward_edge_time[group]) begin
      lane_changes_checked++;
      return;
    end
    if (lane_stray[group] == 0) stray_time[group] = $realtime;
    lane_stray[group] |= moved;
  endfunction

  function automatic void forward_edge(int group, logic level);
    if (core_edge_time[0] < 0.0) return;
    if (lane_stray[group] != 0 && stray_time[group] != $realtime) stray_fail(group);
    if (lane_stray[group] != 0) lane_changes_checked++;
    lane_stray[group] = '0;
    forward_edge_time[group] = $realtime;
    forward_level[group] = level;
    lane_edges_checked++;
  endfunction

  function automatic void check_lane_edges(int group, bit second);
    realtime cycle_edge = core_edge_time[int'(!second)];
    string expected;
    if (forward_edge_time[group] < 0.0) return;
    if (lane_stray[group] != 0) stray_fail(group);
    if (forward_level[group] != second && forward_edge_time[group] == cycle_edge) return;
    expected = $sformatf("not a %0s edge at %0.3f ns", second ? "falling" : "rising", cycle_edge);
    reference.fail($sformatf("%0s UI of group %0d follows a %0s tx_fwd%0d edge at %0.3f ns, %s",
                             second ? "second" : "first", group, forward_level[group] ? "rising" : "falling", group,
                             forward_edge_time[group], expected));
  endfunction

  function automatic void restart_link();
    acks.delete();
    held_acks.delete();
    read_data.delete();
    held_reads.delete();
    transmit[0].delete();
    transmit[1].delete();
    credit_due.delete();
    credits_granted = 0;
    frames_consumed = 0;
    credits_owed = 0;
    good_training = 0;
    quiet_until_training = 0;
    tx_sequence = 0;
    mirror_up = 0;
    mirror_acks_held = 0;
    mirror_reads_held = 0;
  endfunction

  function automatic void pair_frames();
    half_frame_t half0;
    half_frame_t half1;
    logic [2:0] kind;
    logic [3:0] sequence_number;
    logic [92:0] payload;
    bit crc_good;
    line_t line;
    while (received[0].size() > 0 && received[1].size() > 0) begin
      half0 = received[0].pop_front();
      half1 = received[1].pop_front();
      if (half1.start - half0.start > 0.1 * period_ns || half0.start - half1.start > 0.1 * period_ns)
        reference.fail("mirror transmit groups out of step");
      kind = half0.half[2:0];
      sequence_number = half0.half[6:3];
      payload = {half1.half[43:4], half0.half[59:7]};
      crc_good = crc16({half1.half[43:0], half0.half}) == half1.half[59:44];
      line = {half1.data, half0.data};
      mirror_frames_seen++;
      mirror_received_any = 1;
      if (!crc_good) reference.fail($sformatf("mirror transmit frame type %0d with a bad CRC", kind));
      if (half1.half[3:0] != sequence_number)
        reference.fail($sformatf("mirror transmit frame sequence_number %0d in group 0, %0d in group 1", sequence_number,
                                 half1.half[3:0]));

      // a training frame numbered 0 out of turn starts a new link
      if (kind == FRAME_TRAINING && sequence_number == 0 &&
          (state == STATE_WAIT || rx_sequence != 0 || (state == STATE_UP && mirror_link_reset))) begin
        if (state == STATE_UP && !mirror_link_reset)
          reference.fail("block restarted training without a link reset");
        restart_link();
        state = STATE_TRAINING;
        mirror_link_reset = 0;
        mirror_training_starts++;
        training_start = cycle;
        training_seen_start = half0.start;
        far_training_start = -1.0;
        rx_sequence = 0;
      end
      if (state == STATE_WAIT) begin
        reference.fail($sformatf("mirror transmit frame type %0d before training", kind));
        continue;
      end
      if (sequence_number != rx_sequence)
        reference.fail($sformatf("mirror transmit sequence_number %0d, expected %0d", sequence_number, rx_sequence));
      rx_sequence = sequence_number + 1;

      case (kind)
        FRAME_TRAINING: begin
          bit good = crc_good && half1.half[3:0] == sequence_number && half0.data == training_data(0) &&
                     half1.data == training_data(1) && payload[92:1] == 0;
          if (!good) reference.fail("mirror transmit training frame is not good");
          if (state == STATE_TRAINING) begin
            if (good && payload[0] && good_training >= 4) begin
              state = STATE_UP;
              mirror_up = 1;
              credits_owed = initial_credits;
              credits_granted = 0;
            end
            good_training = good ? good_training + 1 : 0;
          end
        end
        FRAME_WRITE: begin
          address_t address = payload[45:0];
          logic [22:0] id = payload[68:46];
          if (state != STATE_UP) reference.fail("mirror write frame before the link is up");
          if (payload[92:69] != 0) reference.fail("mirror write frame with unused payload bits set");
          frames_consumed++;
          if (frames_consumed > credits_granted)
            reference.fail($sformatf("mirror write frame without a credit (%0d frames, %0d credits)", frames_consumed,
                                     credits_granted));
          reference.mirror_write(id, address, line);
          if ($test$plusargs("frame_debug"))
            $display("write frame at %0.1f spacing %0.1f credits left %0d", half0.start, half0.start - last_mirror_time,
                     credits_granted - frames_consumed);
          last_mirror_time = half0.start;
          if (drop_next_write) begin
            drop_next_write = 0;
          end else begin
            ack_t ack;
            if (id[7:0] >= RING_ENTRIES) begin
              if (line != mirror_clean_line(address))
                reference.fail($sformatf("rewrite of line %h to the mirror differs from the line it last received",
                                         address));
              mirror_rewrites_seen++;
            end else begin
              mirror_writes_seen++;
            end
            mirror_stored[address] = line;
            mirror_clean[address] = line;
            ack.due = cycle + random.range(ack_delay_min, ack_delay_max);
            ack.id = id;
            ack.credit = credit_with_answer;
            if (hold_acks) begin
              held_acks.push_back(ack);
              mirror_acks_held = held_acks.size();
            end else begin
              acks.push_back(ack);
            end
            if (!credit_with_answer) return_credit();
          end
        end
        FRAME_READ: begin
          int count = int'(payload[3:0]);
          if (state != STATE_UP) reference.fail("mirror read frame before the link is up");
          if (count < 1 || count > 8) reference.fail($sformatf("mirror read frame with %0d requests", count));
          if (payload[92:4] != 0) reference.fail("mirror read frame with unused payload bits set");
          frames_consumed++;
          if (frames_consumed > credits_granted)
            reference.fail($sformatf("mirror read frame without a credit (%0d frames, %0d credits)", frames_consumed,
                                     credits_granted));
          for (int k = 0; k < 8; k++) begin
            logic [71:0] word = (k < 4) ? half0.data[72*k +: 72] : half1.data[72*(k-4) +: 72];
            if (k >= count) begin
              if (word != 0) reference.fail($sformatf("mirror read frame word %0d beyond the count is not 0", k));
            end else begin
              read_data_t entry;
              if (secded_syndrome(word) != 0) reference.fail($sformatf("mirror read request word %0d fails its check", k));
              if (word[63:56] != 0) reference.fail($sformatf("mirror read request word %0d has unused bits set", k));
              entry.address = word[45:0];
              entry.index = word[51:46];
              entry.epoch = word[55:52];
              entry.line = mirror_line(entry.address);
              entry.due = cycle + random.range(mirror_read_delay_min, mirror_read_delay_max);
              entry.credits = (k == 0 && credit_with_answer) ? 1 : 0;
              reference.read_request(PATH_MIRROR, entry.address, int'(entry.index), int'(entry.epoch));
              mirror_reads_seen++;
              if (hold_reads) begin
                held_reads.push_back(entry);
                mirror_reads_held = held_reads.size();
              end else begin
                read_data.push_back(entry);
              end
            end
          end
          if (!credit_with_answer) return_credit();
        end
        default: reference.fail($sformatf("mirror transmit frame of type %0d", kind));
      endcase
    end
  endfunction

  // Transmit side

  typedef struct {
    beat_t data;
    logic [59:0] half = '0;
    bit idle = 0;
  } lane_frame_t;

  lane_frame_t transmit[2][$];
  logic [3:0] tx_sequence = '0;

  function automatic void send_frame(frame_t frame);
    lane_frame_t group0;
    lane_frame_t group1;
    if (frame.kind == FRAME_TRAINING && skip_training_sequence == int'(tx_sequence)) begin
      tx_sequence = tx_sequence + 1;
      skip_training_sequence = -1;
    end
    frame.sequence_number = tx_sequence;
    tx_sequence = tx_sequence + 1;
    if (next_frame_type != 0) begin
      frame.kind = 3'(next_frame_type);
      next_frame_type = 0;
    end
    frame_halves(frame, group0.half, group1.half);
    if (corrupt_next_crc || (frame.kind == FRAME_TRAINING && corrupt_training_crc)) begin
      group1.half[50] = ~group1.half[50];
      corrupt_next_crc = 0;
    end
    if (corrupt_next_pairing) begin
      group1.half[3:0] = group1.half[3:0] + 4'd1;
      group1.half[59:44] = crc16({group1.half[43:0], group0.half});
      corrupt_next_pairing = 0;
    end
    if (frame.kind == FRAME_TRAINING && frame.sequence_number == 0 && far_training_start < 0.0)
      far_training_start = $realtime;
    // group 0 carries sequence bit b on command lane 3 + b of its first UI, group 1 on lane b
    if (frame.kind == FRAME_TRAINING && sequence_error_frame == int'(frame.sequence_number)) begin
      if (sequence_error_group == 0) group0.half[3 + sequence_error_bit] = ~group0.half[3 + sequence_error_bit];
      else group1.half[sequence_error_bit] = ~group1.half[sequence_error_bit];
      sequence_error_frame = -1;
    end
    if (frame.kind == FRAME_TRAINING && split_sequence_frame == int'(frame.sequence_number)) begin
      group1.half[3:0] = 4'(split_sequence_number);
      group1.half[59:44] = crc16({group1.half[43:0], group0.half});
      split_sequence_frame = -1;
    end
    group0.data = frame.data0;
    group1.data = frame.data1;

    // one group loses its half of a training frame, and its lanes stay idle for the frame
    if (frame.kind == FRAME_TRAINING && drop_training_half[0] == int'(frame.sequence_number)) begin
      group0.idle = 1;
      drop_training_half[0] = -1;
    end
    if (frame.kind == FRAME_TRAINING && drop_training_half[1] == int'(frame.sequence_number)) begin
      group1.idle = 1;
      drop_training_half[1] = -1;
    end
    transmit[0].push_back(group0);
    transmit[1].push_back(group1);
  endfunction

  function automatic void return_credit();
    if (credit_delay_max > 0) credit_due.push_back(cycle + random.range(credit_delay_min, credit_delay_max));
    else credits_owed++;
  endfunction

  function automatic int take_credits();
    int count;
    if (hold_credits) return 0;
    count = credits_owed > 15 ? 15 : credits_owed;
    credits_owed -= count;
    credits_granted += count;
    if (count > 0) last_credit_cycle = cycle;
    return count;
  endfunction

  function automatic bit take_ack(output logic [22:0] id);
    foreach (acks[i]) begin
      if (acks[i].due <= cycle) begin
        id = acks[i].id;
        if (acks[i].credit) credits_owed++;
        acks.delete(i);
        reference.mirror_ack(id);
        mirror_acks_sent++;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit ack_ready();
    foreach (acks[i]) if (acks[i].due <= cycle) return 1;
    return 0;
  endfunction

  // decide the next frame, once group 0 has room for it
  function automatic void schedule();
    frame_t frame;
    frame.payload = '0;
    frame.data0 = '0;
    frame.data1 = '0;

    if (release_held_acks) begin
      foreach (held_acks[i]) begin
        held_acks[i].due = cycle + random.range(ack_delay_min, ack_delay_max);
        acks.push_back(held_acks[i]);
      end
      held_acks.delete();
      release_held_acks = 0;
    end
    if (release_held_reads) begin
      foreach (held_reads[i]) begin
        held_reads[i].due = cycle + random.range(mirror_read_delay_min, mirror_read_delay_max);
        if (late_reads_garbled) held_reads[i].line = random_line();
        read_data.push_back(held_reads[i]);
      end
      held_reads.delete();
      release_held_reads = 0;
    end
    for (int i = credit_due.size() - 1; i >= 0; i--) begin
      if (credit_due[i] <= cycle) begin
        credits_owed++;
        credit_due.delete(i);
      end
    end
    mirror_pending = acks.size() + read_data.size();
    mirror_acks_held = held_acks.size();
    mirror_reads_held = held_reads.size();

    if (mirror_mute || quiet_until_training || state == STATE_WAIT || transmit[0].size() > 0) return;

    if (state == STATE_TRAINING) begin
      if (cycle < training_start + training_reply_delay) return;
      frame.kind = FRAME_TRAINING;
      frame.payload[0] = good_training >= 4;
      frame.data0 = training_data(0);
      frame.data1 = training_data(1);
      send_frame(frame);
      return;
    end

    // read data first, then acknowledges and credits
    begin
      int pick = -1;
      foreach (read_data[i]) if (read_data[i].due <= cycle && (pick < 0 || random.chance(30))) pick = i;
      if (pick >= 0) begin
        read_data_t entry = read_data[pick];
        logic [22:0] id;
        read_data.delete(pick);
        credits_owed += entry.credits;
        frame.kind = FRAME_READ_DATA;
        frame.payload[5:0] = entry.index;
        frame.payload[7:6] = 2'd0;
        frame.payload[11:8] = entry.epoch;
        if (random.chance(70) && take_ack(id)) frame.payload[35:12] = {id, 1'b1};
        if (random.chance(70) && take_ack(id)) frame.payload[59:36] = {id, 1'b1};
        frame.payload[63:60] = 4'(take_credits());
        frame.data0 = entry.line[287:0];
        frame.data1 = entry.line[575:288];
        reference.read_return(PATH_MIRROR, int'(entry.index), int'(entry.epoch), entry.line);
        send_frame(frame);
        return;
      end
    end

    if (ack_ready() || (credits_owed > 0 && !hold_credits) || surplus_credits > 0 || flood_frames ||
        corrupt_next_ack_word || send_empty_ack) begin
      logic [22:0] id;
      int slots = 0;
      int credits;
      send_empty_ack = 0;
      frame.kind = FRAME_ACK;
      // acknowledges land in random header and data-lane positions
      for (int k = 0; k < 7; k++) begin
        if (!random.chance(60)) continue;
        if (!take_ack(id)) break;
        slots++;
        if (k < 3) frame.payload[24*k +: 24] = {id, 1'b1};
        else frame.data0[72*(k-3) +: 72] = secded_word({40'd0, id, 1'b1});
      end
      if (slots == 0 && take_ack(id)) frame.payload[23:0] = {id, 1'b1};
      if (corrupt_next_ack_word) begin
        frame.data0[72*3 +: 72] = secded_word(64'd1) ^ 72'h3;
        corrupt_next_ack_word = 0;
      end
      // Surplus credits break the credit rule on purpose, and the block must saturate its count at 15.
      credits = take_credits();
      if (surplus_credits > 0 && credits + surplus_credits <= 15) begin
        credits += surplus_credits;
        surplus_credits = 0;
      end
      frame.payload[75:72] = 4'(credits);
      send_frame(frame);
    end
  endfunction

  // Forwarded clocks, with data centred between the edges

  beat_t lane_data[2] = '{default: 0};
  logic [59:0] lane_half[2] = '{default: 0};
  int lane_cycle[2] = '{-1, -1};
  bit lane_idle[2] = '{default: 0};

  function automatic logic [43:0] lanes(int group, bit second);
    if (lane_cycle[group] < 0 || lane_idle[group]) return '0;
    return frame_ui(lane_data[group], lane_half[group], 2 * lane_cycle[group] + int'(second));
  endfunction

  function automatic void next_cycle(int group);
    if (group == leading_group()) schedule();
    if (lane_cycle[group] >= 0 && lane_cycle[group] < 3) begin
      lane_cycle[group]++;
    end else if (transmit[group].size() > 0) begin
      lane_frame_t frame = transmit[group].pop_front();
      lane_data[group] = frame.data;
      lane_half[group] = frame.half;
      lane_idle[group] = frame.idle;
      lane_cycle[group] = 0;
    end else begin
      lane_cycle[group] = -1;
    end
  endfunction

  task automatic drive(int group, logic [43:0] value);
    if (group == 0) {mrx0_cmd, mrx0_data} = value;
    else {mrx1_cmd, mrx1_data} = value;
  endtask

  task automatic set_clock(int group, logic value);
    if (group == 0) rx_fwd0 = value;
    else rx_fwd1 = value;
  endtask

  task automatic rise(int group);
    if (stop_rx_clock[group]) begin
      drive(group, '0);
      lane_cycle[group] = -1;
      return;
    end
    set_clock(group, 1);
  endtask

  task automatic second_ui(int group);
    if (!stop_rx_clock[group]) drive(group, lanes(group, 1));
  endtask

  task automatic fall(int group);
    set_clock(group, 0);
  endtask

  // Lone acknowledge frame

  logic [59:0] lone_half[2] = '{default: 0};
  bit lone_due[2] = '{default: 0};
  bit lone_first = 0;
  int lone_left[2] = '{default: 0};

  function automatic int leading_group();
    return (group_lag_ns < 0.0) ? 0 : 1 - lagging_group;
  endfunction

  // The leading group starts the frame in the cycle picked by lone_frame_delay, and the other group in its
  // next cycle. A core reset does not cut it short, because it stands for a frame already on its way.
  function automatic void start_lone_frame(int group);
    if (lone_first) begin
      frame_t frame;
      frame.kind = FRAME_ACK;
      frame.sequence_number = (lone_frame_sequence < 0) ? tx_sequence : 4'(lone_frame_sequence);
      frame.payload = '0;
      frame.data0 = '0;
      frame.data1 = '0;
      tx_sequence = frame.sequence_number + 1;
      frame_halves(frame, lone_half[0], lone_half[1]);
      lone_frame_sent = 1;
      lone_first = 0;
      lone_due[1 - group] = 1;
    end
    if (group == 0) lone_frame_start = $realtime;
    lane_data[group] = '0;
    lane_half[group] = lone_half[group];
    lane_idle[group] = 0;
    lane_cycle[group] = 0;
    lone_left[group] = 3;
    lone_due[group] = 0;
  endfunction

  // The cycle in which the first UI of the leading group would come up to one period before
  // lone_frame_time is stretched, so that the frame reaches the group 0 pins at exactly that time.
  function automatic real lone_frame_delay(real rx_period);
    real wait_time = lone_frame_time - $realtime;
    int lead = leading_group();
    if (lead == 1) wait_time -= group_lag_ns;
    if (lone_frame_time < 0.0 || wait_time < 0.0 || wait_time >= rx_period) return 0.0;
    lone_frame_time = -1.0;
    lone_first = 1;
    lone_due[lead] = 1;
    return wait_time;
  endfunction

  // The stretch of the cycle ahead, from the start of the leading group's first UI. With rx_phase_ns set,
  // the stretch holds the clock phase instead, and a lone frame then starts in the last cycle that begins at
  // or before lone_frame_time. Times are taken in whole picoseconds, so that a cycle already in phase is not
  // stretched by a whole period.
  function automatic real cycle_stretch(real quarter);
    real stretch = lone_frame_delay(rx_period_ns[0]);
    longint period_ps;
    longint rise_ps;
    longint target_ps;
    if (rx_phase_ns < 0.0) return stretch;
    period_ps = longint'(rx_period_ns[0] * 1000.0);
    rise_ps = longint'(($realtime + quarter) * 1000.0);
    target_ps = longint'((core_edge_time[1] + rx_phase_ns) * 1000.0);
    return real'(((target_ps - rise_ps) % period_ps + period_ps) % period_ps) / 1000.0;
  endfunction

  task automatic first_ui(int group);
    if (stop_rx_clock[group]) return;
    if (!core_rst_n) begin
      state = STATE_WAIT;
      restart_link();
      if (lone_left[group] == 0) lane_cycle[group] = -1;
    end
    if (lone_due[group]) begin
      start_lone_frame(group);
    end else begin
      if (lone_left[group] > 0) lone_left[group]--;
      next_cycle(group);
    end
    drive(group, lanes(group, 0));
  endtask

  // Group 1 runs a quarter period behind group 0, so that one process serves both on shared quarter points.
  // Both drift together against core_clk by a picosecond now and then, unless rx_phase_ns holds them. With
  // group_lag_ns set, the lagging group is that much behind instead, less than half a period.
  task automatic run_clocks(real offset);
    real quarter;
    real lag;
    real stretch;
    real drift;
    int lead;
    int trail;
    int count = 0;
    set_clock(0, 0);
    set_clock(1, 0);
    drive(0, '0);
    drive(1, '0);
    #(offset);
    forever begin
      quarter = rx_period_ns[0] / 4.0;
      lag = group_lag_ns;
      drift = (rx_phase_ns < 0.0 && (count + 1) % 97 == 0) ? 0.001 : 0.0;
      if (lag < 0.0) begin
        rise(0);
        first_ui(1);
        #(quarter);
        second_ui(0);
        rise(1);
        #(quarter);
        fall(0);
        second_ui(1);
        #(quarter);
        stretch = cycle_stretch(quarter);
        if (stretch > 0.0) #(stretch);
        first_ui(0);
        fall(1);
        count++;
        #(quarter + drift);
      end else if (lag < quarter) begin
        trail = lagging_group;
        lead = 1 - trail;
        rise(lead);
        #(lag);
        rise(trail);
        #(quarter - lag);
        second_ui(lead);
        #(lag);
        second_ui(trail);
        #(quarter - lag);
        fall(lead);
        #(lag);
        fall(trail);
        #(quarter - lag);
        stretch = cycle_stretch(quarter);
        if (stretch > 0.0) #(stretch);
        first_ui(lead);
        #(lag);
        first_ui(trail);
        count++;
        #(quarter - lag + drift);
      end else begin
        // A lagging group a quarter period or more behind takes its first UI after the leading group's next
        // rising edge.
        trail = lagging_group;
        lead = 1 - trail;
        lag -= quarter;
        rise(lead);
        #(lag);
        first_ui(trail);
        #(quarter - lag);
        second_ui(lead);
        #(lag);
        rise(trail);
        #(quarter - lag);
        fall(lead);
        #(lag);
        second_ui(trail);
        #(quarter - lag);
        stretch = cycle_stretch(quarter);
        if (stretch > 0.0) #(stretch);
        first_ui(lead);
        #(lag);
        fall(trail);
        count++;
        #(quarter - lag + drift);
      end
    end
  endtask

  initial run_clocks(0.37);

endmodule
