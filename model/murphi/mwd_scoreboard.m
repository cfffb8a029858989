-- Conebill-MWD commit scoreboard, one rule per core_clk cycle

const
  RING_ENTRIES: 2;
  RETRY_SLOTS: 1;
  ENTRIES: RING_ENTRIES + RETRY_SLOTS;
  CREDITS: 2;
  EPOCHS: 4;
  DRAIN_CYCLES: 40;

  -- event switches, set per run by the Makefile. A change limit of 0 lets
  -- software change mirror_enable without limit.
  ENABLE_CHANGES: true;
  ENABLE_CHANGE_LIMIT: 0;
  LINK_EVENTS: true;

  -- false gives the allocation in the cycle of a clear the old mirror_enable,
  -- which leaves a write waiting on a mirror that is off
  ALLOCATE_WITH_NEW_ENABLE: true;

type
  entry_t: 0..ENTRIES-1;
  ring_t: 0..RING_ENTRIES-1;
  slot_t: 0..RETRY_SLOTS-1;
  position_t: 0..ENTRIES-1;
  pointer_t: 0..2*RING_ENTRIES-1;
  credit_t: 0..CREDITS-1;
  ack_lane_t: 0..1;
  age_t: 0..EPOCHS-1;
  bit_t: 0..1;
  path_t: enum { LOCAL, MIRROR };
  copy_t: enum { C_NONE, C_WAIT, C_SENT, C_DONE };
  rewrite_t: enum { NO_REWRITE, REWRITE_LOCAL, REWRITE_MIRROR };
  event_t: enum { NO_EVENT, READY_LOW, CLEAR_ENABLE, SET_ENABLE, LINK_FAIL, LINK_RESET };

  entry_rec: record
    valid: boolean;
    gen: bit_t;
    copy: array[path_t] of copy_t;
    done: boolean;
    position: pointer_t;
    -- checker fields
    reported: boolean;
  end;

  commit_rec: record
    valid: boolean;
    entry: entry_t;
    gen: bit_t;
    age: age_t;
    stale: boolean;
  end;

var
  entries: array[entry_t] of entry_rec;
  alloc_pointer: pointer_t;
  dispatch_pointer: array[path_t] of pointer_t;
  completion_valid: boolean;
  completion_entry: ring_t;
  local_commit_in: commit_rec;
  mirror_commit_in: array[ack_lane_t] of commit_rec;
  mirror_enable: boolean;
  link_up: boolean;
  enable_changes: 0..ENABLE_CHANGE_LIMIT;

  -- local controller: writes issued and not yet committed
  at_local: array[entry_t] of boolean;

  -- mirror controller and link: writes in flight, one credit each
  in_flight: array[credit_t] of commit_rec;
  in_flight_count: 0..CREDITS;

  -- checker state: entries in allocation order
  order: array[position_t] of entry_t;
  order_count: 0..ENTRIES;

-- Helpers

function ring_index(p: pointer_t): ring_t;
begin
  return p % RING_ENTRIES;
end;

function reserved(s: slot_t): entry_t;
begin
  return RING_ENTRIES + s;
end;

function finished(e: entry_rec): boolean;
begin
  for p: path_t do
    if e.copy[p] = C_WAIT | e.copy[p] = C_SENT then return false; endif;
  end;
  return true;
end;

function age_in_flight(x: age_t): boolean;
begin
  for i: credit_t do
    if i < in_flight_count then
      if in_flight[i].age = x then return true; endif;
    endif;
  end;
  return false;
end;

function change_allowed(): boolean;
begin
  return ENABLE_CHANGE_LIMIT = 0 | enable_changes < ENABLE_CHANGE_LIMIT;
end;

function idle(): boolean;
begin
  for e: entry_t do
    if entries[e].valid then return false; endif;
  end;
  return !completion_valid & !local_commit_in.valid
    & !mirror_commit_in[0].valid & !mirror_commit_in[1].valid;
end;

procedure clear_commit(var c: commit_rec);
begin
  undefine c;
  c.valid := false;
end;

-- Checker marks on commits of an entry that no longer waits for them

procedure mark_stale(e: entry_t);
begin
  for i: credit_t do
    if i < in_flight_count then
      if in_flight[i].entry = e then in_flight[i].stale := true; endif;
    endif;
  end;
end;

procedure append_order(e: entry_t);
begin
  order[order_count] := e;
  order_count := order_count + 1;
end;

procedure remove_order(e: entry_t);
var found: boolean;
begin
  found := false;
  for i: position_t do
    if i < order_count then
      if order[i] = e then found := true; endif;
      if found & i + 1 < order_count then order[i] := order[i + 1]; endif;
    endif;
  end;
  assert found "freed entry missing from the allocation order";
  undefine order[order_count - 1];
  order_count := order_count - 1;
end;

procedure check_oldest(e: entry_t; p: path_t);
var x: entry_t;
begin
  for i: position_t do
    if i < order_count then
      x := order[i];
      if x = e then return; endif;
      assert entries[x].copy[p] != C_WAIT "write issued ahead of an older one";
    endif;
  end;
  error "issued entry missing from the allocation order";
end;

function referenced(e: entry_t): boolean;
begin
  if local_commit_in.valid then
    if local_commit_in.entry = e then return true; endif;
  endif;
  for l: ack_lane_t do
    if mirror_commit_in[l].valid then
      if mirror_commit_in[l].entry = e then return true; endif;
    endif;
  end;
  for i: credit_t do
    if i < in_flight_count then
      if in_flight[i].entry = e then return true; endif;
    endif;
  end;
  return false;
end;

procedure allocate(e: entry_t; local_copy: boolean; mirror_copy: boolean; position: pointer_t);
begin
  assert !entries[e].valid "entry allocated twice";
  assert !(completion_valid & completion_entry = e) "entry reused with its completion pending";
  assert !at_local[e] "entry reused with a local commit outstanding";
  entries[e].valid := true;

  -- The generation is only compared with commits on their way back, so the
  -- model restarts it at 0 when none refers to the entry.
  if referenced(e) then
    entries[e].gen := 1 - entries[e].gen;
  else
    entries[e].gen := 0;
  endif;
  entries[e].copy[LOCAL] := (local_copy ? C_WAIT : C_NONE);
  entries[e].copy[MIRROR] := (mirror_copy ? C_WAIT : C_NONE);
  entries[e].done := false;
  entries[e].position := position;
  entries[e].reported := false;
  append_order(e);
end;

procedure free(e: entry_t);
begin
  assert entries[e].valid "entry freed twice";
  remove_order(e);
  mark_stale(e);
  entries[e].valid := false;
  entries[e].done := false;
  undefine entries[e].copy;
  undefine entries[e].position;
  undefine entries[e].reported;
end;

-- Commit apply, against the entry as registered at the start of the cycle

procedure apply(c: commit_rec; p: path_t; was: entry_rec; e: entry_t);
begin
  if c.valid & c.age = 0 & was.valid & was.gen = c.gen then
    switch was.copy[p]
    case C_SENT:
      assert !c.stale "commit completed the wrong write";
      entries[e].copy[p] := C_DONE;
    case C_WAIT, C_DONE:
      error "commit not expected";
    endswitch;
  endif;
end;

-- One core_clk cycle. Every stage reads the registers as they stood at the
-- start of the cycle (was, was_alloc and the rest) and writes their next value.

procedure cycle(west: boolean; rewrite: rewrite_t; local_commit: 0..ENTRIES;
                acks: 0..CREDITS; event: event_t);
var
  was: array[entry_t] of entry_rec;
  was_alloc: pointer_t;
  was_dispatch: array[path_t] of pointer_t;
  was_completion_valid: boolean;
  was_completion_entry: ring_t;
  was_local_in: commit_rec;
  was_mirror_in: array[ack_lane_t] of commit_rec;
  enable: boolean;
  e: entry_t;
  issued: boolean;
  kept: 0..CREDITS;
  lane: 0..2;
begin
  was := entries;
  was_alloc := alloc_pointer;
  was_dispatch := dispatch_pointer;
  was_completion_valid := completion_valid;
  if completion_valid then was_completion_entry := completion_entry; endif;
  was_local_in := local_commit_in;
  was_mirror_in := mirror_commit_in;

  -- mirror_enable change, in force for this cycle's allocation
  enable := mirror_enable;
  if event = CLEAR_ENABLE then enable := false; endif;
  if event = SET_ENABLE then enable := true; endif;

  -- commit apply
  if was_local_in.valid then
    apply(was_local_in, LOCAL, was[was_local_in.entry], was_local_in.entry);
  endif;
  for l: ack_lane_t do
    if was_mirror_in[l].valid then
      apply(was_mirror_in[l], MIRROR, was[was_mirror_in[l].entry], was_mirror_in[l].entry);
    endif;
  end;

  -- done detection
  for x: entry_t do
    if was[x].valid then entries[x].done := finished(was[x]); endif;
  end;

  -- completion select, no bypass around the output register
  if !was_completion_valid then
    issued := false;
    for x: ring_t do
      if !issued & was[x].valid & was[x].done then
        assert !was[x].reported "second completion for one write";
        completion_valid := true;
        completion_entry := x;
        entries[x].reported := true;
        issued := true;
      endif;
    end;
  endif;

  -- free on wr_cpl acceptance, and finished rewrites
  if was_completion_valid & event != READY_LOW then
    assert was[was_completion_entry].reported "completion for an unreported write";
    free(was_completion_entry);
    completion_valid := false;
    undefine completion_entry;
  endif;
  for s: slot_t do
    e := reserved(s);
    if was[e].valid & was[e].done then free(e); endif;
  end;

  -- dispatch, one write per path and cycle. The mirror needs the link and a
  -- credit to send, not to step over an entry that has no mirror copy.
  for p: path_t do
    issued := false;
    if p = LOCAL | (link_up & in_flight_count < CREDITS) then
      for s: slot_t do
        e := reserved(s);
        if !issued & was[e].valid & was[e].copy[p] = C_WAIT then
          if was[e].position = was_dispatch[p] then
            check_oldest(e, p);
            entries[e].copy[p] := C_SENT;
            issued := true;
          endif;
        endif;
      end;
    endif;

    if !issued & was_dispatch[p] != was_alloc then
      e := ring_index(was_dispatch[p]);
      if !was[e].valid then
        dispatch_pointer[p] := (was_dispatch[p] + 1) % (2 * RING_ENTRIES);
      elsif was[e].copy[p] != C_WAIT then
        dispatch_pointer[p] := (was_dispatch[p] + 1) % (2 * RING_ENTRIES);
      elsif p = LOCAL | (link_up & in_flight_count < CREDITS) then
        assert was[e].position = was_dispatch[p] "dispatch pointer lapped the ring";
        check_oldest(e, p);
        entries[e].copy[p] := C_SENT;
        issued := true;
        dispatch_pointer[p] := (was_dispatch[p] + 1) % (2 * RING_ENTRIES);
      endif;
    endif;

    if issued then
      if p = LOCAL then
        at_local[e] := true;
      else
        in_flight[in_flight_count].valid := true;
        in_flight[in_flight_count].entry := e;
        in_flight[in_flight_count].gen := was[e].gen;
        in_flight[in_flight_count].age := 0;
        in_flight[in_flight_count].stale := false;
        in_flight_count := in_flight_count + 1;
      endif;
    endif;
  end;

  -- allocation: a rewrite is placed ahead of a west write of the same cycle
  if rewrite != NO_REWRITE then
    e := reserved(0);
    if !was[e].valid & (rewrite = REWRITE_LOCAL | enable) then
      allocate(e, rewrite = REWRITE_LOCAL, rewrite = REWRITE_MIRROR, was_alloc);
    endif;
  endif;
  if west then
    e := ring_index(was_alloc);
    assert !was[e].valid "west write accepted without a free entry";
    allocate(e, true, (ALLOCATE_WITH_NEW_ENABLE ? enable : mirror_enable), was_alloc);
    alloc_pointer := (was_alloc + 1) % (2 * RING_ENTRIES);
  endif;

  -- mirror_enable change: entries waiting on the mirror drop it
  if event = CLEAR_ENABLE then
    for x: entry_t do
      if was[x].valid then
        if was[x].copy[MIRROR] = C_WAIT | was[x].copy[MIRROR] = C_SENT then
          entries[x].copy[MIRROR] := C_NONE;
          mark_stale(x);
        endif;
      endif;
    end;
  endif;
  if event = SET_ENABLE then
    for i: credit_t do
      if i < in_flight_count then in_flight[i].age := (in_flight[i].age + 1) % EPOCHS; endif;
    end;
  endif;
  if enable != mirror_enable & ENABLE_CHANGE_LIMIT > 0 & enable_changes < ENABLE_CHANGE_LIMIT then
    enable_changes := enable_changes + 1;
  endif;
  mirror_enable := enable;

  -- commit input registers
  clear_commit(local_commit_in);
  if local_commit < ENTRIES then
    local_commit_in.valid := true;
    local_commit_in.entry := local_commit;
    local_commit_in.gen := was[local_commit].gen;
    local_commit_in.age := 0;
    local_commit_in.stale := false;
    at_local[local_commit] := false;
  endif;

  clear_commit(mirror_commit_in[0]);
  clear_commit(mirror_commit_in[1]);
  lane := 0;
  kept := 0;
  for i: credit_t do
    if i < in_flight_count then
      if i < acks then
        mirror_commit_in[lane] := in_flight[i];
        lane := lane + 1;
      else
        in_flight[kept] := in_flight[i];
        kept := kept + 1;
      endif;
    endif;
  end;
  for i: credit_t do
    if i >= kept then undefine in_flight[i]; endif;
  end;
  in_flight_count := kept;

  -- link
  if event = LINK_FAIL then
    link_up := false;
    undefine in_flight;
    in_flight_count := 0;
  endif;
  if event = LINK_RESET then link_up := true; endif;

  -- Only pointer differences and ring indices matter, so the model keeps
  -- the allocation pointer in the first lap.
  if alloc_pointer >= RING_ENTRIES then
    alloc_pointer := alloc_pointer - RING_ENTRIES;
    for p: path_t do
      dispatch_pointer[p] := (dispatch_pointer[p] + RING_ENTRIES) % (2 * RING_ENTRIES);
    end;
    for x: entry_t do
      if entries[x].valid then
        entries[x].position := (entries[x].position + RING_ENTRIES) % (2 * RING_ENTRIES);
      endif;
    end;
  endif;
end;

startstate "after core reset, mirroring on"
begin
  undefine entries;
  for e: entry_t do
    entries[e].valid := false;
    entries[e].gen := 0;
    entries[e].done := false;
    at_local[e] := false;
  end;
  alloc_pointer := 0;
  for p: path_t do dispatch_pointer[p] := 0; end;
  completion_valid := false;
  undefine completion_entry;
  clear_commit(local_commit_in);
  for l: ack_lane_t do clear_commit(mirror_commit_in[l]); end;
  mirror_enable := true;
  link_up := true;
  enable_changes := 0;
  undefine in_flight;
  in_flight_count := 0;
  undefine order;
  order_count := 0;
end;

-- Inputs of a cycle: beat 0 of a west write, a rewrite request from the read
-- side, one local commit, the number of acknowledges that arrive (oldest
-- first, at most two), and wr_cpl ready low or a software write or link
-- event. Ready is high in a cycle with an event.

ruleset west: boolean; rewrite: rewrite_t; local_commit: 0..ENTRIES; acks: 0..CREDITS;
        event: event_t do
  rule "core_clk cycle"
    (!west | !entries[ring_index(alloc_pointer)].valid)
    & (rewrite = NO_REWRITE | !entries[reserved(0)].valid)
    & (local_commit = ENTRIES | at_local[local_commit])
    & acks <= in_flight_count
    & (event != READY_LOW | completion_valid)
    & (event != CLEAR_ENABLE | (ENABLE_CHANGES & mirror_enable & change_allowed()))
    & (event != SET_ENABLE | (ENABLE_CHANGES & !mirror_enable & link_up & change_allowed()
                              & !age_in_flight(EPOCHS - 1)))
    & (event != LINK_FAIL | (LINK_EVENTS & link_up))
    & (event != LINK_RESET | (LINK_EVENTS & !link_up & !mirror_enable))
  ==>
  begin
    cycle(west, rewrite, local_commit, acks, event);
  end;
end;

-- No deadlock. With no new writes, every outstanding commit returned at
-- once, wr_cpl ready held high and mirror_enable cleared if the link has
-- failed, the scoreboard must empty within DRAIN_CYCLES cycles.
rule "drain check"
  !idle() | in_flight_count > 0
==>
var local_commit: 0..ENTRIES; event: event_t;
begin
  for step: 1..DRAIN_CYCLES do
    if !idle() | in_flight_count > 0 then
      local_commit := ENTRIES;
      for e: entry_t do
        if at_local[e] then local_commit := e; endif;
      end;
      event := ((mirror_enable & !link_up) ? CLEAR_ENABLE : NO_EVENT);
      cycle(false, NO_REWRITE, local_commit, in_flight_count, event);
    endif;
  end;
  assert idle() & in_flight_count = 0 "scoreboard does not drain";
end;

-- Properties

invariant "allocation order lists exactly the valid entries"
  forall e: entry_t do
    entries[e].valid = exists i: position_t do i < order_count & order[i] = e end
  end;

invariant "completion register holds a done write"
  completion_valid -> (entries[completion_entry].valid & entries[completion_entry].done);

invariant "mirror copies only while mirroring is on"
  forall e: entry_t do
    entries[e].valid -> (entries[e].copy[MIRROR] = C_NONE | entries[e].copy[MIRROR] = C_DONE | mirror_enable)
  end;
