-- Conebill-MWD write mirror: message model of the block, its two controllers and the link

const
  ADDRESSES: 2;
  RING_ENTRIES: 2;
  RETRY_SLOTS: 1;
  ENTRIES: RING_ENTRIES + RETRY_SLOTS;
  READS: 2;
  RETURN_SLOTS: 1;
  EPOCHS: 4;
  LINK_DEPTH: 2;
  DRAIN_STEPS: 64;

  -- fault and mode switches, set per run by the Makefile
  CORRUPTION: true;
  MODE_CHANGES: true;

  -- false opens the cancel window at the retry's issue, which loses a write
  WINDOW_FROM_SLOT: true;

type
  address_t: scalarset(ADDRESSES);
  read_t: scalarset(READS);
  value_t: scalarset(2);
  bit_t: 0..1;
  entry_t: 0..ENTRIES-1;
  ring_t: 0..RING_ENTRIES-1;
  slot_t: 0..RETRY_SLOTS-1;
  age_t: 0..EPOCHS-1;
  position_t: 0..ENTRIES-1;
  link_index_t: 0..LINK_DEPTH-1;
  path_t: enum { LOCAL, MIRROR };

  line_t: record
    value: value_t;
    bad: boolean;
  end;

  -- C_NONE means the copy is not in the destination mask
  copy_t: enum { C_NONE, C_WAIT, C_SENT, C_DONE };

  entry_rec: record
    valid: boolean;
    gen: bit_t;
    address: address_t;
    line: line_t;
    copy: array[path_t] of copy_t;
  end;

  read_phase_t: enum { R_IDLE, R_WAIT, R_MIRROR, R_PARKED,
                       R_RETRY_WAIT, R_RETRY_MIRROR, R_RESPOND };
  response_t: enum { OK, RECOVERED, POISONED };

  read_rec: record
    phase: read_phase_t;
    address: address_t;
    ahead: array[ring_t] of boolean;
    failed: path_t;
    slot: slot_t;
    holds_return: boolean;
    value: value_t;
    response: response_t;
    allowed: array[value_t] of boolean;
  end;

  slot_phase_t: enum { S_FREE, S_WAIT, S_WINDOW, S_REWRITE };

  slot_rec: record
    phase: slot_phase_t;
    address: address_t;
    cancel: boolean;
  end;

  frame_t: record
    is_data: boolean;
    entry: entry_t;
    gen: bit_t;
    read: read_t;
    line: line_t;
    age: age_t;
    stale: boolean;
  end;

var
  entries: array[entry_t] of entry_rec;
  order: array[position_t] of entry_t;
  order_count: 0..ENTRIES;
  completion_valid: boolean;
  completion_entry: entry_t;
  reads: array[read_t] of read_rec;
  slots: array[slot_t] of slot_rec;

  link: array[link_index_t] of frame_t;
  link_count: 0..LINK_DEPTH;

  local_memory: array[address_t] of line_t;
  mirror_memory: array[address_t] of line_t;

  mirror_enable: boolean;
  mirror_in_sync: boolean;
  link_up: boolean;

  -- checker state, not hardware
  last_value: array[address_t] of value_t;

-- Helpers

function mirror_usable(): boolean;
begin
  return mirror_enable & mirror_in_sync & link_up;
end;

function returns_free(): boolean;
var held: 0..READS;
begin
  held := 0;
  for r: read_t do
    if reads[r].phase != R_IDLE then
      if reads[r].holds_return then held := held + 1; endif;
    endif;
  end;
  return held < RETURN_SLOTS;
end;

function barrier_clear(r: read_t; p: path_t): boolean;
begin
  for e: ring_t do
    if reads[r].ahead[e] then
      if entries[e].valid then
        if entries[e].copy[p] = C_WAIT then return false; endif;
      endif;
    endif;
  end;
  return true;
end;

function entry_done(e: entry_t): boolean;
begin
  for p: path_t do
    if entries[e].copy[p] = C_WAIT | entries[e].copy[p] = C_SENT then return false; endif;
  end;
  return true;
end;

function quiescent(): boolean;
begin
  for e: entry_t do
    if entries[e].valid then return false; endif;
  end;
  for r: read_t do
    if reads[r].phase != R_IDLE then return false; endif;
  end;
  return link_count = 0 & !completion_valid;
end;

function corrupted(): boolean;
begin
  for a: address_t do
    if local_memory[a].bad then return true; endif;
    if mirror_in_sync then
      if mirror_memory[a].bad then return true; endif;
    endif;
  end;
  return false;
end;

function age_in_flight(x: age_t): boolean;
begin
  for i: link_index_t do
    if i < link_count then
      if link[i].age = x then return true; endif;
    endif;
  end;
  return false;
end;

function entry_in_flight(e: entry_t): boolean;
begin
  for i: link_index_t do
    if i < link_count then
      if !link[i].is_data & link[i].entry = e then return true; endif;
    endif;
  end;
  return false;
end;

-- Link, mirror to block

procedure pop_link();
begin
  for i: link_index_t do
    if i + 1 < link_count then link[i] := link[i + 1]; endif;
  end;
  undefine link[link_count - 1];
  link_count := link_count - 1;
end;

procedure push_ack(e: entry_t);
begin
  link[link_count].is_data := false;
  link[link_count].entry := e;
  link[link_count].gen := entries[e].gen;
  link[link_count].age := 0;
  link[link_count].stale := false;
  link_count := link_count + 1;
end;

procedure push_data(r: read_t; l: line_t);
begin
  link[link_count].is_data := true;
  link[link_count].read := r;
  link[link_count].line := l;
  link[link_count].age := 0;
  link[link_count].stale := false;
  link_count := link_count + 1;
end;

-- Checker marks: a frame whose write or read no longer exists in the block
-- must never be accepted.

procedure mark_entry_stale(e: entry_t);
begin
  for i: link_index_t do
    if i < link_count then
      if !link[i].is_data & link[i].entry = e then link[i].stale := true; endif;
    endif;
  end;
end;

procedure mark_read_stale(r: read_t);
begin
  for i: link_index_t do
    if i < link_count then
      if link[i].is_data & link[i].read = r then link[i].stale := true; endif;
    endif;
  end;
end;

-- Entries

procedure allocate(e: entry_t; a: address_t; l: line_t; local_copy: boolean; mirror_copy: boolean);
begin
  assert !entries[e].valid "entry allocated twice";
  entries[e].valid := true;

  -- The generation is only compared with frames in flight, so the model
  -- restarts it at 0 when none refers to the entry.
  if entry_in_flight(e) then
    entries[e].gen := 1 - entries[e].gen;
  else
    entries[e].gen := 0;
  endif;

  entries[e].address := a;
  entries[e].line := l;
  entries[e].copy[LOCAL] := (local_copy ? C_WAIT : C_NONE);
  entries[e].copy[MIRROR] := (mirror_copy ? C_WAIT : C_NONE);
  order[order_count] := e;
  order_count := order_count + 1;
end;

procedure free_entry(e: entry_t);
var found: boolean;
begin
  assert entries[e].valid "entry freed twice";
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

  if e < RING_ENTRIES then
    for r: read_t do
      if !isundefined(reads[r].ahead[e]) then reads[r].ahead[e] := false; endif;
    end;
  endif;

  mark_entry_stale(e);
  entries[e].valid := false;
  undefine entries[e].address;
  undefine entries[e].line;
  undefine entries[e].copy;
end;

-- The completion register is loaded as soon as it is empty and an entry is done.
procedure load_completion();
var loaded: boolean;
begin
  loaded := completion_valid;
  for e: ring_t do
    if !loaded & entries[e].valid then
      if entry_done(e) then
        completion_valid := true;
        completion_entry := e;
        loaded := true;
      endif;
    endif;
  end;
end;

-- Reads and retries

procedure snapshot(r: read_t);
begin
  for e: ring_t do
    reads[r].ahead[e] := entries[e].valid;
  end;
end;

procedure end_read(r: read_t);
begin
  reads[r].phase := R_RESPOND;
  undefine reads[r].slot;
  undefine reads[r].failed;
  undefine reads[r].ahead;
end;

procedure respond(r: read_t; response: response_t; value: value_t);
begin
  end_read(r);
  reads[r].response := response;
  reads[r].value := value;
end;

procedure respond_poisoned(r: read_t);
begin
  end_read(r);
  reads[r].response := POISONED;
end;

procedure take_slot(r: read_t; s: slot_t);
begin
  slots[s].phase := (WINDOW_FROM_SLOT ? S_WINDOW : S_WAIT);
  slots[s].address := reads[r].address;
  slots[s].cancel := false;
  reads[r].slot := s;
  reads[r].phase := R_RETRY_WAIT;
  snapshot(r);
end;

-- A parked read is retried in the step its slot frees.
procedure release_slot(s: slot_t);
var taken: boolean;
begin
  slots[s].phase := S_FREE;
  undefine slots[s].address;
  undefine slots[s].cancel;

  taken := false;
  for r: read_t do
    if !taken & reads[r].phase = R_PARKED then
      take_slot(r, s);
      taken := true;
    endif;
  end;
end;

procedure start_retry(r: read_t; failed: path_t);
var taken: boolean;
begin
  reads[r].failed := failed;
  taken := false;
  for s: slot_t do
    if !taken & slots[s].phase = S_FREE then
      take_slot(r, s);
      taken := true;
    endif;
  end;
  if !taken then
    reads[r].phase := R_PARKED;
    undefine reads[r].ahead;
  endif;
end;

procedure settle_entries();
var e: entry_t;
begin
  load_completion();
  for s: slot_t do
    e := RING_ENTRIES + s;
    if entries[e].valid then
      if entry_done(e) then
        free_entry(e);
        release_slot(s);
      endif;
    endif;
  end;
end;

procedure finish_retry(r: read_t; l: line_t);
var s: slot_t; failed: path_t;
begin
  s := reads[r].slot;
  failed := reads[r].failed;
  if l.bad then
    respond_poisoned(r);
    release_slot(s);
  else
    respond(r, RECOVERED, l.value);
    if slots[s].cancel | (failed = MIRROR & !mirror_enable) then
      release_slot(s);
    else
      allocate(RING_ENTRIES + s, slots[s].address, l, failed = LOCAL, failed = MIRROR);
      slots[s].phase := S_REWRITE;
    endif;
  endif;
end;

procedure check_first_read(r: read_t; l: line_t; from: path_t);
begin
  if l.bad then
    reads[r].holds_return := false;
    start_retry(r, from);
  else
    respond(r, OK, l.value);
  endif;
end;

-- Resets

procedure reset_block();
begin
  undefine entries;
  for e: entry_t do
    entries[e].valid := false;
    entries[e].gen := 0;
  end;
  undefine order;
  order_count := 0;
  completion_valid := false;
  undefine completion_entry;
  undefine reads;
  for r: read_t do reads[r].phase := R_IDLE; end;
  undefine slots;
  for s: slot_t do slots[s].phase := S_FREE; end;
  undefine link;
  link_count := 0;
  link_up := true;
end;

ruleset v: value_t do
startstate "mirrored and in sync"
begin
  reset_block();
  for a: address_t do
    local_memory[a].value := v;
    local_memory[a].bad := false;
    mirror_memory[a] := local_memory[a];
    last_value[a] := v;
  end;
  mirror_enable := true;
  mirror_in_sync := true;
end;
end;

-- Protocol steps, shared by the rules and the drain check

procedure accept_completion();
var e: entry_t;
begin
  e := completion_entry;
  assert e < RING_ENTRIES "completion for a rewrite";
  assert entries[e].valid & entry_done(e) "completion for an entry not done";
  free_entry(e);
  completion_valid := false;
  undefine completion_entry;
  load_completion();
end;

procedure accept_response(r: read_t);
begin
  if reads[r].response != POISONED then
    assert reads[r].allowed[reads[r].value] "read returned a value older than the last write";
  endif;
  mark_read_stale(r);
  undefine reads[r];
  reads[r].phase := R_IDLE;
end;

-- Writes go out oldest first on each path. The local controller works in
-- order and commits in the step of the issue, because a later commit could
-- not be told apart from a later issue by anything in the block.
procedure local_write(var issued: boolean);
var e: entry_t;
begin
  issued := false;
  for i: position_t do
    if !issued & i < order_count then
      e := order[i];
      if entries[e].copy[LOCAL] = C_WAIT then
        local_memory[entries[e].address] := entries[e].line;
        entries[e].copy[LOCAL] := C_DONE;
        issued := true;
      endif;
    endif;
  end;
  settle_entries();
end;

-- The mirror controller applies a write when it arrives and returns its
-- acknowledge over the link. Room on the link stands for a credit. Nothing
-- reads the mirror copy while it is out of sync, so the model leaves it
-- undefined then.
procedure mirror_write(var issued: boolean);
var e: entry_t;
begin
  issued := false;
  for i: position_t do
    if !issued & i < order_count then
      e := order[i];
      if entries[e].copy[MIRROR] = C_WAIT then
        assert mirror_enable "mirror write while mirroring is off";
        if mirror_in_sync then mirror_memory[entries[e].address] := entries[e].line; endif;
        entries[e].copy[MIRROR] := C_SENT;
        push_ack(e);
        issued := true;
      endif;
    endif;
  end;
end;

procedure read_local(r: read_t; var issued: boolean);
begin
  issued := barrier_clear(r, LOCAL);
  if issued then
    check_first_read(r, local_memory[reads[r].address], LOCAL);
  endif;
end;

procedure read_mirror(r: read_t; var issued: boolean);
begin
  issued := barrier_clear(r, MIRROR);
  if issued then
    push_data(r, mirror_memory[reads[r].address]);
    reads[r].holds_return := true;
    reads[r].phase := R_MIRROR;
  endif;
end;

procedure retry_give_up(r: read_t; var ended: boolean);
begin
  ended := reads[r].failed = LOCAL & !mirror_usable();
  if ended then
    release_slot(reads[r].slot);
    respond_poisoned(r);
  endif;
end;

procedure retry_local(r: read_t; var issued: boolean);
begin
  issued := reads[r].failed = MIRROR;
  if issued then issued := barrier_clear(r, LOCAL); endif;
  if issued then
    slots[reads[r].slot].phase := S_WINDOW;
    finish_retry(r, local_memory[reads[r].address]);
  endif;
end;

procedure retry_mirror(r: read_t; var issued: boolean);
begin
  issued := reads[r].failed = LOCAL;
  if issued then issued := barrier_clear(r, MIRROR); endif;
  if issued then
    push_data(r, mirror_memory[reads[r].address]);
    reads[r].holds_return := true;
    reads[r].phase := R_RETRY_MIRROR;
    slots[reads[r].slot].phase := S_WINDOW;
    undefine reads[r].ahead;
  endif;
end;

-- The block pops a frame as soon as it arrives.
procedure receive_frame();
var frame: frame_t; e: entry_t; r: read_t;
begin
  frame := link[0];
  pop_link();

  if !frame.is_data then
    e := frame.entry;
    if frame.age = 0 & entries[e].valid then
      if entries[e].gen = frame.gen & entries[e].copy[MIRROR] != C_NONE then
        if entries[e].copy[MIRROR] != C_SENT then
          error "mirror acknowledge not expected";
        endif;
        assert !frame.stale "acknowledge completed the wrong write";
        entries[e].copy[MIRROR] := C_DONE;
        settle_entries();
      endif;
    endif;
  else
    r := frame.read;
    if frame.age = 0 then
      switch reads[r].phase
      case R_MIRROR:
        assert !frame.stale "read data for the wrong read";
        check_first_read(r, frame.line, MIRROR);
      case R_RETRY_MIRROR:
        assert !frame.stale "read data for the wrong read";
        finish_retry(r, frame.line);
      else
        assert frame.stale "mirror read data not expected";
      endswitch;
    endif;
  endif;
end;

-- Reads at the mirror go to the local copy once no answer can come back.
procedure reissue_mirror_reads();
begin
  for r: read_t do
    switch reads[r].phase
    case R_MIRROR:
      reads[r].holds_return := false;
      reads[r].phase := R_WAIT;
      mark_read_stale(r);
    case R_RETRY_MIRROR:
      reads[r].holds_return := false;
      mark_read_stale(r);
      release_slot(reads[r].slot);
      respond_poisoned(r);
    endswitch;
  end;
end;

procedure clear_mirror_enable();
begin
  mirror_enable := false;
  mirror_in_sync := false;
  undefine mirror_memory;

  for e: entry_t do
    if entries[e].valid then
      if entries[e].copy[MIRROR] = C_WAIT | entries[e].copy[MIRROR] = C_SENT then
        entries[e].copy[MIRROR] := C_NONE;
        mark_entry_stale(e);
      endif;
    endif;
  end;

  reissue_mirror_reads();

  settle_entries();
end;

-- Home agent

ruleset a: address_t; v: value_t do
  rule "west write accepted"
    exists e: ring_t do !entries[e].valid end
  ==>
  var l: line_t; e: ring_t; found: boolean;
  begin
    found := false;
    for i: ring_t do
      if !found & !entries[i].valid then e := i; found := true; endif;
    end;
    l.value := v;
    l.bad := false;
    allocate(e, a, l, true, mirror_enable);

    last_value[a] := v;
    for r: read_t do
      if reads[r].phase != R_IDLE & reads[r].phase != R_RESPOND then
        if reads[r].address = a then reads[r].allowed[v] := true; endif;
      endif;
    end;

    for s: slot_t do
      if slots[s].phase = S_WINDOW then
        if slots[s].address = a then slots[s].cancel := true; endif;
      endif;
    end;
  end;
end;

ruleset a: address_t; r: read_t do
  rule "west read accepted"
    reads[r].phase = R_IDLE
  ==>
  begin
    reads[r].phase := R_WAIT;
    reads[r].address := a;
    reads[r].holds_return := false;
    snapshot(r);
    for v: value_t do reads[r].allowed[v] := (v = last_value[a]); end;
  end;
end;

rule "west completion accepted"
  completion_valid
==>
begin
  accept_completion();
end;

ruleset r: read_t do
  rule "west read response accepted"
    reads[r].phase = R_RESPOND
  ==>
  begin
    accept_response(r);
  end;
end;

-- Block and controllers

rule "local write"
  order_count > 0
==>
var issued: boolean;
begin
  local_write(issued);
end;

rule "mirror write"
  link_up & link_count < LINK_DEPTH & order_count > 0
==>
var issued: boolean;
begin
  mirror_write(issued);
end;

ruleset r: read_t do
  rule "read from local"
    reads[r].phase = R_WAIT
  ==>
  var issued: boolean;
  begin
    read_local(r, issued);
  end;

  rule "read from mirror"
    reads[r].phase = R_WAIT & mirror_usable() & returns_free() & link_count < LINK_DEPTH
  ==>
  var issued: boolean;
  begin
    read_mirror(r, issued);
  end;

  rule "retry gives up, mirror not usable"
    reads[r].phase = R_RETRY_WAIT
  ==>
  var ended: boolean;
  begin
    retry_give_up(r, ended);
  end;

  rule "retry from local"
    reads[r].phase = R_RETRY_WAIT
  ==>
  var issued: boolean;
  begin
    retry_local(r, issued);
  end;

  rule "retry from mirror"
    reads[r].phase = R_RETRY_WAIT & mirror_usable() & returns_free() & link_count < LINK_DEPTH
  ==>
  var issued: boolean;
  begin
    retry_mirror(r, issued);
  end;
end;

rule "mirror frame received"
  link_up & link_count > 0
==>
begin
  receive_frame();
end;

-- Software

rule "mirror_enable cleared"
  MODE_CHANGES & mirror_enable
==>
begin
  clear_mirror_enable();
end;

-- A frame carries its epoch as an age, the number of epoch steps since it
-- was sent, modulo four. That is the 2-bit epoch compare with the current
-- epoch renumbered to 0. A frame is assumed never to outlive three steps, as
-- a real frame must never outlive fifteen.
rule "mirror_enable set"
  MODE_CHANGES & !mirror_enable & link_up & !age_in_flight(EPOCHS - 1)
==>
begin
  mirror_enable := true;
  for i: link_index_t do
    if i < link_count then link[i].age := (link[i].age + 1) % EPOCHS; endif;
  end;
end;

-- Software copies every line to the mirror with mirroring on, then sets
-- mirror_in_sync. The model does the copy in one step with the block idle.
rule "mirror resynchronized"
  mirror_enable & !mirror_in_sync & link_up & quiescent()
==>
begin
  for a: address_t do mirror_memory[a] := local_memory[a]; end;
  mirror_in_sync := true;
end;

rule "link reset"
  !link_up & !mirror_enable
==>
begin
  link_up := true;
end;

-- Faults

rule "link failed"
  MODE_CHANGES & link_up
==>
begin
  link_up := false;
  undefine link;
  link_count := 0;
  reissue_mirror_reads();
end;

ruleset a: address_t; local_copy: boolean; mirror_copy: boolean do
  rule "copy corrupted"
    CORRUPTION & (local_copy | mirror_copy) & (mirror_in_sync | !mirror_copy) & !corrupted()
  ==>
  begin
    if local_copy then local_memory[a].bad := true; endif;
    if mirror_copy then mirror_memory[a].bad := true; endif;
  end;
end;

rule "core reset"
  MODE_CHANGES
==>
begin
  reset_block();
  mirror_enable := false;
  mirror_in_sync := false;
  undefine mirror_memory;
  for a: address_t do last_value[a] := local_memory[a].value; end;
end;

-- No deadlock. From every state the block is drained without new requests
-- or faults, taking one step at a time by a fixed priority, and must end
-- idle. Software clears mirror_enable only when the link has failed. This
-- shows that a way to finish exists, not that every schedule finishes.
rule "drain check"
  !quiescent()
==>
var progress: boolean;
begin
  progress := true;
  for step: 1..DRAIN_STEPS do
    if progress & !quiescent() then
      progress := false;

      if completion_valid then
        accept_completion();
        progress := true;
      endif;

      for r: read_t do
        if !progress & reads[r].phase = R_RESPOND then
          accept_response(r);
          progress := true;
        endif;
      end;

      if !progress & link_up & link_count > 0 then
        receive_frame();
        progress := true;
      endif;

      if !progress then local_write(progress); endif;

      for r: read_t do
        if !progress & reads[r].phase = R_RETRY_WAIT then
          retry_give_up(r, progress);
          if !progress then retry_local(r, progress); endif;
        endif;
        if !progress & reads[r].phase = R_WAIT then
          read_local(r, progress);
        endif;
      end;

      if !progress & link_up & link_count < LINK_DEPTH then
        mirror_write(progress);
      endif;

      for r: read_t do
        if !progress & reads[r].phase = R_RETRY_WAIT & mirror_usable() & returns_free() & link_count < LINK_DEPTH then
          retry_mirror(r, progress);
        endif;
      end;

      if !progress & mirror_enable & !link_up then
        clear_mirror_enable();
        progress := true;
      endif;
    endif;
  end;
  assert quiescent() "requests cannot finish";
end;

-- Properties

invariant "allocation order lists exactly the valid entries"
  forall e: entry_t do
    entries[e].valid = exists i: position_t do i < order_count & order[i] = e end
  end;

invariant "completion register holds a done normal entry"
  completion_valid ->
    (completion_entry < RING_ENTRIES & entries[completion_entry].valid & entry_done(completion_entry));

invariant "rewrite entry belongs to its retry slot"
  forall s: slot_t do
    entries[RING_ENTRIES + s].valid = (slots[s].phase = S_REWRITE)
  end;

invariant "mirror copies only while mirroring is on"
  forall e: entry_t do
    entries[e].valid -> (entries[e].copy[MIRROR] = C_NONE | entries[e].copy[MIRROR] = C_DONE | mirror_enable)
  end;

invariant "local copy holds the last write when idle"
  quiescent() -> forall a: address_t do local_memory[a].value = last_value[a] end;

invariant "both copies equal when idle and in sync"
  (quiescent() & mirror_in_sync) -> forall a: address_t do mirror_memory[a].value = local_memory[a].value end;
