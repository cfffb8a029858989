// Read steering and retry. Every read takes one of 64 indices, its address and tag go into the
// read scoreboard SRAMs, and it is sent to the copy picked by the read policy once that path has
// sent every write accepted before it. Returned lines land in the four-line return buffer, where
// every word is checked. A good line goes west, a failed one is retried from the partner copy
// through one of four retry slots, and a good partner line is also rewritten to the failing copy.
module mwd_read_ctrl
  import mwd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    port_stop,

  // west read channel
  input  logic                    rd_req_valid,
  output logic                    rd_req_ready,
  input  logic [ADDR_W-1:0]       rd_req_addr,
  input  logic [TAG_W-1:0]        rd_req_tag,
  output logic                    rd_rsp_valid,
  input  logic                    rd_rsp_ready,
  output logic [BEAT_W-1:0]       rd_rsp_data,
  output logic [TAG_W-1:0]        rd_rsp_tag,
  output logic                    rd_rsp_last,
  output logic [1:0]              rd_rsp_status,

  // local read channel
  output logic                    lp_rd_valid,
  input  logic                    lp_rd_ready,
  output logic [ADDR_W-1:0]       lp_rd_addr,
  output logic [READ_INDEX_W-1:0] lp_rd_id,
  input  logic                    lp_rdat_valid,
  output logic                    lp_rdat_ready,
  input  logic [BEAT_W-1:0]       lp_rdat_data,
  input  logic [READ_INDEX_W-1:0] lp_rdat_id,
  input  logic                    lp_rdat_last,

  // mirror read requests and read data
  output logic                    mirror_read_valid,
  input  logic                    mirror_read_ready,
  input  logic                    mirror_read_sent,
  output logic [READ_INDEX_W-1:0] mirror_read_index,
  output logic [ADDR_W-1:0]       mirror_read_addr,
  output logic [EPOCH_W-1:0]      mirror_read_epoch,
  input  logic                    mirror_data_valid,
  input  logic [READ_INDEX_W-1:0] mirror_data_index,
  input  logic [EPOCH_W-1:0]      mirror_data_epoch,
  input  logic [1:0]              mirror_data_status,
  input  logic [LINE_W-1:0]       mirror_data_line,

  // write ordering and west write allocations
  input  logic [COUNT_W-1:0]      write_accept_count,
  input  logic [COUNT_W-1:0]      local_write_count,
  input  logic [COUNT_W-1:0]      mirror_write_count,
  input  logic                    write_accept_valid,
  input  logic [ADDR_W-1:0]       write_accept_addr,

  // rewrite of a failing copy
  output logic                    rewrite_valid,
  input  logic                    rewrite_ready,
  output logic [BEAT_W-1:0]       rewrite_data,
  output logic                    rewrite_last,
  output logic [ADDR_W-1:0]       rewrite_addr,
  output logic                    rewrite_to_mirror,
  output logic [1:0]              rewrite_slot,

  // controls and link state
  input  logic                    mirror_enable,
  input  logic                    mirror_in_sync,
  input  logic [1:0]              read_policy,
  input  logic [EPOCH_W-1:0]      mirror_epoch,
  input  logic                    link_up,
  input  logic                    age_tick,
  output logic                    mirror_read_timeout,

  // events
  output logic                    read_retry_event,
  output logic                    read_poisoned_event,
  output logic                    rewrite_event,
  output logic                    rewrite_cancel_event
);

  localparam int INDEX_W = READ_INDEX_W;
  localparam int SLOT_W = $clog2(RETURN_SLOTS);
  localparam int RETRY_W = $clog2(RETRY_SLOTS);
  localparam logic [COUNT_W-1:0] COUNT_HALF = COUNT_W'(1) << (COUNT_W - 1);

  // READ_BUSY covers a read sent to the local copy and one whose line is being handled
  typedef enum logic [2:0] {
    READ_FREE,
    READ_WAIT,
    READ_MIRROR,
    READ_BUSY,
    READ_PENDING
  } read_state_t;

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_OUTSTANDING,
    SLOT_FILLING,
    SLOT_FULL,
    SLOT_TAG_WAIT,
    SLOT_TAG_READ,
    SLOT_READY,
    SLOT_SENDING
  } slot_state_t;

  typedef enum logic [2:0] {
    RETRY_FREE,
    RETRY_ADDRESS,
    RETRY_FETCH,
    RETRY_ACTIVE,
    RETRY_REWRITE
  } retry_state_t;

  // read kinds: a first read, a retry from the partner copy, or a final read that returns poisoned
  localparam logic [1:0] KIND_FIRST = 2'd0;
  localparam logic [1:0] KIND_RETRY = 2'd1;
  localparam logic [1:0] KIND_FINAL = 2'd2;

  // ---------------------------------------------------------------------------------------------
  // control inputs
  //
  // The counts come from flops of the write path, so they are compared before the edge. Each
  // clear bit belongs to the accept_count_q registered with it.

  logic               enable_q;
  logic               mirror_open;
  logic [1:0]         policy_q;
  logic [EPOCH_W-1:0] epoch_q;
  logic [COUNT_W-1:0] local_count_q;
  logic [COUNT_W-1:0] mirror_count_q;
  logic [COUNT_W-1:0] accept_count_q;
  logic               usable;
  logic               local_clear;
  logic               mirror_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      mirror_open <= 1'b0;
      policy_q <= POLICY_LOCAL;
      epoch_q <= '0;
      local_count_q <= '0;
      mirror_count_q <= '0;
      accept_count_q <= '0;
      usable <= 1'b0;
      local_clear <= 1'b1;
      mirror_clear <= 1'b1;
    end else begin
      enable_q <= mirror_enable;
      mirror_open <= mirror_enable & link_up;
      policy_q <= read_policy;
      epoch_q <= mirror_epoch;
      local_count_q <= local_write_count;
      mirror_count_q <= mirror_write_count;
      accept_count_q <= write_accept_count;
      usable <= mirror_enable & mirror_in_sync & link_up;
      local_clear <= COUNT_W'(local_write_count - write_accept_count) < COUNT_HALF;
      mirror_clear <= COUNT_W'(mirror_write_count - write_accept_count) < COUNT_HALF;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // declarations shared by the sections below

  read_state_t [READS-1:0]       read_state;
  logic [READS-1:0]              read_path;
  logic [READS-1:0][1:0]         read_kind;
  logic [READS-1:0][2:0]         read_barrier;
  logic [READS-1:0]              read_passed;

  slot_state_t [RETURN_SLOTS-1:0]         slot_state;
  logic [RETURN_SLOTS-1:0][INDEX_W-1:0]   slot_index;
  logic [RETURN_SLOTS-1:0][EPOCH_W-1:0]   slot_epoch;
  logic [RETURN_SLOTS-1:0]                slot_age;
  logic [RETURN_SLOTS-1:0]                slot_queued;
  logic [RETURN_SLOTS-1:0]                slot_on_link;
  logic [SLOT_W-1:0]                      mirror_read_slot;
  logic [RETURN_SLOTS-1:0][1:0]           slot_kind;
  logic [RETURN_SLOTS-1:0]                slot_mirror;
  logic [RETURN_SLOTS-1:0]                slot_fail_low;
  logic [RETURN_SLOTS-1:0]                slot_fail_high;
  logic [RETURN_SLOTS-1:0]                slot_fail_status;
  logic [RETURN_SLOTS-1:0][1:0]           slot_status;
  logic [RETURN_SLOTS-1:0][TAG_W-1:0]     slot_tag;
  logic [RETURN_SLOTS-1:0]                slot_recover;
  logic [RETURN_SLOTS-1:0][RETRY_W-1:0]   slot_retry;

  retry_state_t [RETRY_SLOTS-1:0]         retry_state;
  logic [RETRY_SLOTS-1:0][INDEX_W-1:0]    retry_index;
  logic [RETRY_SLOTS-1:0][ADDR_W-1:0]     retry_addr;
  logic [RETRY_SLOTS-1:0]                 retry_to_mirror;
  logic [RETRY_SLOTS-1:0]                 retry_cancel;
  logic [RETRY_SLOTS-1:0]                 retry_sent;
  logic [RETRY_SLOTS-1:0]                 retry_landed;
  logic [RETRY_SLOTS-1:0]                 retry_end;
  logic                                   local_room;
  logic                                   mirror_room;

  // one-hot index of each scoreboard event
  logic [READS-1:0]                       accept_hits;
  logic [READS-1:0]                       local_grant_hits;
  logic [READS-1:0]                       mirror_grant_hits;
  logic [READS-1:0]                       arrival_read_hits;
  logic [READS-1:0]                       decide_hits;
  logic [READS-1:0]                       tag_hits;
  logic [READS-1:0]                       fetch_hits;
  logic [READS-1:0]                       promote_hits;
  logic [RETRY_SLOTS-1:0]                 retry_write_hit;

  // ---------------------------------------------------------------------------------------------
  // read request capture

  logic [INDEX_W-1:0] offer_index;
  logic               capture_valid;
  logic [INDEX_W-1:0] capture_index;
  logic [ADDR_W-1:0]  capture_addr;
  logic [TAG_W-1:0]   capture_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= rd_req_valid & rd_req_ready;
    end
  end

  // The capture registers load whenever ready is high and count only with capture_valid.
  always_ff @(posedge clk) begin
    if (rd_req_ready) begin
      capture_addr <= rd_req_addr;
      capture_tag <= rd_req_tag;
      capture_index <= offer_index;
    end
  end

  // The index on offer is taken as used, and so is the one in the capture register, whose state
  // changes only at the next edge.
  logic [READS-1:0]   free_reads;
  logic [READS-1:0]   offer_candidates;
  logic               offer_any;
  logic [INDEX_W-1:0] offer_next;
  logic [READS-1:0]   offer_hits;

  mwd_read_decode u_offer_hits (
    .enable (rd_req_ready),
    .index  (offer_index),
    .hits   (offer_hits)
  );

  always_comb begin
    for (int i = 0; i < READS; i++) begin
      free_reads[i] = read_state[i] == READ_FREE;
    end
    offer_candidates = free_reads & ~offer_hits & ~accept_hits;
  end

  mwd_read_first #(.WIDTH(READS)) u_offer (
    .request (offer_candidates),
    .any     (offer_any),
    .index   (offer_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req_ready <= 1'b0;
    end else begin
      rd_req_ready <= offer_any;
    end

    // stopped an edge ahead of the reset
    if (port_stop) begin
      rd_req_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    offer_index <= offer_next;
  end

  // steering
  logic alternate;
  logic policy_mirror;
  logic capture_mirror;

  always_comb begin
    case (policy_q)
      POLICY_MIRROR: policy_mirror = 1'b1;
      POLICY_ALTERNATE: policy_mirror = alternate;
      POLICY_ADDRESS: policy_mirror = capture_addr[0];
      default: policy_mirror = 1'b0;
    endcase
  end

  assign capture_mirror = usable & policy_mirror;

  always_ff @(posedge clk) begin
    if (rst) begin
      alternate <= 1'b0;
    end else if (capture_valid) begin
      alternate <= ~alternate;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // write order
  //
  // A read waits on write_accept_count as it was in its acceptance cycle, taken from a local copy
  // of the count in the cycle after. A retry waits on the count of the cycle before its address
  // arrives, which covers every allocation pulse before the cancel watch starts. Reads moved to
  // the local path do the same. Reads that wait hold a barrier of their path and are clear once
  // it has left the barrier queue.

  logic       attach_local;
  logic       attach_mirror;
  logic [2:0] local_attach_id;
  logic [2:0] mirror_attach_id;
  logic [7:0] local_live;
  logic [7:0] mirror_live;

  mwd_read_barrier u_local_barrier (
    .clk          (clk),
    .rst          (rst),
    .accept_count (accept_count_q),
    .path_count   (local_count_q),
    .attach       (attach_local),
    .attach_id    (local_attach_id),
    .live         (local_live)
  );

  mwd_read_barrier u_mirror_barrier (
    .clk          (clk),
    .rst          (rst),
    .accept_count (accept_count_q),
    .path_count   (mirror_count_q),
    .attach       (attach_mirror),
    .attach_id    (mirror_attach_id),
    .live         (mirror_live)
  );

  // ---------------------------------------------------------------------------------------------
  // send candidates

  logic [READS-1:0] order_clear;
  logic [READS-1:0] local_requests;
  logic [READS-1:0] mirror_requests;
  logic [READS-1:0] pending_requests;

  always_comb begin
    for (int i = 0; i < READS; i++) begin
      logic waiting;
      order_clear[i] = read_path[i] ? ~mirror_live[read_barrier[i]] : ~local_live[read_barrier[i]];
      waiting = (read_state[i] == READ_WAIT) & read_passed[i];
      local_requests[i] = waiting & ~read_path[i];
      mirror_requests[i] = waiting & read_path[i];
      // a parked read whose partner is the mirror waits for the mirror to be usable
      pending_requests[i] = (read_state[i] == READ_PENDING) & (read_path[i] | usable);
    end
  end

  // Candidates are picked a cycle ahead. A local candidate can only leave its state by its own
  // grant. A mirror candidate can also be moved to the local path, but only after a cycle with
  // the mirror unusable, so its grant checks usable in this cycle and the one before.
  logic               local_pick_any;
  logic [INDEX_W-1:0] local_pick_index;
  logic               mirror_pick_any;
  logic [INDEX_W-1:0] mirror_pick_index;
  logic               grant_local;
  logic               grant_mirror;
  logic               usable_before;

  mwd_read_candidate #(.WIDTH(READS)) u_local_pick (
    .clk     (clk),
    .rst     (rst),
    .request (local_requests),
    .take    (grant_local),
    .valid   (local_pick_any),
    .index   (local_pick_index)
  );

  mwd_read_candidate #(.WIDTH(READS)) u_mirror_pick (
    .clk     (clk),
    .rst     (rst),
    .request (mirror_requests),
    .take    (grant_mirror),
    .valid   (mirror_pick_any),
    .index   (mirror_pick_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      usable_before <= 1'b0;
    end else begin
      usable_before <= usable;
    end
  end

  // A parked read is picked a cycle ahead too. Only a parked read whose partner is usable is
  // picked, and that one cannot be moved in the same cycle. As with the send candidates, a pick
  // of the read just promoted is dropped for a cycle.
  logic               pending_any;
  logic [INDEX_W-1:0] pending_index;
  logic               promote_valid;
  logic [INDEX_W-1:0] promote_index;
  logic               promoted;
  logic [INDEX_W-1:0] promoted_index;
  logic               promote_path;
  logic               promote_any;
  logic               promote;

  mwd_read_first #(.WIDTH(READS)) u_pending_pick (
    .request (pending_requests),
    .any     (pending_any),
    .index   (pending_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      promote_valid <= 1'b0;
      promoted <= 1'b0;
    end else begin
      promote_valid <= pending_any;
      promoted <= promote;
    end
  end

  always_ff @(posedge clk) begin
    promote_index <= pending_index;
    promoted_index <= promote_index;
  end

  assign promote_path = read_path[promote_index];
  assign promote_any = promote_valid & ~(promoted & (promote_index == promoted_index)) & (promote_path | usable);

  // ---------------------------------------------------------------------------------------------
  // local read data queue

  logic                    head_valid;
  logic [BEAT_W-1:0]       head_data;
  logic [INDEX_W-1:0]      head_id;
  logic                    head_last;
  logic                    first_waiting;
  logic                    land_first;
  logic                    land_second;

  mwd_read_local_queue u_local_queue (
    .clk           (clk),
    .rst           (rst),
    .port_stop     (port_stop),
    .lp_rdat_valid (lp_rdat_valid),
    .lp_rdat_ready (lp_rdat_ready),
    .lp_rdat_data  (lp_rdat_data),
    .lp_rdat_id    (lp_rdat_id),
    .lp_rdat_last  (lp_rdat_last),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_id       (head_id),
    .head_last     (head_last),
    .first_waiting (first_waiting),
    .pop           (land_first | land_second)
  );

  // ---------------------------------------------------------------------------------------------
  // return slot allocation
  //
  // A local line claims its slot a cycle before beat 0 lands, so that the landing and the wide
  // write enables behind it depend only on flops and on mirror_data_valid.

  logic [RETURN_SLOTS-1:0] free_slots;
  logic [RETURN_SLOTS-1:0] filling_slots;
  logic                    free_any;
  logic [SLOT_W-1:0]       mirror_slot;
  logic                    single_free;
  logic                    mirror_slot_ok;
  logic                    mirror_reserve;
  logic                    mirror_pending;
  logic [SLOT_W-1:0]       local_slot;
  logic                    filling_any;
  logic [SLOT_W-1:0]       filling_slot;
  logic                    favor_mirror;
  logic                    claim_valid;
  logic [SLOT_W-1:0]       claim_slot;
  logic                    claim;

  // mirror reads take the highest free slot and local lines the lowest
  always_comb begin
    mirror_slot = '0;
    for (int k = 0; k < RETURN_SLOTS; k++) begin
      free_slots[k] = (slot_state[k] == SLOT_FREE) & ~(claim_valid & (claim_slot == SLOT_W'(k)));
      filling_slots[k] = slot_state[k] == SLOT_FILLING;
      if (free_slots[k]) begin
        mirror_slot = SLOT_W'(k);
      end
    end
  end
  assign single_free = free_any & ((free_slots & (free_slots - RETURN_SLOTS'(1))) == '0);

  mwd_read_first #(.WIDTH(RETURN_SLOTS)) u_local_slot (
    .request (free_slots),
    .any     (free_any),
    .index   (local_slot)
  );

  mwd_read_first #(.WIDTH(RETURN_SLOTS)) u_filling_slot (
    .request (filling_slots),
    .any     (filling_any),
    .index   (filling_slot)
  );

  // On the last free slot the two sides take turns. After the local side took it while a mirror
  // send was waiting, it stands back until the mirror has reserved a slot or stops waiting.
  assign claim = ~claim_valid & first_waiting & free_any & ~(single_free & favor_mirror);
  assign mirror_slot_ok = free_any & ~(single_free & claim);
  assign mirror_pending = ((mirror_pick_any & usable) | (capture_valid & capture_mirror)) & mirror_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_valid <= 1'b0;
      favor_mirror <= 1'b0;
    end else begin
      if (claim) begin
        claim_valid <= 1'b1;
      end else if (land_first) begin
        claim_valid <= 1'b0;
      end
      if (mirror_reserve | ~mirror_pending) begin
        favor_mirror <= 1'b0;
      end else if (claim & single_free) begin
        favor_mirror <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      claim_slot <= local_slot;
    end
  end

  // local landing, one beat a cycle when the mirror does not hold the buses
  assign land_first = head_valid & ~head_last & claim_valid & ~mirror_data_valid;
  assign land_second = head_valid & head_last & filling_any & ~mirror_data_valid;

  // mirror arrival
  logic [RETURN_SLOTS-1:0] arrival_hits;
  logic [RETURN_SLOTS-1:0] arrival_write;
  logic                    arrival;

  always_comb begin
    for (int k = 0; k < RETURN_SLOTS; k++) begin
      arrival_hits[k] = (slot_state[k] == SLOT_OUTSTANDING) & (slot_index[k] == mirror_data_index) &
                        (slot_epoch[k] == mirror_data_epoch);
    end
  end

  assign arrival_write = (mirror_data_valid & mirror_open) ? arrival_hits : '0;
  assign arrival = |arrival_write;

  // return buffer datapath
  logic [RETURN_SLOTS-1:0] write_low;
  logic [RETURN_SLOTS-1:0] write_high;
  logic                    fail_low;
  logic                    fail_high;
  logic [SLOT_W-1:0]       select_slot;
  logic                    select_high;
  logic                    load_response;
  logic                    load_rewrite;
  logic                    west_free;
  logic                    rewrite_free;

  always_comb begin
    write_low = arrival_write;
    write_high = arrival_write;
    if (land_first) begin
      write_low[claim_slot] = 1'b1;
    end
    if (land_second) begin
      write_high[filling_slot] = 1'b1;
    end
  end

  // The word checks are registered in the buffer, so the fail flags of a slot are written a cycle
  // after its line, and a line that has just become full waits that cycle before its decision.
  logic [RETURN_SLOTS-1:0] checked_low;
  logic [RETURN_SLOTS-1:0] checked_high;
  logic [RETURN_SLOTS-1:0] checked_arrival;
  logic                    checked_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      checked_low <= '0;
      checked_high <= '0;
      checked_arrival <= '0;
    end else begin
      checked_low <= write_low;
      checked_high <= write_high;
      checked_arrival <= arrival_write;
    end
  end

  always_ff @(posedge clk) begin
    checked_status <= mirror_data_status != 2'd0;
  end

  mwd_read_buffer u_buffer (
    .clk           (clk),
    .mirror_line   (mirror_data_line),
    .local_beat    (head_data),
    .take_mirror   (mirror_data_valid),
    .write_low     (write_low),
    .write_high    (write_high),
    .fail_low      (fail_low),
    .fail_high     (fail_high),
    .select_slot   (select_slot),
    .select_high   (select_high),
    .load_response (west_free),
    .load_rewrite  (rewrite_free),
    .response_data (rd_rsp_data),
    .rewrite_data  (rewrite_data)
  );

  // ---------------------------------------------------------------------------------------------
  // decision on a checked line

  logic [RETURN_SLOTS-1:0] full_slots;
  logic                    decide_any;
  logic [SLOT_W-1:0]       decide_slot;
  logic [INDEX_W-1:0]      decide_index;
  logic [1:0]              decide_kind;
  logic                    decide_mirror;
  logic                    decide_fail;
  logic [RETRY_SLOTS-1:0]  decide_retry_hits;
  logic                    decide_retry_any;
  logic [RETRY_W-1:0]      decide_retry;
  logic                    decide_first_failed;
  logic                    respond;
  logic [1:0]              respond_status;
  logic                    recover;
  logic                    start_retry;
  logic                    park;
  logic [RETRY_SLOTS-1:0]  retry_free;
  logic                    retry_free_any;
  logic [RETRY_W-1:0]      retry_free_slot;

  always_comb begin
    for (int k = 0; k < RETURN_SLOTS; k++) begin
      full_slots[k] = (slot_state[k] == SLOT_FULL) & ~checked_high[k];
    end
    for (int r = 0; r < RETRY_SLOTS; r++) begin
      retry_free[r] = retry_state[r] == RETRY_FREE;
    end
  end

  mwd_read_first #(.WIDTH(RETURN_SLOTS)) u_decide_slot (
    .request (full_slots),
    .any     (decide_any),
    .index   (decide_slot)
  );

  mwd_read_first #(.WIDTH(RETRY_SLOTS)) u_retry_free (
    .request (retry_free),
    .any     (retry_free_any),
    .index   (retry_free_slot)
  );

  assign decide_index = slot_index[decide_slot];
  assign decide_kind = slot_kind[decide_slot];
  assign decide_mirror = slot_mirror[decide_slot];
  assign decide_fail = slot_fail_low[decide_slot] | slot_fail_high[decide_slot] | slot_fail_status[decide_slot];

  always_comb begin
    for (int r = 0; r < RETRY_SLOTS; r++) begin
      decide_retry_hits[r] = (retry_state[r] == RETRY_ACTIVE) & (retry_index[r] == decide_index);
    end
  end

  mwd_read_first #(.WIDTH(RETRY_SLOTS)) u_decide_retry (
    .request (decide_retry_hits),
    .any     (decide_retry_any),
    .index   (decide_retry)
  );

  // A failed first read whose partner is usable is retried. Parked reads have the free slot first.
  assign decide_first_failed = decide_any & (decide_kind == KIND_FIRST) & decide_fail & (decide_mirror | usable);
  assign start_retry = decide_first_failed & retry_free_any & ~promote_any;
  assign park = decide_first_failed & ~start_retry;
  assign respond = decide_any & ~decide_first_failed;
  assign recover = respond & (decide_kind == KIND_RETRY) & ~decide_fail;

  always_comb begin
    if ((decide_kind == KIND_FIRST) & ~decide_fail) begin
      respond_status = READ_STATUS_GOOD;
    end else if (recover) begin
      respond_status = READ_STATUS_RECOVERED;
    end else begin
      respond_status = READ_STATUS_POISONED;
    end
  end

  // retry slot allocation, a parked read or a fresh failure
  logic               allocate_retry;
  logic [INDEX_W-1:0] allocate_index;
  logic               allocate_to_mirror;

  assign promote = promote_any & retry_free_any;
  assign allocate_retry = promote | start_retry;
  assign allocate_index = promote ? promote_index : decide_index;
  assign allocate_to_mirror = promote ? promote_path : decide_mirror;

  // ---------------------------------------------------------------------------------------------
  // read scoreboard SRAM schedule
  //
  // One access a cycle, granted in cycle g, performed in g+1 from the stage 1 register, with the
  // read data used in g+2 and every result registered at edge g+3. A new read's write always
  // wins, which is why rd_req_ready needs no look at the other requests.

  logic [RETRY_SLOTS-1:0]  address_waits;
  logic                    address_any;
  logic [RETRY_W-1:0]      address_slot;
  logic [RETURN_SLOTS-1:0] tag_waits;
  logic                    tag_any;
  logic [SLOT_W-1:0]       tag_slot;
  logic [INDEX_W-1:0]      tag_index;
  logic                    want_mirror;
  logic                    want_local;
  logic                    grant_accept;
  logic                    grant_retry;
  logic                    grant_tag;
  logic                    bypass_local;
  logic                    bypass_mirror;

  always_comb begin
    for (int r = 0; r < RETRY_SLOTS; r++) begin
      address_waits[r] = retry_state[r] == RETRY_ADDRESS;
    end
    for (int k = 0; k < RETURN_SLOTS; k++) begin
      tag_waits[k] = slot_state[k] == SLOT_TAG_WAIT;
    end
  end

  mwd_read_first #(.WIDTH(RETRY_SLOTS)) u_address_slot (
    .request (address_waits),
    .any     (address_any),
    .index   (address_slot)
  );

  mwd_read_first #(.WIDTH(RETURN_SLOTS)) u_tag_slot (
    .request (tag_waits),
    .any     (tag_any),
    .index   (tag_slot)
  );

  assign tag_index = slot_index[tag_slot];

  // stage registers
  logic                    stage1_valid;
  logic                    stage1_write;
  logic                    stage1_tag;
  logic                    stage1_fetch;
  logic                    stage1_local;
  logic                    stage1_mirror;
  logic [INDEX_W-1:0]      stage1_index;
  logic [SLOT_W-1:0]       stage1_slot;
  logic [RETRY_W-1:0]      stage1_retry;
  logic [ADDR_W+TAG_W-1:0] stage1_write_data;

  logic                    stage2_tag;
  logic                    stage2_fetch;
  logic                    stage2_local;
  logic                    stage2_mirror;
  logic                    stage2_bypass;
  logic [INDEX_W-1:0]      stage2_index;
  logic [SLOT_W-1:0]       stage2_slot;
  logic [RETRY_W-1:0]      stage2_retry;
  logic [ADDR_W-1:0]       stage2_addr;

  logic                    lp_spare_valid;

  // The local request queue is the lp_rd register plus one spare, and both stages count against it.
  assign local_room = (2'({1'b0, lp_rd_valid}) + 2'({1'b0, lp_spare_valid}) + 2'({1'b0, stage1_local}) +
                       2'({1'b0, stage2_local})) <= 2'd1;
  assign mirror_room = ~mirror_read_valid & ~stage1_mirror & ~stage2_mirror;

  assign want_mirror = mirror_pick_any & usable & usable_before & mirror_room & mirror_slot_ok;
  assign want_local = local_pick_any & local_room;

  assign grant_accept = capture_valid;
  assign grant_retry = ~grant_accept & address_any;
  assign grant_tag = ~grant_accept & ~address_any & tag_any;
  assign grant_mirror = ~grant_accept & ~address_any & ~tag_any & want_mirror;
  assign grant_local = ~grant_accept & ~address_any & ~tag_any & ~want_mirror & want_local;

  // a new read goes straight out when its path is clear and has room
  assign bypass_local = grant_accept & ~capture_mirror & local_clear & local_room;
  assign bypass_mirror = grant_accept & capture_mirror & mirror_clear & mirror_room & mirror_slot_ok;
  assign mirror_reserve = grant_mirror | bypass_mirror;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_write <= 1'b0;
      stage1_tag <= 1'b0;
      stage1_fetch <= 1'b0;
      stage1_local <= 1'b0;
      stage1_mirror <= 1'b0;
    end else begin
      stage1_valid <= grant_accept | grant_retry | grant_tag | grant_mirror | grant_local;
      stage1_write <= grant_accept;
      stage1_tag <= grant_tag;
      stage1_fetch <= grant_retry;
      stage1_local <= grant_local | bypass_local;
      stage1_mirror <= mirror_reserve;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_accept) begin
      stage1_index <= capture_index;
    end else if (grant_retry) begin
      stage1_index <= retry_index[address_slot];
    end else if (grant_tag) begin
      stage1_index <= tag_index;
    end else if (grant_mirror) begin
      stage1_index <= mirror_pick_index;
    end else begin
      stage1_index <= local_pick_index;
    end
    stage1_slot <= grant_tag ? tag_slot : mirror_slot;
    stage1_retry <= address_slot;
    stage1_write_data <= {capture_tag, capture_addr};
  end

  // scoreboard SRAMs: address[27:0] in one, {tag, address[45:28]} in the other
  logic [27:0] sram_low;
  logic [27:0] sram_high;
  logic [ADDR_W-1:0] sram_addr;
  logic [TAG_W-1:0]  sram_tag;

  mwd_sram_64x28 u_sram_low (
    .clk        (clk),
    .enable     (stage1_valid & ~stage1_tag),
    .write      (stage1_write),
    .address    (stage1_index),
    .write_data (stage1_write_data[27:0]),
    .read_data  (sram_low)
  );

  mwd_sram_64x28 u_sram_high (
    .clk        (clk),
    .enable     (stage1_valid),
    .write      (stage1_write),
    .address    (stage1_index),
    .write_data (stage1_write_data[55:28]),
    .read_data  (sram_high)
  );

  assign sram_addr = {sram_high[17:0], sram_low};
  assign sram_tag = sram_high[27:18];

  // A mirror send is dropped in flight if the mirror is disabled or the link goes down meanwhile,
  // since that has already returned its read and its slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_tag <= 1'b0;
      stage2_fetch <= 1'b0;
      stage2_local <= 1'b0;
      stage2_mirror <= 1'b0;
    end else begin
      stage2_tag <= stage1_valid & stage1_tag;
      stage2_fetch <= stage1_valid & stage1_fetch;
      stage2_local <= stage1_local;
      stage2_mirror <= stage1_mirror & mirror_open;
    end
  end

  always_ff @(posedge clk) begin
    stage2_bypass <= stage1_write;
    stage2_index <= stage1_index;
    stage2_slot <= stage1_slot;
    stage2_retry <= stage1_retry;
    stage2_addr <= stage1_write_data[ADDR_W-1:0];
  end

  logic [ADDR_W-1:0] send_addr;
  logic              load_mirror;

  assign send_addr = stage2_bypass ? stage2_addr : sram_addr;
  assign load_mirror = stage2_mirror & mirror_open;

  // ---------------------------------------------------------------------------------------------
  // local read requests: lp_rd register and one spare

  logic [ADDR_W-1:0]  lp_spare_addr;
  logic [INDEX_W-1:0] lp_spare_id;
  logic               lp_head_free;

  assign lp_head_free = ~lp_rd_valid | lp_rd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      lp_rd_valid <= 1'b0;
      lp_spare_valid <= 1'b0;
    end else if (lp_head_free) begin
      lp_rd_valid <= lp_spare_valid | stage2_local;
      lp_spare_valid <= lp_spare_valid & stage2_local;
    end else if (stage2_local) begin
      lp_spare_valid <= 1'b1;
    end

    // stopped an edge ahead of the reset
    if (port_stop) begin
      lp_rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lp_head_free) begin
      if (lp_spare_valid) begin
        lp_rd_addr <= lp_spare_addr;
        lp_rd_id <= lp_spare_id;
      end else begin
        lp_rd_addr <= send_addr;
        lp_rd_id <= stage2_index;
      end
    end
    if (stage2_local & (lp_spare_valid | ~lp_head_free)) begin
      lp_spare_addr <= send_addr;
      lp_spare_id <= stage2_index;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // mirror read request register

  always_ff @(posedge clk) begin
    if (rst) begin
      mirror_read_valid <= 1'b0;
    end else if (load_mirror) begin
      mirror_read_valid <= 1'b1;
    end else if ((mirror_read_valid & mirror_read_ready) | ~mirror_open) begin
      mirror_read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_mirror) begin
      mirror_read_slot <= stage2_slot;
      mirror_read_index <= stage2_index;
      mirror_read_addr <= send_addr;
      mirror_read_epoch <= slot_epoch[stage2_slot];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // retry address fetch result

  logic fetch_partner_mirror;
  logic fetch_final;
  logic fetch_write_hit;

  assign fetch_partner_mirror = ~retry_to_mirror[stage2_retry];
  assign fetch_final = fetch_partner_mirror & ~usable;
  assign fetch_write_hit = write_accept_valid & (write_accept_addr == sram_addr);

  // ---------------------------------------------------------------------------------------------
  // mirror disable and loss of the mirror
  //
  // A read waiting for the mirror goes local while the mirror is not usable, and one already at
  // the mirror is reissued locally once mirror_enable is low or the link is down, since no answer
  // can come back then. A retry whose partner is the mirror becomes a final local read, which
  // returns the first copy with status 2.

  logic [READS-1:0] steer_away;
  logic [READS-1:0] retry_ends;
  logic [READS-1:0] pending_ends;
  logic [READS-1:0] mirror_waits;
  logic [READS-1:0] mirror_outstanding;
  logic [READS-1:0] local_parked;

  always_comb begin
    for (int i = 0; i < READS; i++) begin
      mirror_waits[i] = (read_state[i] == READ_WAIT) & read_path[i];
      mirror_outstanding[i] = read_state[i] == READ_MIRROR;
      local_parked[i] = (read_state[i] == READ_PENDING) & ~read_path[i];
      steer_away[i] = (mirror_waits[i] & ~usable) | (mirror_outstanding[i] & ~mirror_open);
      retry_ends[i] = steer_away[i] & (read_kind[i] == KIND_RETRY);
      pending_ends[i] = local_parked[i] & ~usable;
    end
  end

  // Barrier attach, at most one count a cycle since every mover waits on the same count. A read
  // that is clear or goes straight out takes a barrier too, which leaves the queue two cycles
  // later, so that the order checks stay off the attach path.
  logic fetch_mirror;
  logic move_local;

  assign fetch_mirror = fetch_partner_mirror & ~fetch_final;
  // the wide ORs run from flops only, and usable joins at the end
  assign move_local = (~usable & |(mirror_waits | local_parked)) | (~mirror_open & |mirror_outstanding);
  assign attach_local = (capture_valid & ~capture_mirror) | (stage2_fetch & ~fetch_mirror) | move_local;
  assign attach_mirror = (capture_valid & capture_mirror) | (stage2_fetch & fetch_mirror);

  // ---------------------------------------------------------------------------------------------
  // read scoreboard flops

  mwd_read_decode u_accept_hits (
    .enable (capture_valid),
    .index  (capture_index),
    .hits   (accept_hits)
  );

  mwd_read_decode u_local_grant_hits (
    .enable (grant_local),
    .index  (local_pick_index),
    .hits   (local_grant_hits)
  );

  mwd_read_decode u_mirror_grant_hits (
    .enable (grant_mirror),
    .index  (mirror_pick_index),
    .hits   (mirror_grant_hits)
  );

  mwd_read_decode u_arrival_hits (
    .enable (arrival),
    .index  (mirror_data_index),
    .hits   (arrival_read_hits)
  );

  mwd_read_decode u_decide_hits (
    .enable (decide_any),
    .index  (decide_index),
    .hits   (decide_hits)
  );

  mwd_read_decode u_tag_hits (
    .enable (grant_tag),
    .index  (tag_index),
    .hits   (tag_hits)
  );

  mwd_read_decode u_fetch_hits (
    .enable (stage2_fetch),
    .index  (stage2_index),
    .hits   (fetch_hits)
  );

  mwd_read_decode u_promote_hits (
    .enable (promote),
    .index  (promote_index),
    .hits   (promote_hits)
  );

  always_ff @(posedge clk) begin
    for (int i = 0; i < READS; i++) begin
      if (rst) begin
        read_state[i] <= READ_FREE;
      end else if (accept_hits[i]) begin
        if (bypass_local) begin
          read_state[i] <= READ_BUSY;
        end else if (bypass_mirror) begin
          read_state[i] <= READ_MIRROR;
        end else begin
          read_state[i] <= READ_WAIT;
        end
      end else if (local_grant_hits[i] | arrival_read_hits[i] | promote_hits[i]) begin
        read_state[i] <= READ_BUSY;
      end else if (mirror_grant_hits[i]) begin
        read_state[i] <= READ_MIRROR;
      end else if (decide_hits[i]) begin
        read_state[i] <= park ? READ_PENDING : READ_BUSY;
      end else if (tag_hits[i]) begin
        read_state[i] <= READ_FREE;
      end else if (fetch_hits[i]) begin
        read_state[i] <= READ_WAIT;
      end else if (steer_away[i] | pending_ends[i]) begin
        read_state[i] <= READ_WAIT;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < READS; i++) begin
      if (accept_hits[i]) begin
        read_path[i] <= capture_mirror;
        read_kind[i] <= KIND_FIRST;
        read_barrier[i] <= capture_mirror ? mirror_attach_id : local_attach_id;
        read_passed[i] <= capture_mirror ? mirror_clear : local_clear;
      end else if (decide_hits[i]) begin
        read_path[i] <= decide_mirror;
      end else if (fetch_hits[i]) begin
        read_path[i] <= fetch_mirror;
        read_kind[i] <= fetch_final ? KIND_FINAL : KIND_RETRY;
        read_barrier[i] <= fetch_mirror ? mirror_attach_id : local_attach_id;
        read_passed[i] <= fetch_mirror ? mirror_clear : local_clear;
      end else if (steer_away[i] | pending_ends[i]) begin
        read_path[i] <= 1'b0;
        read_barrier[i] <= local_attach_id;
        read_passed[i] <= local_clear;
        if (retry_ends[i] | pending_ends[i]) begin
          read_kind[i] <= KIND_FINAL;
        end
      end else if (read_state[i] == READ_WAIT) begin
        read_passed[i] <= read_passed[i] | order_clear[i];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // retry slots

  // A retry from the mirror ends like its read in the scoreboard: when the mirror stops being
  // usable before the send, or mirror_enable or the link falls while it is at the mirror.
  always_comb begin
    for (int r = 0; r < RETRY_SLOTS; r++) begin
      retry_write_hit[r] = write_accept_valid & (write_accept_addr == retry_addr[r]);
      retry_end[r] = ~retry_to_mirror[r] & ~retry_landed[r] &
                     ((~retry_sent[r] & ~usable) | (retry_sent[r] & ~mirror_open));
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RETRY_SLOTS; r++) begin
      if (stage2_fetch & (stage2_retry == RETRY_W'(r))) begin
        retry_sent[r] <= 1'b0;
        retry_landed[r] <= 1'b0;
      end else begin
        if (grant_mirror & (mirror_pick_index == retry_index[r])) begin
          retry_sent[r] <= 1'b1;
        end
        if (arrival & (mirror_data_index == retry_index[r])) begin
          retry_landed[r] <= 1'b1;
        end
      end
    end
  end

  logic [RETRY_SLOTS-1:0] retry_release;

  always_ff @(posedge clk) begin
    for (int r = 0; r < RETRY_SLOTS; r++) begin
      if (rst) begin
        retry_state[r] <= RETRY_FREE;
      end else begin
        case (retry_state[r])
          RETRY_FREE: begin
            if (allocate_retry & (retry_free_slot == RETRY_W'(r))) begin
              retry_state[r] <= RETRY_ADDRESS;
            end
          end
          RETRY_ADDRESS: begin
            if (grant_retry & (address_slot == RETRY_W'(r))) begin
              retry_state[r] <= RETRY_FETCH;
            end
          end
          RETRY_FETCH: begin
            if (stage2_fetch & (stage2_retry == RETRY_W'(r))) begin
              retry_state[r] <= fetch_final ? RETRY_FREE : RETRY_ACTIVE;
            end
          end
          RETRY_ACTIVE: begin
            if (retry_end[r]) begin
              retry_state[r] <= RETRY_FREE;
            end else if (decide_any & (decide_kind == KIND_RETRY) & decide_retry_hits[r]) begin
              retry_state[r] <= recover ? RETRY_REWRITE : RETRY_FREE;
            end
          end
          RETRY_REWRITE: begin
            if (retry_release[r]) begin
              retry_state[r] <= RETRY_FREE;
            end
          end
          default: begin
            retry_state[r] <= RETRY_FREE;
          end
        endcase
      end
    end
  end

  // The cancel watch starts in the cycle the retry's write count is taken, so that every west
  // write to the line is either counted by the retry or seen here.
  always_ff @(posedge clk) begin
    for (int r = 0; r < RETRY_SLOTS; r++) begin
      if (allocate_retry & (retry_free_slot == RETRY_W'(r))) begin
        retry_index[r] <= allocate_index;
        retry_to_mirror[r] <= allocate_to_mirror;
      end
      if (stage2_fetch & (stage2_retry == RETRY_W'(r))) begin
        retry_addr[r] <= sram_addr;
        retry_cancel[r] <= fetch_write_hit;
      end else if (retry_write_hit[r]) begin
        retry_cancel[r] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // response and rewrite output
  //
  // Both output registers load from the one beat multiplexer of the return buffer. A response
  // starts with beat 0 in both when it carries a rewrite, and each register then moves to beat 1
  // on its own handshake, so a west stall never holds a rewrite half done in the write path.
  // The data registers load whenever they are free, whether or not a beat is due, so the ready
  // inputs reach their 288 enables through one gate. A load that is not due leaves valid low.

  logic [RETURN_SLOTS-1:0] ready_slots;
  logic                    start_any;
  logic [SLOT_W-1:0]       start_slot;
  logic [RETRY_W-1:0]      start_retry_slot;
  logic                    response_active;
  logic [SLOT_W-1:0]       response_slot;
  logic                    west_half;
  logic                    rewrite_half;
  logic                    west_take;
  logic                    rewrite_take;
  logic                    rewrite_drop;
  logic                    start_cancelled;
  logic                    start_rewrite;
  logic                    start;
  logic                    release_slot;

  always_comb begin
    for (int k = 0; k < RETURN_SLOTS; k++) begin
      ready_slots[k] = slot_state[k] == SLOT_READY;
    end
  end

  mwd_read_pick #(.WIDTH(RETURN_SLOTS)) u_start_pick (
    .clk     (clk),
    .rst     (rst),
    .request (ready_slots),
    .advance (start),
    .any     (start_any),
    .index   (start_slot)
  );

  assign start_retry_slot = slot_retry[start_slot];
  assign response_active = west_half | rewrite_half;
  assign select_slot = response_active ? response_slot : start_slot;
  assign select_high = response_active;

  assign west_take = rd_rsp_valid & rd_rsp_ready;
  assign rewrite_take = rewrite_valid & rewrite_ready;
  assign rewrite_drop = rewrite_half & ~rewrite_take & retry_write_hit[rewrite_slot];
  assign west_free = ~rd_rsp_valid | rd_rsp_ready;
  assign rewrite_free = ~rewrite_valid | rewrite_ready;

  // A rewrite to the mirror copy is left out while mirroring is off.
  assign start_cancelled = slot_recover[start_slot] &
                           (retry_cancel[start_retry_slot] | retry_write_hit[start_retry_slot]);
  assign start_rewrite = slot_recover[start_slot] & ~start_cancelled &
                         ~(retry_to_mirror[start_retry_slot] & ~enable_q);
  assign start = ~response_active & start_any & west_free & (~start_rewrite | rewrite_free);

  assign load_response = start | (west_half & west_take);
  assign load_rewrite = (start & start_rewrite) | (rewrite_half & rewrite_take);
  assign release_slot = response_active & (~west_half | west_take) & (~rewrite_half | rewrite_take | rewrite_drop);

  always_comb begin
    retry_release = '0;
    if (start & slot_recover[start_slot] & ~start_rewrite) begin
      retry_release[start_retry_slot] = 1'b1;
    end
    if (rewrite_half & (rewrite_take | rewrite_drop)) begin
      retry_release[rewrite_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_rsp_valid <= 1'b0;
      rewrite_valid <= 1'b0;
      west_half <= 1'b0;
      rewrite_half <= 1'b0;
    end else begin
      if (load_response) begin
        rd_rsp_valid <= 1'b1;
      end else if (west_take) begin
        rd_rsp_valid <= 1'b0;
      end
      if (load_rewrite) begin
        rewrite_valid <= 1'b1;
      end else if (rewrite_take | rewrite_drop) begin
        rewrite_valid <= 1'b0;
      end
      if (start) begin
        west_half <= 1'b1;
      end else if (west_take) begin
        west_half <= 1'b0;
      end
      if (start & start_rewrite) begin
        rewrite_half <= 1'b1;
      end else if (rewrite_take | rewrite_drop) begin
        rewrite_half <= 1'b0;
      end
    end

    // stopped an edge ahead of the reset
    if (port_stop) begin
      rd_rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      response_slot <= start_slot;
      rd_rsp_tag <= slot_tag[start_slot];
    end
    if (start & start_rewrite) begin
      rewrite_addr <= retry_addr[start_retry_slot];
      rewrite_to_mirror <= retry_to_mirror[start_retry_slot];
      rewrite_slot <= start_retry_slot;
      rewrite_last <= 1'b0;
    end else if (load_rewrite) begin
      rewrite_last <= 1'b1;
    end
  end

  // Status and last are reset so that they are never X, not even before the first response.
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_rsp_status <= READ_STATUS_GOOD;
      rd_rsp_last <= 1'b0;
    end else if (start) begin
      rd_rsp_status <= slot_status[start_slot];
      rd_rsp_last <= 1'b0;
    end else if (load_response) begin
      rd_rsp_last <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // return slot flops

  always_ff @(posedge clk) begin
    for (int k = 0; k < RETURN_SLOTS; k++) begin
      if (rst) begin
        slot_state[k] <= SLOT_FREE;
      end else begin
        case (slot_state[k])
          SLOT_FREE: begin
            if (mirror_reserve & (mirror_slot == SLOT_W'(k))) begin
              slot_state[k] <= SLOT_OUTSTANDING;
            end else if (land_first & (claim_slot == SLOT_W'(k))) begin
              slot_state[k] <= SLOT_FILLING;
            end
          end
          SLOT_OUTSTANDING: begin
            if (~mirror_open) begin
              slot_state[k] <= SLOT_FREE;
            end else if (arrival_write[k]) begin
              slot_state[k] <= SLOT_FULL;
            end
          end
          SLOT_FILLING: begin
            if (land_second) begin
              slot_state[k] <= SLOT_FULL;
            end
          end
          SLOT_FULL: begin
            if (decide_any & (decide_slot == SLOT_W'(k))) begin
              slot_state[k] <= respond ? SLOT_TAG_WAIT : SLOT_FREE;
            end
          end
          SLOT_TAG_WAIT: begin
            if (grant_tag & (tag_slot == SLOT_W'(k))) begin
              slot_state[k] <= SLOT_TAG_READ;
            end
          end
          SLOT_TAG_READ: begin
            if (stage2_tag & (stage2_slot == SLOT_W'(k))) begin
              slot_state[k] <= SLOT_READY;
            end
          end
          SLOT_READY: begin
            if (start & (start_slot == SLOT_W'(k))) begin
              slot_state[k] <= SLOT_SENDING;
            end
          end
          default: begin
            if (release_slot & (response_slot == SLOT_W'(k))) begin
              slot_state[k] <= SLOT_FREE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < RETURN_SLOTS; k++) begin
      if (mirror_reserve & (slot_state[k] == SLOT_FREE) & (mirror_slot == SLOT_W'(k))) begin
        slot_index[k] <= grant_mirror ? mirror_pick_index : capture_index;
        slot_epoch[k] <= epoch_q;
        slot_mirror[k] <= 1'b1;
      end else if (land_first & (claim_slot == SLOT_W'(k))) begin
        slot_index[k] <= head_id;
        slot_kind[k] <= read_kind[head_id];
        slot_mirror[k] <= 1'b0;
      end
      // the kind of a mirror read is filled in from stage 1, long before its data can return
      if (stage1_mirror & (stage1_slot == SLOT_W'(k))) begin
        slot_kind[k] <= read_kind[stage1_index];
      end
      if (checked_low[k]) begin
        slot_fail_low[k] <= fail_low;
        slot_fail_status[k] <= checked_arrival[k] & checked_status;
      end
      if (checked_high[k]) begin
        slot_fail_high[k] <= fail_high;
      end
      if (decide_any & (decide_slot == SLOT_W'(k))) begin
        slot_status[k] <= respond_status;
        slot_recover[k] <= recover;
        slot_retry[k] <= decide_retry;
      end
      if (stage2_tag & (stage2_slot == SLOT_W'(k))) begin
        slot_tag[k] <= sram_tag;
      end
    end
  end

  // age sweep of reads outstanding at the mirror
  //
  // A read ages only once a read frame has carried it. Its request can wait in the transmitter for
  // a credit, and a request taken in the cycle of a frame goes in the next one.
  logic [RETURN_SLOTS-1:0] outstanding_slots;
  logic [RETURN_SLOTS-1:0] ageing_slots;

  always_comb begin
    for (int k = 0; k < RETURN_SLOTS; k++) begin
      outstanding_slots[k] = slot_state[k] == SLOT_OUTSTANDING;
      ageing_slots[k] = outstanding_slots[k] & slot_on_link[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < RETURN_SLOTS; k++) begin
      if (rst | (mirror_reserve & (slot_state[k] == SLOT_FREE) & (mirror_slot == SLOT_W'(k)))) begin
        slot_age[k] <= 1'b0;
        slot_queued[k] <= 1'b0;
        slot_on_link[k] <= 1'b0;
      end else begin
        if (age_tick & ageing_slots[k]) begin
          slot_age[k] <= 1'b1;
        end
        if (mirror_read_valid & mirror_read_ready & (mirror_read_slot == SLOT_W'(k))) begin
          slot_queued[k] <= 1'b1;
        end
        if (mirror_read_sent & slot_queued[k]) begin
          slot_on_link[k] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // events

  always_ff @(posedge clk) begin
    if (rst) begin
      mirror_read_timeout <= 1'b0;
      read_retry_event <= 1'b0;
      read_poisoned_event <= 1'b0;
      rewrite_event <= 1'b0;
      rewrite_cancel_event <= 1'b0;
    end else begin
      mirror_read_timeout <= age_tick & |(ageing_slots & slot_age);
      read_retry_event <= stage2_fetch & ~fetch_final;
      read_poisoned_event <= respond & (respond_status == READ_STATUS_POISONED);
      rewrite_event <= rewrite_half & rewrite_take;
      rewrite_cancel_event <= (start & start_cancelled) | rewrite_drop;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // checks

  // a retried line always finds its retry slot
  assert property (@(posedge clk) disable iff (rst)
    ~(decide_any & (decide_kind == KIND_RETRY)) | decide_retry_any);
  // local beats of one read come back to back, beat 0 first
  assert property (@(posedge clk) disable iff (rst)
    ~land_second | (slot_index[filling_slot] == head_id));
  assert property (@(posedge clk) disable iff (rst)
    ~(head_valid & ~head_last) | ~filling_any);
  // the write path never takes rewrite beat 0 in a cycle that allocates a west write
  assert property (@(posedge clk) disable iff (rst)
    ~(rewrite_half & rewrite_take) | ~write_accept_valid);

endmodule
