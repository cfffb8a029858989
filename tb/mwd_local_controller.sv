// Local memory controller on the east edge, with its own memory image
`timescale 1ns/1ps
module mwd_local_controller
  import mwd_code_pkg::*;
  import mwd_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         lp_wr_valid,
  output logic         lp_wr_ready,
  input  logic [287:0] lp_wr_data,
  input  logic [45:0]  lp_wr_addr,
  input  logic [18:0]  lp_wr_id,
  input  logic         lp_wr_last,
  output logic         lp_cm_valid,
  output logic [18:0]  lp_cm_id,

  input  logic         lp_rd_valid,
  output logic         lp_rd_ready,
  input  logic [45:0]  lp_rd_addr,
  input  logic [5:0]   lp_rd_id,
  output logic         lp_rdat_valid,
  input  logic         lp_rdat_ready,
  output logic [287:0] lp_rdat_data,
  output logic [5:0]   lp_rdat_id,
  output logic         lp_rdat_last
);

  typedef struct {
    longint due = 0;
    logic [18:0] id = '0;
  } commit_t;

  typedef struct {
    longint due = 0;
    logic [5:0] index = '0;
    address_t address;
    line_t line;
  } read_return_t;

  commit_t commits[$];
  read_return_t returns[$];
  read_return_t sending;
  bit sending_active = 0;
  bit sending_second = 0;
  bit index_busy[64] = '{default: 0};

  bit beat0_held = 0;
  logic [287:0] beat0_data = '0;
  logic [45:0] beat0_address = '0;
  logic [18:0] beat0_id = '0;

  bit write_waiting = 0;
  logic [287:0] write_data_held = '0;
  logic [45:0] write_address_held = '0;
  logic [18:0] write_id_held = '0;
  logic write_last_held = '0;
  bit read_waiting = 0;
  logic [45:0] read_address_held = '0;
  logic [5:0] read_id_held = '0;

  // values for the next cycle, driven shortly after the edge
  logic drive_lp_wr_ready = '0;
  logic drive_lp_cm_valid = '0;
  logic [18:0] drive_lp_cm_id = '0;
  logic drive_lp_rd_ready = '0;
  logic drive_lp_rdat_valid = '0;
  logic [287:0] drive_lp_rdat_data = '0;
  logic [5:0] drive_lp_rdat_id = '0;
  logic drive_lp_rdat_last = '0;

  initial begin
    lp_wr_ready = 0;
    lp_cm_valid = 0;
    lp_cm_id = '0;
    lp_rd_ready = 0;
    lp_rdat_valid = 0;
    lp_rdat_data = '0;
    lp_rdat_id = '0;
    lp_rdat_last = 0;
  end

  function automatic void store_line(address_t address, line_t line, logic [18:0] id);
    if (id[7:0] >= RING_ENTRIES) begin
      if (line != local_clean_line(address))
        reference.fail($sformatf("rewrite of line %h to the local copy differs from the line it last received",
                                 address));
      local_rewrites_seen++;
    end else begin
      local_writes_seen++;
    end
    reference.local_write(id, address, line);
    local_stored[address] = line;
    local_clean[address] = line;
  endfunction

  always @(posedge core_clk) begin
    drive_lp_wr_ready = lp_wr_ready;
    drive_lp_cm_valid = lp_cm_valid;
    drive_lp_cm_id = lp_cm_id;
    drive_lp_rd_ready = lp_rd_ready;
    drive_lp_rdat_valid = lp_rdat_valid;
    drive_lp_rdat_data = lp_rdat_data;
    drive_lp_rdat_id = lp_rdat_id;
    drive_lp_rdat_last = lp_rdat_last;

    if (!core_rst_n) begin
      // drop everything outstanding
      commits.delete();
      returns.delete();
      sending_active = 0;
      beat0_held = 0;
      write_waiting = 0;
      read_waiting = 0;
      foreach (index_busy[i]) index_busy[i] = 0;
      drive_lp_wr_ready = 0;
      drive_lp_rd_ready = 0;
      drive_lp_cm_valid = 0;
      drive_lp_rdat_valid = 0;
      local_pending = 0;
    end else begin
      // held requests stay as they were
      if (write_waiting && (!lp_wr_valid || lp_wr_data != write_data_held || lp_wr_addr != write_address_held ||
                            lp_wr_id != write_id_held || lp_wr_last != write_last_held))
        reference.fail("lp_wr dropped or changed before it was accepted");
      if (read_waiting && (!lp_rd_valid || lp_rd_addr != read_address_held || lp_rd_id != read_id_held))
        reference.fail("lp_rd dropped or changed before it was accepted");

      // write beats
      if (lp_wr_valid && lp_wr_ready) begin
        if (!beat0_held) begin
          if (lp_wr_last) reference.fail($sformatf("local write %h starts with a last beat", lp_wr_id));
          beat0_held = 1;
          beat0_data = lp_wr_data;
          beat0_address = lp_wr_addr;
          beat0_id = lp_wr_id;
          last_local_time = $realtime;
        end else begin
          commit_t commit;
          if (!lp_wr_last) reference.fail($sformatf("local write %h has a third beat", beat0_id));
          if (lp_wr_addr != beat0_address || lp_wr_id != beat0_id)
            reference.fail($sformatf("local write %h changes address or identifier between beats", beat0_id));
          beat0_held = 0;
          store_line(beat0_address, {lp_wr_data, beat0_data}, beat0_id);
          commit.due = cycle + random.range(commit_delay_min, commit_delay_max);
          commit.id = beat0_id;
          commits.push_back(commit);
        end
      end
      write_waiting = lp_wr_valid && !lp_wr_ready;
      write_data_held = lp_wr_data;
      write_address_held = lp_wr_addr;
      write_id_held = lp_wr_id;
      write_last_held = lp_wr_last;

      // read requests, answered from the image as it is now
      if (lp_rd_valid && lp_rd_ready) begin
        read_return_t entry;
        if (index_busy[lp_rd_id]) reference.fail($sformatf("local read index %0d reused before its data", lp_rd_id));
        index_busy[lp_rd_id] = 1;
        entry.due = cycle + random.range(local_read_delay_min, local_read_delay_max);
        entry.index = lp_rd_id;
        entry.address = lp_rd_addr;
        entry.line = local_line(lp_rd_addr);
        returns.push_back(entry);
        local_reads_seen++;
        reference.read_request(PATH_LOCAL, lp_rd_addr, int'(lp_rd_id), 0);
      end
      read_waiting = lp_rd_valid && !lp_rd_ready;
      read_address_held = lp_rd_addr;
      read_id_held = lp_rd_id;

      // read data, two beats back to back
      if (lp_rdat_valid && lp_rdat_ready) begin
        if (!sending_second) begin
          reference.read_return(PATH_LOCAL, int'(sending.index), 0, sending.line);
          if (!line_good(sending.line)) local_bad_returns++;
          sending_second = 1;
        end else begin
          sending_active = 0;
          sending_second = 0;
          index_busy[sending.index] = 0;
        end
      end
      if (!sending_active && !local_hold_reads) begin
        int pick;
        pick = -1;
        foreach (returns[i]) begin
          if (returns[i].due <= cycle && (pick < 0 || random.chance(30))) pick = i;
        end
        if (pick >= 0) begin
          sending = returns[pick];
          returns.delete(pick);
          sending_active = 1;
          sending_second = 0;
        end
      end
      drive_lp_rdat_valid = sending_active;
      drive_lp_rdat_id = sending.index;
      drive_lp_rdat_last = sending_second;
      drive_lp_rdat_data = sending_second ? sending.line[575:288] : sending.line[287:0];

      // one commit a cycle, injected ones first
      drive_lp_cm_valid = 0;
      if (injected_commits.size() > 0) begin
        drive_lp_cm_valid = 1;
        drive_lp_cm_id = injected_commits.pop_front();
      end else if (!local_hold_commits) begin
        foreach (commits[i]) begin
          if (commits[i].due <= cycle) begin
            drive_lp_cm_valid = 1;
            drive_lp_cm_id = commits[i].id;
            reference.local_commit(commits[i].id);
            commits.delete(i);
            break;
          end
        end
      end

      drive_lp_wr_ready = random.chance(local_write_ready_percent);
      drive_lp_rd_ready = random.chance(local_read_ready_percent);
      local_pending = commits.size() + returns.size() + sending_active;
    end

    #(0.1 * period_ns);
    lp_wr_ready = drive_lp_wr_ready;
    lp_cm_valid = drive_lp_cm_valid;
    lp_cm_id = drive_lp_cm_id;
    lp_rd_ready = drive_lp_rd_ready;
    lp_rdat_valid = drive_lp_rdat_valid;
    lp_rdat_data = drive_lp_rdat_data;
    lp_rdat_id = drive_lp_rdat_id;
    lp_rdat_last = drive_lp_rdat_last;
  end

endmodule
