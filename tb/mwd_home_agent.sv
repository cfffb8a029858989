// Home agent on the west edge: writes, completions, reads and read responses
`timescale 1ns/1ps
module mwd_home_agent
  import mwd_code_pkg::*;
  import mwd_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  output logic         wr_req_valid,
  input  logic         wr_req_ready,
  output logic [287:0] wr_req_data,
  output logic [45:0]  wr_req_addr,
  output logic [9:0]   wr_req_tag,
  output logic         wr_req_last,

  input  logic         wr_cpl_valid,
  output logic         wr_cpl_ready,
  input  logic [9:0]   wr_cpl_tag,
  input  logic [1:0]   wr_cpl_status,

  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [45:0]  rd_req_addr,
  output logic [9:0]   rd_req_tag,

  input  logic         rd_rsp_valid,
  output logic         rd_rsp_ready,
  input  logic [287:0] rd_rsp_data,
  input  logic [9:0]   rd_rsp_tag,
  input  logic         rd_rsp_last,
  input  logic [1:0]   rd_rsp_status
);

  logic [9:0] free_write_tags[$];
  logic [9:0] free_read_tags[$];
  bit write_tag_busy[1024] = '{default: 0};
  bit read_tag_busy[1024] = '{default: 0};
  write_request_t current_write;
  int current_number = 0;
  bit beat1_pending = 0;
  bit in_reset = 0;

  bit response_open = 0;
  logic [9:0] response_tag = '0;
  logic [1:0] response_status = '0;
  logic [287:0] response_beat0 = '0;

  bit completion_waiting = 0;
  logic [9:0] completion_tag_held = '0;
  logic [1:0] completion_status_held = '0;
  bit response_waiting = 0;
  logic [287:0] response_data_held = '0;
  logic [9:0] response_tag_held = '0;
  logic response_last_held = '0;
  logic [1:0] response_status_held = '0;

  // values for the next cycle, driven shortly after the edge
  logic drive_wr_req_valid = '0;
  logic [287:0] drive_wr_req_data = '0;
  logic [45:0] drive_wr_req_addr = '0;
  logic [9:0] drive_wr_req_tag = '0;
  logic drive_wr_req_last = '0;
  logic drive_wr_cpl_ready = '0;
  logic drive_rd_req_valid = '0;
  logic [45:0] drive_rd_req_addr = '0;
  logic [9:0] drive_rd_req_tag = '0;
  logic drive_rd_rsp_ready = '0;

  initial begin
    for (int t = 0; t < 1024; t++) begin
      free_write_tags.push_back(10'((t * 389 + 17) % 1024));
      free_read_tags.push_back(10'((t * 521 + 3) % 1024));
    end
    wr_req_valid = 0;
    wr_req_data = '0;
    wr_req_addr = '0;
    wr_req_tag = '0;
    wr_req_last = 0;
    wr_cpl_ready = 0;
    rd_req_valid = 0;
    rd_req_addr = '0;
    rd_req_tag = '0;
    rd_rsp_ready = 0;
  end

  function automatic void release_write_tag(logic [9:0] tag);
    if (write_tag_busy[tag]) begin
      write_tag_busy[tag] = 0;
      free_write_tags.push_back(tag);
    end
  endfunction

  function automatic void release_read_tag(logic [9:0] tag);
    if (read_tag_busy[tag]) begin
      read_tag_busy[tag] = 0;
      free_read_tags.push_back(tag);
    end
  endfunction

  always @(posedge core_clk) begin
    drive_wr_req_valid = wr_req_valid;
    drive_wr_req_data = wr_req_data;
    drive_wr_req_addr = wr_req_addr;
    drive_wr_req_tag = wr_req_tag;
    drive_wr_req_last = wr_req_last;
    drive_wr_cpl_ready = wr_cpl_ready;
    drive_rd_req_valid = rd_req_valid;
    drive_rd_req_addr = rd_req_addr;
    drive_rd_req_tag = rd_req_tag;
    drive_rd_rsp_ready = rd_rsp_ready;

    // transfers at this edge
    if (wr_req_valid && wr_req_ready) begin
      if (!wr_req_last) begin
        current_number = reference.write_accepted(wr_req_tag, wr_req_addr, current_write.raw);
        last_beat0_time = $realtime;
        last_beat0_cycle = cycle;
        beat1_pending = 1;
      end else begin
        reference.write_complete(current_number);
        beat1_pending = 0;
        write_busy = 0;
        writes_accepted++;
      end
    end

    if (wr_cpl_valid && wr_cpl_ready) begin
      reference.completion(wr_cpl_tag, wr_cpl_status);
      if (wr_cpl_status == 2'd0) mirrored_completion_count++;
      release_write_tag(wr_cpl_tag);
    end

    if (rd_req_valid && rd_req_ready) begin
      reference.read_accepted(rd_req_tag, rd_req_addr);
      read_busy = 0;
      reads_accepted++;
    end

    if (rd_rsp_valid && rd_rsp_ready) begin
      if (!response_open) begin
        if (rd_rsp_last) reference.fail($sformatf("read response tag %0d starts with a last beat", rd_rsp_tag));
        response_open = 1;
        response_tag = rd_rsp_tag;
        response_status = rd_rsp_status;
        response_beat0 = rd_rsp_data;
      end else begin
        if (!rd_rsp_last) reference.fail($sformatf("read response tag %0d has no last beat", response_tag));
        if (rd_rsp_tag != response_tag)
          reference.fail($sformatf("read response tag %0d split by tag %0d", response_tag, rd_rsp_tag));
        if (rd_rsp_status != response_status)
          reference.fail($sformatf("read response tag %0d changes status between beats", response_tag));
        response_open = 0;
        reference.read_response(response_tag, {rd_rsp_data, response_beat0}, response_status);
        release_read_tag(response_tag);
      end
    end

    // outputs of the block hold until taken
    if (completion_waiting && in_reset == 0 && core_rst_n) begin
      if (!wr_cpl_valid || wr_cpl_tag != completion_tag_held || wr_cpl_status != completion_status_held)
        reference.fail("wr_cpl dropped or changed before it was accepted");
    end
    completion_waiting = wr_cpl_valid && !wr_cpl_ready && core_rst_n;
    completion_tag_held = wr_cpl_tag;
    completion_status_held = wr_cpl_status;
    if (response_waiting && in_reset == 0 && core_rst_n) begin
      if (!rd_rsp_valid || rd_rsp_data != response_data_held || rd_rsp_tag != response_tag_held ||
          rd_rsp_last != response_last_held || rd_rsp_status != response_status_held)
        reference.fail("rd_rsp dropped or changed before it was accepted");
    end
    response_waiting = rd_rsp_valid && !rd_rsp_ready && core_rst_n;
    response_data_held = rd_rsp_data;
    response_tag_held = rd_rsp_tag;
    response_last_held = rd_rsp_last;
    response_status_held = rd_rsp_status;

    // Core reset drops every request in flight, so the agent starts again with fresh writes.
    if (!core_rst_n) begin
      if (!in_reset) begin
        reference.core_reset();
        for (int t = 0; t < 1024; t++) begin
          release_write_tag(10'(t));
          release_read_tag(10'(t));
        end
        if (write_busy) write_queue.push_front(current_write);
        write_busy = 0;
        read_busy = 0;
        beat1_pending = 0;
        response_open = 0;
      end
      in_reset = 1;
    end else begin
      in_reset = 0;
    end

    // next write beat
    if (in_reset) begin
      drive_wr_req_valid = 0;
    end else if (beat1_pending) begin
      if (!wr_req_last && wr_req_valid && wr_req_ready && random.chance(beat_gap_percent)) begin
        drive_wr_req_valid = 0;
      end else begin
        drive_wr_req_valid = 1;
        drive_wr_req_last = 1;
        drive_wr_req_data = current_write.raw[575:288];
      end
    end else if (!write_busy || (wr_req_valid && wr_req_ready && wr_req_last)) begin
      drive_wr_req_valid = 0;
      if (write_queue.size() > 0 && free_write_tags.size() > 0 && !random.chance(write_gap_percent)) begin
        logic [9:0] tag;
        current_write = write_queue.pop_front();
        tag = free_write_tags.pop_front();
        write_tag_busy[tag] = 1;
        write_busy = 1;
        drive_wr_req_valid = 1;
        drive_wr_req_last = 0;
        drive_wr_req_addr = current_write.address;
        drive_wr_req_tag = tag;
        drive_wr_req_data = current_write.raw[287:0];
      end
    end

    // next read request
    if (in_reset) begin
      drive_rd_req_valid = 0;
    end else if (!read_busy) begin
      drive_rd_req_valid = 0;
      if (read_queue.size() > 0 && free_read_tags.size() > 0 && !random.chance(read_gap_percent)) begin
        logic [9:0] tag;
        tag = free_read_tags.pop_front();
        read_tag_busy[tag] = 1;
        read_busy = 1;
        drive_rd_req_valid = 1;
        drive_rd_req_addr = read_queue.pop_front();
        drive_rd_req_tag = tag;
      end
    end

    drive_wr_cpl_ready = !in_reset && !completion_hold && random.chance(completion_ready_percent);
    drive_rd_rsp_ready = !in_reset && !response_hold && random.chance(response_ready_percent);
    // Inputs change after the edge, so that no clock buffer inside the block can see them early.
    #(0.1 * period_ns);
    wr_req_valid = drive_wr_req_valid;
    wr_req_data = drive_wr_req_data;
    wr_req_addr = drive_wr_req_addr;
    wr_req_tag = drive_wr_req_tag;
    wr_req_last = drive_wr_req_last;
    wr_cpl_ready = drive_wr_cpl_ready;
    rd_req_valid = drive_rd_req_valid;
    rd_req_addr = drive_rd_req_addr;
    rd_req_tag = drive_rd_req_tag;
    rd_rsp_ready = drive_rd_rsp_ready;
  end

endmodule
