// Commit scoreboard. Ring entries are taken in circular order and each path walks the ring behind
// the allocation pointer, a rewrite entry going out when the path reaches the ring position it
// recorded. Every bank read is planned a cycle ahead from registered state, so a dispatch cycle
// only checks write_ready and the planned reads, and the banks see registered addresses. Commits
// and acknowledges are registered, checked against the entry's generation, mask and epoch and
// applied together. A finished entry completes with the tag of the commit that finished it, or
// with its tag read back from the header, and is freed once the completion is accepted.
module mwd_scoreboard
  import mwd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      port_stop,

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
  input  logic                      bank0_write,
  input  logic [ENTRY_W-1:0]        bank0_write_entry,
  input  logic                      bank1_write,
  input  logic [ENTRY_W-1:0]        bank1_write_entry,
  input  logic                      poison_valid,
  input  logic [ENTRY_W-1:0]        poison_entry,

  // bank and header reads, and the banks planned for reads in this cycle
  output logic                      bank0_busy,
  output logic                      bank1_busy,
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
  output logic                      write_timeout,
  output logic                      write_waiting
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
  logic [N-1:0] mirror_sent_entry;
  logic [N-1:0] ageing;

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

  // Only frames already on the link age here. An entry still waiting for a credit is not the mirror
  // controller's yet: the transmitter ages the wait for a credit as a request of its own.
  assign ageing = waiting_mirror & mirror_sent_entry;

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

  // Bank writes at the next edge, from the ingress write registers. Ring entries are written in
  // order, so a ring write is always the entry at the written pointer.
  logic                   ring_write0;
  logic                   ring_write1;
  logic [RETRY_SLOTS-1:0] written0_next;
  logic [RETRY_SLOTS-1:0] written1_next;

  assign ring_write0 = bank0_write & ~is_rewrite(bank0_write_entry[7:2]);
  assign ring_write1 = bank1_write & ~is_rewrite(bank1_write_entry[7:2]);

  for (genvar s = 0; s < RETRY_SLOTS; s++) begin : g_written_next
    assign written0_next[s] = written0[s] | (bank0_write & (bank0_write_entry == ENTRY_W'(RING_ENTRIES + s)));
    assign written1_next[s] = written1[s] | (bank1_write & (bank1_write_entry == ENTRY_W'(RING_ENTRIES + s)));
  end

  // planned reads for this cycle
  logic               plan_first;
  logic               plan_second;
  logic [ENTRY_W-1:0] plan_entry;
  logic               plan_generation;
  logic               plan_west;
  logic               plan_rewrite;
  logic [1:0]         plan_slot;
  logic               plan_header;
  logic               mirror_ready;
  logic               mirror_skip;
  logic [ENTRY_W-1:0] mirror_entry;
  logic               mirror_generation;
  logic               mirror_rewrite;
  logic [1:0]         mirror_slot;

  // The mirror takes both banks and the header when it is ready and mirror_tx is ready. It
  // overrides a planned local or header read, which is planned again. A mirror disable clears the
  // masks at this edge and completes the entry local only, so a dispatch planned before it is
  // dropped here and the write never reaches the link.
  logic mirror_go;
  logic local_first;
  logic local_second;

  assign mirror_go = write_ready & mirror_ready & ~mirror_off;
  assign local_first = plan_first & ~mirror_go;
  assign local_second = plan_second & ~mirror_go;

  // local line in progress, between its two beats
  logic               local_pending;
  logic [ENTRY_W-1:0] local_entry;
  logic               local_generation;
  logic               local_west;
  logic               local_rewrite;
  logic [1:0]         local_slot;
  position_t          local_position;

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
      local_entry <= plan_entry;
      local_generation <= plan_generation;
      local_west <= plan_west;
      local_rewrite <= plan_rewrite;
      local_slot <= plan_slot;
      local_position <= local_pointer;
    end
  end

  // local candidate at the pointer, as it will stand at the next edge
  logic [RETRY_SLOTS-1:0] local_rewrite_wait;
  logic [RETRY_SLOTS-1:0] local_rewrite_ready;
  logic [1:0]             local_rewrite_slot;
  logic                   local_ring_ready;
  logic                   local_candidate;
  logic [ENTRY_W-1:0]     local_candidate_entry;
  logic                   local_candidate_generation;

  always_comb begin
    for (int s = 0; s < RETRY_SLOTS; s++) begin
      local_rewrite_wait[s] = valid[RING_ENTRIES + s] & rewrite_mask_local[s] & ~local_sent[s] &
                              (recorded[s] == local_pointer);
      local_rewrite_ready[s] = local_rewrite_wait[s] & written0_next[s];
    end
    local_rewrite_slot = 2'd0;
    for (int s = RETRY_SLOTS - 1; s >= 0; s--) begin
      if (local_rewrite_ready[s]) begin
        local_rewrite_slot = 2'(s);
      end
    end
  end

  assign local_ring_ready = ((local_pointer != written0_pointer) | ring_write0) & ~(|local_rewrite_wait);
  assign local_candidate = (|local_rewrite_ready) | local_ring_ready;
  assign local_candidate_entry = (|local_rewrite_ready) ? ENTRY_W'(RING_ENTRIES) + ENTRY_W'(local_rewrite_slot) :
                                                          local_pointer[7:0];
  assign local_candidate_generation = (|local_rewrite_ready) ?
                                      generation[ENTRY_W'(RING_ENTRIES) + ENTRY_W'(local_rewrite_slot)] :
                                      generation[local_pointer[7:0]];

  // second beat of the line in progress, or of the line whose first beat goes now
  logic pending_written;
  logic started_written;
  logic pending_next;
  logic second_next;

  assign pending_written = local_rewrite ? written1_next[local_slot] :
                                           (written1_pointer != local_position) | ring_write1;
  assign started_written = plan_rewrite ? written1_next[plan_slot] :
                                          (written1_pointer != local_pointer) | ring_write1;
  assign pending_next = local_first | (local_pending & ~local_second);
  assign second_next = local_first ? started_written : pending_written;

  // The local plan counts on the port's room, which leaves a place for the read already planned.
  always_ff @(posedge clk) begin
    if (rst) begin
      plan_first <= 1'b0;
      plan_second <= 1'b0;
    end else begin
      plan_first <= local_room & ~pending_next & local_candidate;
      plan_second <= local_room & pending_next & second_next;
    end
  end

  always_ff @(posedge clk) begin
    if (~pending_next) begin
      plan_entry <= local_candidate_entry;
      plan_generation <= local_candidate_generation;
      plan_west <= ~(|local_rewrite_ready);
      plan_rewrite <= |local_rewrite_ready;
      plan_slot <= local_rewrite_slot;
    end else if (~local_first) begin
      plan_entry <= local_entry;
      plan_generation <= local_generation;
      plan_west <= local_west;
    end
  end

  assign local_issue = local_first | local_second;
  assign local_issue_beat = plan_second;
  assign local_issue_entry = plan_entry;
  assign local_issue_generation = plan_generation;
  assign local_issue_west = plan_west;

  // mirror candidate at the pointer, as it will stand at the next edge
  logic [RETRY_SLOTS-1:0] mirror_rewrite_wait;
  logic [RETRY_SLOTS-1:0] mirror_rewrite_ready;
  logic [1:0]             mirror_rewrite_slot;
  logic                   mirror_ring_ready;
  logic                   mirror_ring_mask;
  logic                   mirror_stale;

  always_comb begin
    for (int s = 0; s < RETRY_SLOTS; s++) begin
      mirror_rewrite_wait[s] = valid[RING_ENTRIES + s] & mask_mirror[RING_ENTRIES + s] & ~mirror_sent[s] &
                               (recorded[s] == mirror_pointer);
      mirror_rewrite_ready[s] = mirror_rewrite_wait[s] & written0_next[s] & written1_next[s];
    end
    mirror_rewrite_slot = 2'd0;
    for (int s = RETRY_SLOTS - 1; s >= 0; s--) begin
      if (mirror_rewrite_ready[s]) begin
        mirror_rewrite_slot = 2'(s);
      end
    end
  end

  // A skip or a dispatch moves the pointer at this edge, and a mirror disable clears masks at it,
  // so the candidate found in this cycle is stale and waits a cycle.
  assign mirror_stale = mirror_skip | mirror_off;
  assign mirror_ring_ready = ((mirror_pointer != written1_pointer) | ring_write1) & ~(|mirror_rewrite_wait);
  assign mirror_ring_mask = mask_mirror[mirror_pointer[7:0]];

  // The mirror is made ready, and both banks held for it, when write_ready is high now (not in
  // the cycle after a dispatch, which mirror_tx has not seen yet) or when it normally rises again,
  // four cycles after the last dispatch. A hold that mirror_tx does not take costs a cycle, and
  // write_ready rising at another time costs one.
  logic [1:0] sent_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_delay <= '0;
      mirror_ready <= 1'b0;
      mirror_skip <= 1'b0;
    end else begin
      sent_delay <= {sent_delay[0], write_valid};
      mirror_ready <= ~mirror_stale & ~mirror_go & ((write_ready & ~write_valid) | sent_delay[1]) &
                      ((|mirror_rewrite_ready) | (mirror_ring_ready & mirror_ring_mask));
      mirror_skip <= ~mirror_stale & mirror_ring_ready & ~mirror_ring_mask;
    end
  end

  always_ff @(posedge clk) begin
    mirror_rewrite <= |mirror_rewrite_ready;
    mirror_slot <= mirror_rewrite_slot;
    if (|mirror_rewrite_ready) begin
      mirror_entry <= ENTRY_W'(RING_ENTRIES) + ENTRY_W'(mirror_rewrite_slot);
      mirror_generation <= generation[ENTRY_W'(RING_ENTRIES) + ENTRY_W'(mirror_rewrite_slot)];
    end else begin
      mirror_entry <= mirror_pointer[7:0];
      mirror_generation <= generation[mirror_pointer[7:0]];
    end
  end

  // mirror dispatch
  logic               mirror_step;
  logic [ENTRY_W-1:0] sent_entry;
  logic               sent_generation;
  logic [EPOCH_W-1:0] sent_epoch;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      mirror_step <= 1'b0;
      mirror_write_count <= '0;
    end else begin
      write_valid <= mirror_go;
      mirror_step <= (mirror_go & ~mirror_rewrite) | mirror_skip;
      mirror_write_count <= mirror_write_count + COUNT_W'(mirror_step);
    end
  end

  always_ff @(posedge clk) begin
    if (mirror_go) begin
      sent_entry <= mirror_entry;
      sent_generation <= mirror_generation;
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
      if (local_first & ~plan_rewrite) begin
        local_pointer <= next_position(local_pointer);
      end
      if ((mirror_go & ~mirror_rewrite) | mirror_skip) begin
        mirror_pointer <= next_position(mirror_pointer);
      end
      if (ring_write0) begin
        written0_pointer <= next_position(written0_pointer);
      end
      if (ring_write1) begin
        written1_pointer <= next_position(written1_pointer);
      end
      for (int s = 0; s < RETRY_SLOTS; s++) begin
        if (alloc_valid & alloc_rewrite & (alloc_slot == 2'(s))) begin
          local_sent[s] <= 1'b0;
          mirror_sent[s] <= 1'b0;
          written0[s] <= 1'b0;
          written1[s] <= 1'b0;
        end else begin
          if (local_first & plan_rewrite & (plan_slot == 2'(s))) begin
            local_sent[s] <= 1'b1;
          end
          if (mirror_go & mirror_rewrite & (mirror_slot == 2'(s))) begin
            mirror_sent[s] <= 1'b1;
          end
          written0[s] <= written0_next[s];
          written1[s] <= written1_next[s];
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

  // Commit inputs. The epoch is compared as an acknowledge is registered, which keeps the
  // comparison and its fanout off the entry update.
  logic                          commit_valid;
  logic [LP_ID_W-1:0]            commit_id;
  logic [K-1:0]                  acknowledge_enable;
  logic [K-1:0][LINK_ID_W-1:0]   acknowledge_id;
  logic [3:0]                    offered;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid <= 1'b0;
      acknowledge_enable <= '0;
      offered <= '0;
    end else begin
      commit_valid <= lp_cm_valid;
      offered <= offered_next(lp_cm_valid, ack_valid);
      for (int k = 0; k < K; k++) begin
        acknowledge_enable[k] <= ack_valid[k] & (ack_id[LINK_ID_W*k + 9 +: EPOCH_W] == mirror_epoch);
      end
    end
  end

  always_ff @(posedge clk) begin
    commit_id <= lp_cm_id;
    acknowledge_id <= ack_id;
  end

  // Commit check: valid entry, copy in the mask and same generation. Each input is decoded under
  // its generation, so an entry takes only the inputs that carry its own generation.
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
      acknowledge_odd = acknowledge_odd | decode(acknowledge_id[k][7:0], acknowledge_enable[k] & acknowledge_id[k][8]);
      acknowledge_even = acknowledge_even | decode(acknowledge_id[k][7:0], acknowledge_enable[k] & ~acknowledge_id[k][8]);
    end
  end

  assign commit_odd = decode(commit_id[7:0], commit_valid & commit_id[8]);
  assign commit_even = decode(commit_id[7:0], commit_valid & ~commit_id[8]);
  assign commit_set = valid & mask_local & ((generation & commit_odd) | (~generation & commit_even));
  assign acknowledge_set = valid & mask_mirror & ((generation & acknowledge_odd) | (~generation & acknowledge_even));
  assign commit_match = |commit_set;

  // Dropped inputs are those offered less those taken, counted over four cycles. Two
  // acknowledges for one entry in one cycle are taken once, so the second counts as dropped.
  // The taken entries are registered first and summed in two steps, which keeps the adders off
  // the commit logic.
  logic [2:0][3:0]  offered_delayed;
  logic [N-1:0]     taken;
  logic [2:0]       taken_commit;
  logic [15:0][2:0] taken_group;
  logic [3:0][2:0]  taken_quarter;
  logic [3:0]       dropped_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      offered_delayed <= '0;
      taken <= '0;
      taken_commit <= '0;
      taken_group <= '0;
      taken_quarter <= '0;
    end else begin
      offered_delayed <= {offered_delayed[1:0], offered};
      taken <= acknowledge_set;
      taken_commit <= {taken_commit[1:0], commit_match};
      for (int g = 0; g < 16; g++) begin
        taken_group[g] <= ones_in_group(taken[16*g +: 16]);
      end
      for (int q = 0; q < 4; q++) begin
        taken_quarter[q] <= taken_group[4*q] + taken_group[4*q + 1] + taken_group[4*q + 2] + taken_group[4*q + 3];
      end
    end
  end

  always_comb begin
    dropped_next = offered_delayed[2] - 4'(taken_commit[2]);
    for (int q = 0; q < 4; q++) begin
      dropped_next = dropped_next - 4'(taken_quarter[q]);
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
  // It is checked against the entry a cycle later and used a cycle after that. Any other entry
  // finished in the same cycle takes the header way.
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

  logic [N-1:0]       completable;
  logic               direct_hit;
  logic [ENTRY_W-1:0] direct_entry;
  logic [TAG_W-1:0]   direct_tag;

  always_comb begin
    completable = done & ~handed;
    for (int e = RING_ENTRIES; e < N; e++) begin
      completable[e] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      direct_hit <= 1'b0;
    end else begin
      direct_hit <= candidate_valid & completable[candidate_entry] &
                    (generation[candidate_entry] == candidate_generation) &
                    (~candidate_mirror | mask_mirror[candidate_entry]);
    end
  end

  always_ff @(posedge clk) begin
    direct_entry <= candidate_entry;
    direct_tag <= candidate_tag;
  end

  // completion register and port register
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

  // The direct way checked its entry a cycle ago, and the entry is handed at the edge after its
  // load. Neither way can load the register in the cycle between, because it is then full.
  assign direct_load = direct_hit & ~slot_valid & ~header_inflight;
  assign header_issue = plan_header & ~mirror_go & ~slot_valid & ~direct_load;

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
    if (~slot_valid) begin
      slot_entry <= header_inflight ? header_entry : direct_entry;
      slot_tag <= header_inflight ? header_data[55:46] : direct_tag;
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

    // stopped an edge ahead of the reset
    if (port_stop) begin
      wr_cpl_valid <= 1'b0;
    end
  end

  // Poisoned takes precedence over local only. The status is reset so that it is never X, not even
  // before the first completion.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_cpl_status <= WRITE_STATUS_MIRRORED;
    end else if (port_load) begin
      if (poisoned[slot_entry]) begin
        wr_cpl_status <= WRITE_STATUS_POISONED;
      end else if (local_only[slot_entry]) begin
        wr_cpl_status <= WRITE_STATUS_LOCAL_ONLY;
      end else begin
        wr_cpl_status <= WRITE_STATUS_MIRRORED;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      wr_cpl_tag <= slot_tag;
      port_entry <= slot_entry;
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

  // The header read is planned for a cycle in which no local first beat is planned, and gives way
  // there to the mirror. The pick is stale, so it is checked again against the entry.
  logic header_next;

  assign header_next = search_found & completable[search_entry] & (~slot_valid | port_load) & ~direct_hit &
                       ~plan_header & ~header_inflight &
                       ~(local_room & ~pending_next & local_candidate);

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_header <= 1'b0;
    end else begin
      plan_header <= header_next;
    end
  end

  always_ff @(posedge clk) begin
    if (header_next) begin
      header_entry <= search_entry;
    end
  end

  // bank and header reads
  assign bank0_busy = plan_first | plan_header | mirror_ready;
  assign bank1_busy = plan_second | mirror_ready;
  assign bank0_read = mirror_go | plan_first;
  assign bank0_read_entry = mirror_go ? mirror_entry : plan_entry;
  assign bank1_read = mirror_go | plan_second;
  assign bank1_read_entry = mirror_go ? mirror_entry : plan_entry;
  assign header_read = mirror_go | plan_first | plan_header;
  always_comb begin
    if (mirror_go) begin
      header_read_entry = mirror_entry;
    end else if (plan_first) begin
      header_read_entry = plan_entry;
    end else begin
      header_read_entry = header_entry;
    end
  end

  // age sweep of entries waiting for the mirror, and whether a write or rewrite waits to be sent (the
  // transmitter ages that wait while it holds no credit)
  always_ff @(posedge clk) begin
    if (rst) begin
      write_timeout <= 1'b0;
      write_waiting <= 1'b0;
    end else begin
      write_timeout <= age_tick & link_up & (|(aged & ageing));
      write_waiting <= |(waiting_mirror & ~mirror_sent_entry);
    end
  end

  // entry updates
  logic [N-1:0] free_set;
  logic [N-1:0] handed_set;
  logic [N-1:0] poison_set;
  logic [N-1:0] sent_set;

  always_comb begin
    free_set = decode(accepted_entry, accepted);
    for (int s = 0; s < RETRY_SLOTS; s++) begin
      free_set[RING_ENTRIES + s] = rewrite_done[s];
    end
  end

  assign handed_set = decode(direct_entry, direct_load) | decode(header_entry, header_issue);
  assign poison_set = decode(poison_entry, poison_valid);
  assign sent_set = decode(sent_entry, write_valid);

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
      mirror_sent_entry <= '0;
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
          mirror_sent_entry[e] <= 1'b0;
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
          if (sent_set[e]) begin
            mirror_sent_entry[e] <= 1'b1;
          end
          if (~link_up) begin
            aged[e] <= 1'b0;
          end else if (age_tick) begin
            aged[e] <= ageing[e];
          end
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) ~(direct_load & header_issue));
  assert property (@(posedge clk) disable iff (rst) ~alloc_west | ~valid[alloc_pointer[7:0]]);
  assert property (@(posedge clk) disable iff (rst) ~(alloc_valid & alloc_rewrite) | ~valid[alloc_target]);
  assert property (@(posedge clk) disable iff (rst) ~(mirror_go & mirror_skip));
  assert property (@(posedge clk) disable iff (rst) ~(mirror_go & (bank0_write | bank1_write | write_valid)));
  assert property (@(posedge clk) disable iff (rst) ~(|(handed_set & handed)));

endmodule
