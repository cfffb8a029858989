// Knobs, queues and memory images shared by the testbench agents
`timescale 1ns/1ps
package mwd_tb_pkg;
  import mwd_code_pkg::*;
  import mwd_reference_pkg::*;

  mwd_reference reference;
  random_source random;
  longint cycle = 0;
  real period_ns = 1.0;

  // home agent
  typedef struct {
    address_t address;
    line_t raw;
  } write_request_t;

  write_request_t write_queue[$];
  address_t read_queue[$];
  int write_gap_percent = 0;
  int beat_gap_percent = 0;
  int read_gap_percent = 0;
  int completion_ready_percent = 100;
  int response_ready_percent = 100;
  bit completion_hold = 0;
  bit response_hold = 0;
  bit write_busy = 0;
  bit read_busy = 0;
  int writes_accepted = 0;
  int reads_accepted = 0;
  longint mirrored_completion_count = 0;
  real last_beat0_time = 0.0;
  longint last_beat0_cycle = 0;

  // local memory controller
  line_t local_stored[address_t];
  line_t local_clean[address_t];
  int local_write_ready_percent = 100;
  int local_read_ready_percent = 100;
  int commit_delay_min = 1;
  int commit_delay_max = 8;
  int local_read_delay_min = 2;
  int local_read_delay_max = 12;
  bit local_hold_reads = 0;
  bit local_hold_commits = 0;
  logic [18:0] injected_commits[$];
  real last_local_time = 0.0;
  int local_writes_seen = 0;
  int local_rewrites_seen = 0;
  int local_reads_seen = 0;
  int local_bad_returns = 0;
  int local_pending = 0;

  // mirror controller
  line_t mirror_stored[address_t];
  line_t mirror_clean[address_t];
  int ack_delay_min = 1;
  int ack_delay_max = 10;
  int mirror_read_delay_min = 2;
  int mirror_read_delay_max = 16;
  int initial_credits = 15;
  bit hold_acks = 0;
  bit release_held_acks = 0;
  bit hold_reads = 0;
  bit release_held_reads = 0;
  bit late_reads_garbled = 0;
  bit hold_credits = 0;
  bit drop_next_write = 0;
  bit mirror_mute = 0;
  bit flood_frames = 0;
  bit corrupt_next_crc = 0;
  bit corrupt_next_pairing = 0;
  bit corrupt_next_ack_word = 0;
  bit corrupt_training_crc = 0;
  int skip_training_sequence = -1;
  int drop_training_half[2] = '{-1, -1};
  // One-shot faults in the far end's training frame of the given number, -1 for none. The first flips one
  // sequence lane and leaves the CRC as sent, the second gives group 1's half another number and a CRC that
  // fits it.
  int sequence_error_frame = -1;
  int sequence_error_group = 1;
  int sequence_error_bit = 0;
  int split_sequence_frame = -1;
  int split_sequence_number = 15;
  int surplus_credits = 0;
  // credits returned with the frame that answers, or held back a number of cycles
  bit credit_with_answer = 0;
  int credit_delay_min = 0;
  int credit_delay_max = 0;
  longint last_credit_cycle = 0;
  bit send_empty_ack = 0;
  int next_frame_type = 0;
  bit mirror_link_reset = 0;
  int training_reply_delay = 0;
  bit stop_rx_clock[2] = '{default: 0};
  real rx_period_ns[2] = '{1.0, 1.0};
  // group 1 lags group 0 by a quarter of the rx period, unless group_lag_ns is 0 or more
  real group_lag_ns = -1.0;
  int lagging_group = 1;
  // With rx_phase_ns at 0 or more, the leading group's rx_fwd rises that long after every core_clk rising
  // edge, with no drift.
  real rx_phase_ns = -1.0;

  // lone acknowledge frame at a set time, for the resets and retrains that can split it between groups
  real lone_frame_time = -1.0;
  // sequence number of the lone frame, the far end's count from before the reset, or -1 for its current one
  int lone_frame_sequence = -1;
  real lone_frame_start = 0.0;
  bit lone_frame_sent = 0;
  bit quiet_until_training = 0;
  // first UI of the block's training frame that restarted the far end, and of the far end's first training
  // frame
  real training_seen_start = 0.0;
  real far_training_start = 0.0;
  real last_mirror_time = 0.0;
  int mirror_frames_seen = 0;
  int mirror_writes_seen = 0;
  int mirror_rewrites_seen = 0;
  int mirror_reads_seen = 0;
  int mirror_acks_sent = 0;
  int mirror_acks_held = 0;
  int mirror_reads_held = 0;
  int mirror_pending = 0;
  bit mirror_up = 0;
  bit mirror_received_any = 0;
  int mirror_training_starts = 0;

  // transmit lane edges, and the signature of the lane samples out of core reset
  int lane_edges_checked = 0;
  int lane_changes_checked = 0;
  logic [63:0] lane_signature = 64'hCBF2_9CE4_8422_2325;

  function automatic line_t local_line(address_t address);
    if (!local_stored.exists(address)) return initial_line(address);
    return local_stored[address];
  endfunction

  function automatic line_t local_clean_line(address_t address);
    if (!local_clean.exists(address)) return initial_line(address);
    return local_clean[address];
  endfunction

  function automatic line_t mirror_line(address_t address);
    if (!mirror_stored.exists(address)) return initial_line(address);
    return mirror_stored[address];
  endfunction

  function automatic line_t mirror_clean_line(address_t address);
    if (!mirror_clean.exists(address)) return initial_line(address);
    return mirror_clean[address];
  endfunction

  // flip bits of a stored copy, as a failing memory would
  function automatic void corrupt(int path, address_t address, int word, int first_bit, int second_bit);
    line_t line;
    line = (path == PATH_LOCAL) ? local_line(address) : mirror_line(address);
    if (path == PATH_LOCAL && !local_clean.exists(address)) local_clean[address] = line;
    if (path == PATH_MIRROR && !mirror_clean.exists(address)) mirror_clean[address] = line;
    line[72*word + first_bit] = ~line[72*word + first_bit];
    if (second_bit >= 0) line[72*word + second_bit] = ~line[72*word + second_bit];
    if (path == PATH_LOCAL) local_stored[address] = line;
    else mirror_stored[address] = line;
  endfunction

  function automatic line_t random_line();
    return make_line(random.wide());
  endfunction

  // a raw line with errors in chosen words: kind 1 single, 2 double
  function automatic line_t damaged_line(line_t line, int word, int kind);
    int first = random.range(0, 71);
    int second = (first + random.range(1, 70)) % 72;
    line[72*word + first] = ~line[72*word + first];
    if (kind == 2) line[72*word + second] = ~line[72*word + second];
    return line;
  endfunction

  function automatic void queue_write(address_t address, line_t raw);
    write_request_t request;
    request.address = address;
    request.raw = raw;
    write_queue.push_back(request);
  endfunction

endpackage
