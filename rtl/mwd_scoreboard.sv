// Commit scoreboard. Ring entries are taken in circular order and each path walks the ring behind
// the allocation pointer, a rewrite entry going out when the path reaches the ring position it
// recorded. Commits and acknowledges are registered, checked against the entry's generation, mask
// and epoch, and applied together. A finished entry completes with the tag of the commit that
// finished it, or with its tag read back from the header, and is freed once the completion is accepted.
module mwd_scoreboard
  import mwd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // controls
  input  logic                      mirror_enable,
  input  logic [EPOCH_W-1:0]        mirror_epoch,
  input  logic                      link_up,
  input  logic                      age_tick,

  // allocation
  output logic [ENTRY_W-1:0]        alloc_entry,
  output logic                      alloc_ok,
  output logic [RETRY_SLOTS-1:0]    rewrite_free,
  input  logic                      alloc_valid,
  input  logic                      alloc_rewrite,
  input  logic [1:0]                alloc_slot,
  input  logic                      alloc_to_mirror,

  // ingress writes
  input  logic                      bank0_pending,
  input  logic                      bank0_write,
  input  logic [ENTRY_W-1:0]        bank0_write_entry,
  input  logic                      bank1_write,
  input  logic [ENTRY_W-1:0]        bank1_write_entry,
  input  logic                      poison_valid,
  input  logic [ENTRY_W-1:0]        poison_entry,

  // bank and header reads
  output logic                      bank0_read,
  output logic [ENTRY_W-1:0]        bank0_read_entry,
  output logic                      bank1_read,
  output logic [ENTRY_W-1:0]        bank1_read_entry,
  output logic                      header_read,
  output logic [ENTRY_W-1:0]        header_read_entry,
  input  logic [55:0]               header_data,

  // local path
  input  logic                      local_room,
  output logic                      local_issue,
  output logic                      local_issue_beat,
  output logic [ENTRY_W-1:0]        local_issue_entry,
  output logic                      local_issue_generation,
  output logic                      local_issue_west,

  // mirror path
  input  logic                      write_ready,
  output logic                      write_valid,
  output logic [ADDR_W-1:0]         write_addr,
  output logic [LINK_ID_W-1:0]      write_link_id,
  output logic [COUNT_W-1:0]        mirror_write_count,

  // commits
  input  logic                      lp_cm_valid,
  input  logic [LP_ID_W-1:0]        lp_cm_id,
  input  logic [ACKS_PER_CYCLE-1:0] ack_valid,
  input  logic [ACKS_PER_CYCLE*LINK_ID_W-1:0] ack_id,

  // completions
  output logic                      wr_cpl_valid,
  input  logic                      wr_cpl_ready,
  output logic [TAG_W-1:0]          wr_cpl_tag,
  output logic [1:0]                wr_cpl_status,

  // events
  output logic [3:0]                commit_dropped_count,
  output logic                      write_timeout
);

  localparam int N = ENTRIES;
  localparam int K = ACKS_PER_CYCLE;

  typedef logic [8:0] position_t;

  function automatic position_t next_position(input position_t p);
    if (p[7:0] == 8'(RING_ENTRIES - 1)) begin
      return {~p[8], 8'd0};
    end
    return {p[8], p[7:0] + 8'd1};
  endfunction

  function automatic logic [N-1:0] decode(input logic [ENTRY_W-1:0] index, input logic enable);
    logic [15:0] high;
    logic [15:0] low;
    for (int i = 0; i < 16; i++) begin
      high[i] = enable & (index[7:4] == 4'(i));
      low[i] = (index[3:0] == 4'(i));
    end
    for (int i = 0; i < N; i++) begin
      decode[i] = high[i / 16] & low[i % 16];
    end
  endfunction

  // entries 252 to 255 are the rewrite entries
  function automatic logic is_rewrite(input logic [5:0] entry_high);
    return &entry_high;
  endfunction

  function automatic logic [3:0] offered_next(input logic commit, input logic [K-1:0] acknowledges);
    logic [3:0] total;
    total = 4'(commit);
    for (int k = 0; k < K; k++) begin
      total = total + 4'(acknowledges[k]);
    end
    return total;
  endfunction

  // at most seven acknowledges a cycle, so three bits hold any group's count
  function automatic logic [2:0] ones_in_group(input logic [15:0] bits);
    logic [2:0] total;
    total = 3'd0;
    for (int i = 0; i < 16; i++) begin
      total = total + 3'(bits[i]);
    end
    return total;
  endfunction

  // entry state
  logic [N-1:0] valid;
  logic [N-1:0] generation;
  logic [N-1:0] mask_local;
  logic [N-1:0] mask_mirror;
  logic [N-1:0] committed_local;
  logic [N-1:0] committed_mirror;
  logic [N-1:0] poisoned;
  logic [N-1:0] local_only;
  logic [N-1:0] handed;
  logic [N-1:0] aged;
  logic [N-1:0] done;
  logic [N-1:0] waiting_mirror;

  // rewrite slots
  position_t [RETRY_SLOTS-1:0] recorded;
  logic [RETRY_SLOTS-1:0] rewrite_mask_local;
  logic [RETRY_SLOTS-1:0] written0;
  logic [RETRY_SLOTS-1:0] written1;
  logic [RETRY_SLOTS-1:0] local_sent;
  logic [RETRY_SLOTS-1:0] mirror_sent;
  logic [RETRY_SLOTS-1:0] rewrite_done;

  // ring pointers
  position_t alloc_pointer;
  position_t local_pointer;
  position_t mirror_pointer;
  position_t written0_pointer;
  position_t written1_pointer;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      if (e < RING_ENTRIES) begin
        mask_local[e] = 1'b1;
      end else begin
        mask_local[e] = rewrite_mask_local[e - RING_ENTRIES];
      end
    end
  end

  for (genvar s = 0; s < RETRY_SLOTS; s++) begin : g_rewrite_done
    assign rewrite_done[s] = done[RING_ENTRIES + s] & written1[s];
  end

  assign done = valid & (~mask_local | committed_local) & (~mask_mirror | committed_mirror);
  assign waiting_mirror = valid & mask_mirror & ~committed_mirror;

  // allocation
  logic full_local;
  logic full_mirror;

  assign alloc_entry = alloc_pointer[7:0];
  assign full_local = (alloc_pointer[7:0] == local_pointer[7:0]) & (alloc_pointer[8] != local_pointer[8]);
  assign full_mirror = (alloc_pointer[7:0] == mirror_pointer[7:0]) & (alloc_pointer[8] != mirror_pointer[8]);
  assign alloc_ok = ~valid[alloc_pointer[7:0]] & ~full_local & ~full_mirror;

  for (genvar s = 0; s < RETRY_SLOTS; s++) begin : g_rewrite_free
    assign rewrite_free[s] = ~valid[RING_ENTRIES + s];
  end

  logic               alloc_west;
  logic [ENTRY_W-1:0] alloc_target;
  logic [N-1:0]       alloc_set;
  logic               alloc_mirror;

  assign alloc_west = alloc_valid & ~alloc_rewrite;
  assign alloc_target = alloc_rewrite ? ENTRY_W'(RING_ENTRIES) + ENTRY_W'(alloc_slot) : alloc_pointer[7:0];
  assign alloc_set = decode(alloc_target, alloc_valid);
  assign alloc_mirror = mirror_enable & (~alloc_rewrite | alloc_to_mirror);

  // Mirror disable is seen between two allocations: the allocation at this edge already goes local.
  logic enable_previous;
  logic mirror_off;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_previous <= 1'b0;
    end else begin
      enable_previous <= mirror_enable;
    end
  end

  assign mirror_off = enable_previous & ~mirror_enable;

  // local dispatch
  logic [RETRY_SLOTS-1:0] local_rewrite_wait;
  logic [RETRY_SLOTS-1:0] local_rewrite_ready;
  logic [1:0]             local_rewrite_slot;
  logic                   local_ring_ready;
  logic                   local_first;
  logic                   local_second;
  logic                   local_pending;
  logic [ENTRY_W-1:0]     local_entry;
  logic                   local_generation;
  logic                   local_west;
  logic                   local_rewrite;
  logic [1:0]             local_slot;
  position_t              local_position;
  logic                   local_second_written;
  logic [ENTRY_W-1:0]     local_first_entry;
  logic                   local_first_generation;
  logic                   mirror_go;

  always_comb begin
    for (int s = 0; s < RETRY_SLOTS; s++) begin
      local_rewrite_wait[s] = valid[RING_ENTRIES + s] & rewrite_mask_local[s] & ~local_sent[s] &
                              (recorded[s] == local_pointer);
      local_rewrite_ready[s] = local_rewrite_wait[s] & written0[s];
    end
    local_rewrite_slot = 2'd0;
    for (int s = RETRY_SLOTS - 1; s >= 0; s--) begin
      if (local_rewrite_ready[s]) begin
        local_rewrite_slot = 2'(s);
      end
    end
  end

  assign local_ring_ready = (local_pointer != written0_pointer) & ~(|local_rewrite_wait);
  assign local_second_written = local_rewrite ? written1[local_slot] : (written1_pointer != local_position);

  assign local_first = ~local_pending & local_room & ~mirror_go & ((|local_rewrite_ready) | local_ring_ready);
  assign local_second = local_pending & local_room & ~mirror_go & local_second_written;
  assign local_first_entry = (|local_rewrite_ready) ? ENTRY_W'(RING_ENTRIES) + ENTRY_W'(local_rewrite_slot) :
                                                      local_pointer[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      local_pending <= 1'b0;
    end else if (local_first) begin
      local_pending <= 1'b1;
    end else if (local_second) begin
      local_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (local_first) begin
      local_entry <= local_first_entry;
      local_generation <= local_first_generation;
      local_west <= ~(|local_rewrite_ready);
      local_rewrite <= |local_rewrite_ready;
      local_slot <= local_rewrite_slot;
      local_position <= local_pointer;
    end
  end

  assign local_issue = local_first | local_second;
  assign local_issue_beat = local_second;
  assign local_issue_entry = local_second ? local_entry : local_first_entry;
  // generation looked up at the pointer and at the slot in parallel, to keep it off the dispatch decision
  assign local_first_generation = (|local_rewrite_ready) ? generation[ENTRY_W'(RING_ENTRIES) + ENTRY_W'(local_rewrite_slot)] :
                                                           generation[local_pointer[7:0]];
  assign local_issue_generation = local_second ? local_generation : local_first_generation;
  assign local_issue_west = local_second ? local_west : ~(|local_rewrite_ready);

  // mirror dispatch
  logic [RETRY_SLOTS-1:0] mirror_rewrite_wait;
  logic [RETRY_SLOTS-1:0] mirror_rewrite_ready;
  logic [1:0]             mirror_rewrite_slot;
  logic                   mirror_ring_ready;
  logic                   mirror_ring_mask;
  logic                   mirror_skip;
  logic                   mirror_ring_go;
  logic [ENTRY_W-1:0]     mirror_entry;
  logic                   mirror_step;
  logic [ENTRY_W-1:0]     sent_entry;
  logic                   sent_generation;
  logic [EPOCH_W-1:0]     sent_epoch;

  always_comb begin
    for (int s = 0; s < RETRY_SLOTS; s++) begin
      mirror_rewrite_wait[s] = valid[RING_ENTRIES + s] & mask_mirror[RING_ENTRIES + s] & ~mirror_sent[s] &
                               (recorded[s] == mirror_pointer);
      mirror_rewrite_ready[s] = mirror_rewrite_wait[s] & written0[s] & written1[s];
    end
    mirror_rewrite_slot = 2'd0;
    for (int s = RETRY_SLOTS - 1; s >= 0; s--) begin
      if (mirror_rewrite_ready[s]) begin
        mirror_rewrite_slot = 2'(s);
      end
    end
  end

  // write_ready is ignored in the cycle after a dispatch, as mirror_tx updates it a cycle late.
  assign mirror_ring_ready = (mirror_pointer != written1_pointer) & ~(|mirror_rewrite_wait);
  assign mirror_ring_mask = mask_mirror[mirror_pointer[7:0]];
  assign mirror_skip = mirror_ring_ready & ~mirror_ring_mask;
  assign mirror_ring_go = write_ready & ~write_valid & mirror_ring_ready & mirror_ring_mask;
  assign mirror_go = mirror_ring_go | (write_ready & ~write_valid & (|mirror_rewrite_ready));
  assign mirror_entry = mirror_ring_go ? mirror_pointer[7:0] :
                                         ENTRY_W'(RING_ENTRIES) + ENTRY_W'(mirror_rewrite_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      mirror_step <= 1'b0;
      mirror_write_count <= '0;
    end else begin
      write_valid <= mirror_go;
      mirror_step <= mirror_ring_go | mirror_skip;
      mirror_write_count <= mirror_write_count + COUNT_W'(mirror_step);
    end
  end

  always_ff @(posedge clk) begin
    if (mirror_go) begin
      sent_entry <= mirror_entry;
      sent_generation <= mirror_ring_go ? generation[mirror_pointer[7:0]] :
                                          generation[ENTRY_W'(RING_ENTRIES) + ENTRY_W'(mirror_rewrite_slot)];
      sent_epoch <= mirror_epoch;
    end
  end

  // The header read data goes straight to mirror_tx with the bank data.
  assign write_addr = header_data[ADDR_W-1:0];
  assign write_link_id = {header_data[55:46], sent_epoch, sent_generation, sent_entry};

  // pointers and rewrite slots
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_pointer <= '0;
      local_pointer <= '0;
      mirror_pointer <= '0;
      written0_pointer <= '0;
      written1_pointer <= '0;
      local_sent <= '0;
      mirror_sent <= '0;
      written0 <= '0;
      written1 <= '0;
    end else begin
      if (alloc_west) begin
        alloc_pointer <= next_position(alloc_pointer);
      end
      if (local_first & ~(|local_rewrite_ready)) begin
        local_pointer <= next_position(local_pointer);
      end
      if (mirror_ring_go | mirror_skip) begin
        mirror_pointer <= next_position(mirror_pointer);
      end
      if (bank0_write & ~is_rewrite(bank0_write_entry[7:2])) begin
        written0_pointer <= next_position(written0_pointer);
      end
      if (bank1_write & ~is_rewrite(bank1_write_entry[7:2])) begin
        written1_pointer <= next_position(written1_pointer);
      end
      for (int s = 0; s < RETRY_SLOTS; s++) begin
        if (alloc_valid & alloc_rewrite & (alloc_slot == 2'(s))) begin
          local_sent[s] <= 1'b0;
          mirror_sent[s] <= 1'b0;
          written0[s] <= 1'b0;
          written1[s] <= 1'b0;
        end else begin
          if (local_first & (|local_rewrite_ready) & (local_rewrite_slot == 2'(s))) begin
            local_sent[s] <= 1'b1;
          end
          if (mirror_go & ~mirror_ring_go & (mirror_rewrite_slot == 2'(s))) begin
            mirror_sent[s] <= 1'b1;
          end
          if (bank0_write & (bank0_write_entry == ENTRY_W'(RING_ENTRIES + s))) begin
            written0[s] <= 1'b1;
          end
          if (bank1_write & (bank1_write_entry == ENTRY_W'(RING_ENTRIES + s))) begin
            written1[s] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < RETRY_SLOTS; s++) begin
      if (alloc_valid & alloc_rewrite & (alloc_slot == 2'(s))) begin
        recorded[s] <= alloc_pointer;
        rewrite_mask_local[s] <= ~alloc_to_mirror;
      end
    end
  end

  // commit inputs
  logic                          commit_valid;
  logic [LP_ID_W-1:0]            commit_id;
  logic [K-1:0]                  acknowledge_valid;
  logic [K-1:0][LINK_ID_W-1:0]   acknowledge_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid <= 1'b0;
      acknowledge_valid <= '0;
    end else begin
      commit_valid <= lp_cm_valid;
      acknowledge_valid <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    commit_id <= lp_cm_id;
    acknowledge_id <= ack_id;
  end

  // Commit check: valid entry, copy in the mask, same generation and, for an acknowledge, the
  // current epoch. Each input is decoded under its generation, so an entry takes only the inputs
  // that carry its own generation.
  logic [K-1:0] acknowledge_enable;
  logic [N-1:0] acknowledge_even;
  logic [N-1:0] acknowledge_odd;
  logic [N-1:0] commit_even;
  logic [N-1:0] commit_odd;
  logic [N-1:0] commit_set;
  logic [N-1:0] acknowledge_set;
  logic         commit_match;

  always_comb begin
    acknowledge_even = '0;
    acknowledge_odd = '0;
    for (int k = 0; k < K; k++) begin
      acknowledge_enable[k] = acknowledge_valid[k] & (acknowledge_id[k][12:9] == mirror_epoch);
      acknowledge_odd = acknowledge_odd | decode(acknowledge_id[k][7:0], acknowledge_enable[k] & acknowledge_id[k][8]);
      acknowledge_even = acknowledge_even | decode(acknowledge_id[k][7:0], acknowledge_enable[k] & ~acknowledge_id[k][8]);
    end
  end

  assign commit_odd = decode(commit_id[7:0], commit_valid & commit_id[8]);
  assign commit_even = decode(commit_id[7:0], commit_valid & ~commit_id[8]);
  assign commit_set = valid & mask_local & ((generation & commit_odd) | (~generation & commit_even));
  assign acknowledge_set = valid & mask_mirror & ((generation & acknowledge_odd) | (~generation & acknowledge_even));
  assign commit_match = |commit_set;

  // Dropped inputs are those offered less those taken, counted over three cycles. Two
  // acknowledges for one entry in one cycle are taken once, so the second counts as dropped.
  // The taken entries are registered first, which keeps the adders off the commit logic.
  logic [3:0]       offered;
  logic [3:0]       offered_delayed;
  logic [N-1:0]     taken;
  logic             taken_commit;
  logic             taken_commit_delayed;
  logic [15:0][2:0] taken_group;
  logic [3:0]       dropped_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      offered <= '0;
      offered_delayed <= '0;
      taken <= '0;
      taken_commit <= 1'b0;
      taken_commit_delayed <= 1'b0;
      taken_group <= '0;
    end else begin
      offered <= offered_next(commit_valid, acknowledge_valid);
      offered_delayed <= offered;
      taken <= acknowledge_set;
      taken_commit <= commit_match;
      taken_commit_delayed <= taken_commit;
      for (int g = 0; g < 16; g++) begin
        taken_group[g] <= ones_in_group(taken[16*g +: 16]);
      end
    end
  end

  always_comb begin
    dropped_next = offered_delayed - 4'(taken_commit_delayed);
    for (int g = 0; g < 16; g++) begin
      dropped_next = dropped_next - 4'(taken_group[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_dropped_count <= '0;
    end else begin
      commit_dropped_count <= dropped_next;
    end
  end

  // Candidate for a direct completion: the first acknowledge in the epoch, else the local commit.
  // It is checked again against the entry a cycle later, any other entry finished in the same
  // cycle takes the header way.
  logic               candidate_valid;
  logic               candidate_mirror;
  logic [ENTRY_W-1:0] candidate_entry;
  logic               candidate_generation;
  logic [TAG_W-1:0]   candidate_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= commit_valid | (|acknowledge_enable);
    end
  end

  always_ff @(posedge clk) begin
    candidate_mirror <= 1'b0;
    candidate_entry <= commit_id[7:0];
    candidate_generation <= commit_id[8];
    candidate_tag <= commit_id[18:9];
    for (int k = K - 1; k >= 0; k--) begin
      if (acknowledge_enable[k]) begin
        candidate_mirror <= 1'b1;
        candidate_entry <= acknowledge_id[k][7:0];
        candidate_generation <= acknowledge_id[k][8];
        candidate_tag <= acknowledge_id[k][22:13];
      end
    end
  end

  // completion register and port register
  logic [N-1:0]       completable;
  logic               slot_valid;
  logic [ENTRY_W-1:0] slot_entry;
  logic [TAG_W-1:0]   slot_tag;
  logic               direct_load;
  logic               header_issue;
  logic               header_inflight;
  logic [ENTRY_W-1:0] header_entry;
  logic [ENTRY_W-1:0] search_entry;
  logic               search_found;
  logic               port_load;
  logic [ENTRY_W-1:0] port_entry;
  logic               accepted;
  logic [ENTRY_W-1:0] accepted_entry;

  always_comb begin
    completable = done & ~handed;
    for (int e = RING_ENTRIES; e < N; e++) begin
      completable[e] = 1'b0;
    end
  end

  assign direct_load = candidate_valid & completable[candidate_entry] &
                       (generation[candidate_entry] == candidate_generation) &
                       (~candidate_mirror | mask_mirror[candidate_entry]) & ~slot_valid & ~header_inflight;
  assign header_issue = search_found & completable[search_entry] & ~slot_valid & ~direct_load &
                        ~header_inflight & ~mirror_go & ~local_first & ~bank0_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      header_inflight <= 1'b0;
    end else begin
      header_inflight <= header_issue;
      if (direct_load | header_inflight) begin
        slot_valid <= 1'b1;
      end else if (port_load) begin
        slot_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_issue) begin
      header_entry <= search_entry;
    end
    if (header_inflight) begin
      slot_entry <= header_entry;
      slot_tag <= header_data[55:46];
    end else if (direct_load) begin
      slot_entry <= candidate_entry;
      slot_tag <= candidate_tag;
    end
  end

  assign port_load = slot_valid & (~wr_cpl_valid | wr_cpl_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_cpl_valid <= 1'b0;
      accepted <= 1'b0;
    end else begin
      accepted <= wr_cpl_valid & wr_cpl_ready;
      if (port_load) begin
        wr_cpl_valid <= 1'b1;
      end else if (wr_cpl_ready) begin
        wr_cpl_valid <= 1'b0;
      end
    end
  end

  // Poisoned takes precedence over local only.
  always_ff @(posedge clk) begin
    if (port_load) begin
      wr_cpl_tag <= slot_tag;
      port_entry <= slot_entry;
      if (poisoned[slot_entry]) begin
        wr_cpl_status <= WRITE_STATUS_POISONED;
      end else if (local_only[slot_entry]) begin
        wr_cpl_status <= WRITE_STATUS_LOCAL_ONLY;
      end else begin
        wr_cpl_status <= WRITE_STATUS_MIRRORED;
      end
    end
    if (wr_cpl_valid & wr_cpl_ready) begin
      accepted_entry <= port_entry;
    end
  end

  // search for a finished entry without a tag, three cycles of priority encoding
  logic [15:0]        group_found;
  logic [15:0][3:0]   group_index;
  logic [ENTRY_W-1:0] search_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_found <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        group_found[g] <= |completable[16*g +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      group_index[g] <= 4'd0;
      for (int i = 15; i >= 0; i--) begin
        if (completable[16*g + i]) begin
          group_index[g] <= 4'(i);
        end
      end
    end
  end

  always_comb begin
    search_pick = {4'd15, group_index[15]};
    for (int g = 15; g >= 0; g--) begin
      if (group_found[g]) begin
        search_pick = {4'(g), group_index[g]};
      end
    end
  end

  // The pick is two cycles old, so it is checked again against the entry before use.
  always_ff @(posedge clk) begin
    if (rst) begin
      search_found <= 1'b0;
    end else begin
      search_found <= |group_found;
    end
  end

  always_ff @(posedge clk) begin
    search_entry <= search_pick;
  end

  // bank and header reads
  assign bank0_read = mirror_go | local_first;
  assign bank0_read_entry = mirror_go ? mirror_entry : local_first_entry;
  assign bank1_read = mirror_go | local_second;
  assign bank1_read_entry = mirror_go ? mirror_entry : local_entry;
  assign header_read = mirror_go | local_first | header_issue;
  always_comb begin
    if (mirror_go) begin
      header_read_entry = mirror_entry;
    end else if (local_first) begin
      header_read_entry = local_first_entry;
    end else begin
      header_read_entry = search_entry;
    end
  end

  // age sweep of entries waiting for the mirror
  always_ff @(posedge clk) begin
    if (rst) begin
      write_timeout <= 1'b0;
    end else begin
      write_timeout <= age_tick & link_up & (|(aged & waiting_mirror));
    end
  end

  // entry updates
  logic [N-1:0] free_set;
  logic [N-1:0] handed_set;
  logic [N-1:0] poison_set;

  always_comb begin
    free_set = decode(accepted_entry, accepted);
    for (int s = 0; s < RETRY_SLOTS; s++) begin
      free_set[RING_ENTRIES + s] = rewrite_done[s];
    end
  end

  assign handed_set = decode(candidate_entry, direct_load) | decode(search_entry, header_issue);
  assign poison_set = decode(poison_entry, poison_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      generation <= '0;
      mask_mirror <= '0;
      committed_local <= '0;
      committed_mirror <= '0;
      poisoned <= '0;
      local_only <= '0;
      handed <= '0;
      aged <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        if (alloc_set[e]) begin
          valid[e] <= 1'b1;
          generation[e] <= ~generation[e];
          mask_mirror[e] <= alloc_mirror;
          committed_local[e] <= 1'b0;
          committed_mirror[e] <= 1'b0;
          poisoned[e] <= 1'b0;
          local_only[e] <= alloc_west & ~mirror_enable;
          handed[e] <= 1'b0;
          aged[e] <= 1'b0;
        end else begin
          if (free_set[e]) begin
            valid[e] <= 1'b0;
          end
          if (commit_set[e]) begin
            committed_local[e] <= 1'b1;
          end
          if (acknowledge_set[e]) begin
            committed_mirror[e] <= 1'b1;
          end
          if (mirror_off & waiting_mirror[e] & ~acknowledge_set[e]) begin
            mask_mirror[e] <= 1'b0;
            local_only[e] <= 1'b1;
          end
          if (poison_set[e]) begin
            poisoned[e] <= 1'b1;
          end
          if (handed_set[e]) begin
            handed[e] <= 1'b1;
          end
          if (~link_up) begin
            aged[e] <= 1'b0;
          end else if (age_tick) begin
            aged[e] <= waiting_mirror[e];
          end
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) ~(direct_load & header_issue));
  assert property (@(posedge clk) disable iff (rst) ~alloc_west | ~valid[alloc_pointer[7:0]]);
  assert property (@(posedge clk) disable iff (rst) ~(alloc_valid & alloc_rewrite) | ~valid[alloc_target]);
  assert property (@(posedge clk) disable iff (rst) ~(mirror_go & mirror_skip));

endmodule
