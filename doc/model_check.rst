Conebill-MWD protocol model check
=================================

The ordering, retry and commit rules of the block are checked in two Murphi
models before the RTL is written. The message model
(``model/murphi/mwd_messages.m``) follows the requests between the home agent,
the block, the local controller, the link and the mirror controller, one
message at a time. The scoreboard model (``model/murphi/mwd_scoreboard.m``)
follows the commit scoreboard one ``core_clk`` cycle at a time, with one rule
that advances every stage at once. Both are checked with ``rumur`` (Debian
package ``rumur``), whose C output is compiled with ``cc -O2 -mcx16 -pthread``
and run on 4 threads. ``make model`` runs every check below outside CI and
fails if ``rumur`` is missing, if a run does not finish in 300 s, or if any
run finds an error. The logs go to ``build/murphi/``. The state counts and times
below are those of ``make model`` at the commit of release 1.2, on the AMD
EPYC host of the release runs.

Each model is run at a few small sizes, set through its constants by
``model/murphi/check.sh``, because one run with every agent at full model
size does not finish in five minutes. Fields that are idle (a free entry, an
idle read, an empty link slot) are undefined, so that two idle states compare
equal, and addresses, read indices and data values are symmetric types.

Message model
-------------

The home agent issues writes and reads of two lines. The block allocates
each write an entry, sends it to each copy in its destination mask in
allocation order, and frees the entry only when every copy in the mask has
committed and the west completion has been accepted. Reads are steered to
either copy (any policy), wait for every earlier write on their path, and a
read whose line is bad is retried from the partner copy, with a rewrite of
the failing copy through a reserved entry. The mirror controller returns
acknowledges and read data over the link, in order, carrying the epoch. The
environment can corrupt a stored copy, fail the link, reset the core and
clear or set ``mirror_enable`` at any step. A message that its receiver does
not expect stops the check.

The checks are:

* ownership: an entry is never allocated or freed twice, the completion
  register only holds a done normal entry, a rewrite entry belongs to its
  retry slot, and an acknowledge or read return is never taken by a write or
  read other than the one it was sent for (the checker marks every frame
  whose write or read has ended),
* data: a read with status good or recovered returns the line of the last
  write accepted before it or of a write accepted while it was outstanding,
  the local copy holds the last accepted write whenever the block is idle,
  and both copies hold the same line when the block is idle with
  ``mirror_in_sync`` set,
* order: writes leave oldest first on each path, and a read (or retry) leaves
  only after every write accepted before it (before its retry) has left on
  that path. The model sends in this order by construction, and the data
  checks fail when an order goes wrong, as the cancel window below shows,
* no deadlock: a drain rule, enabled in every state that is not idle, runs
  the block from that state with no new requests and no faults, one step at
  a time by a fixed priority, with software clearing ``mirror_enable`` only
  if the link has failed, and asserts that everything finishes within 64
  steps. This shows
  that a way to finish exists from every reachable state, not that every
  schedule finishes.

========================== ======= ====== ============ ============= =========== ======
Run                        Entries Reads  Corruption   Mode changes  States      Time
========================== ======= ====== ============ ============= =========== ======
messages_all_faults        1 + 1   1      yes          yes           1,569,496   21 s
messages_two_reads         1 + 1   2      yes          no            1,027,197   17 s
messages_two_reads_modes   1 + 1   2      no           yes           627,539     10 s
messages_two_writes        2 + 1   1      yes          no            601,737     10 s
messages_two_writes_modes  2 + 1   1      no           yes           4,081,747   69 s
========================== ======= ====== ============ ============= =========== ======

Entries are ring entries plus the one reserved for rewrites. Every run has
two lines, one retry slot, one read return slot, a 2-bit epoch and a link two
frames deep. Mode changes are ``mirror_enable`` cleared and set, link failure
and reset, and core reset. A link failure sends the reads at the mirror to the
local copy, as clearing ``mirror_enable`` does. All runs found no error, in
127 s together.

What the message model leaves out:

* two west writes in flight together with two reads, and corruption together
  with mode changes beyond one write and one read,
* the beats of a line (a line is one value, so a mix of beats is not
  modelled), and ingress poisoning (corrupting both copies stands in for it),
* the latency of the local controller after an issue, local port
  backpressure, and frames in flight from the block to the mirror (the mirror
  applies a frame when it is sent, and only the return direction holds
  frames),
* the causes of a link failure (all are one event), training (one step), and
  the dropped-commit counter,
* resynchronization, which software does by rewriting every line with
  mirroring on. The model copies the local lines to the mirror in one step
  while the block is idle, then sets ``mirror_in_sync``.

Scoreboard model
----------------

The tables are those of the scoreboard: per entry valid, generation, the
state of each copy (not in the mask, waiting, sent, committed), done and the
ring position, then the circular allocation pointer, one dispatch pointer per
path, the completion output register and the commit input registers. The
pointers carry one wrap bit. Ring entries are allocated in strict circular
order, and the rewrite entry records the allocation pointer and is sent on
its path when that path's pointer reaches it. Each cycle, every stage reads
the registers as they stood at the start of the cycle:

#. commit apply, from the input registers filled in the cycle before (one
   local commit and up to two mirror acknowledges),
#. done detection, into the done register,
#. completion select, only into an empty output register,
#. free on ``wr_cpl`` acceptance, and free of a done rewrite,
#. dispatch, one write per path,
#. allocation at beat 0 acceptance, and of the rewrite entry,
#. ``mirror_enable`` change, and the commit input registers.

The inputs of each cycle are free: beat 0 of a west write, a rewrite request,
which local commit and how many acknowledges arrive, ``wr_cpl_ready`` low, and
a software or link event. The checks are that no entry is freed twice or
reused while its completion or its local commit is pending, that every
normal write gets exactly one completion, that no commit is applied to a
write other than its own (including one that arrives in the cycle its entry
is freed or reallocated), that each path sends in allocation order with no
pointer lapping the ring, and a drain rule as in the message model that must
empty the scoreboard within 40 cycles.

======================== ======= ======= ===================== =========== ======
Run                      Entries Credits mirror_enable changes States      Time
======================== ======= ======= ===================== =========== ======
scoreboard_one_credit    2 + 1   1       any number            2,238,639   78 s
scoreboard_two_acks      2 + 1   2       at most 2             910,926     36 s
======================== ======= ======= ===================== =========== ======

Both runs also have link failure and reset and a 2-bit epoch, and found no
error, in 114 s together. With one credit only one acknowledge can arrive
per cycle, so the second run gives two acknowledges a cycle, with at most one
clear and one set of ``mirror_enable`` (enough for the stale acknowledge of
DR-6 in *Conebill-MWD design review*).

What the scoreboard model leaves out: the read side (rewrite requests are
free inputs), local port backpressure, beat 1 and the ingress pipeline, core
reset, the tag read from the header SRAM and the two-cycle search over done
entries (a done entry is loaded in the next cycle), up to seven acknowledges
a cycle (two are modelled), and acknowledges returning out of order (they
return oldest first).

Decisions taken in the models
-----------------------------

The specification did not state these, and the models take them as follows.

* The rewrite cancel window opens when the retry takes its slot, the same
  cycle in which the retry captures its barrier, not when the retry is issued
  to the partner. The window as first written loses a write (see
  ``retry_cancel_window`` below).
* Clearing ``mirror_enable`` drops the mirror from every valid entry whose
  mirror copy has not committed, sent or not, so such an entry completes with
  status 1 as soon as its local copy commits. Mirror writes not yet sent are
  never sent.
* Clearing ``mirror_enable`` also clears ``mirror_in_sync``.
* The change of ``mirror_enable`` is in force for the allocation of the cycle
  in which it takes effect, and it drops the mirror from entries valid at the
  start of that cycle. A mirror acknowledge applied in the same cycle loses
  to the drop, so the write completes with status 1.
* An acknowledge whose generation and epoch match, for an entry whose mask no
  longer has the mirror, is dropped like a mismatch.
* A commit is applied only to a copy that was sent and has not yet
  committed, judged on the entry as registered at the start of the cycle. An
  allocation in the same cycle sees nothing of it.
* A read whose mirror data already sits checked and good in the return buffer
  is not reissued at a clear. It goes west from the buffer.
* A retry slot and its rewrite entry are freed together, when the rewrite has
  committed or when the read ends without a rewrite. A parked read takes a
  slot in the step in which it frees, and its retry time is then.
* A rewrite allocated in the same cycle as a west write is placed ahead of
  it. A rewrite to the mirror is not allocated while ``mirror_enable`` is low.
* The ordering barrier of a read counts west writes only, not rewrites.
* The mirror dispatch pointer steps over an entry without a mirror copy, or
  one already freed, without waiting for the link or a credit.
* A link failure loses every frame in flight. Software retrains the link only
  with ``mirror_enable`` low, and sets ``mirror_enable`` only with the link up.
* After a core reset ``mirror_enable`` and ``mirror_in_sync`` are 0.
* A frame never outlives three steps of the model's 2-bit epoch (fifteen of
  the real 4-bit one). Without this bound the epoch wraps (see
  ``epoch_wrap`` below).

Findings
--------

The window of the rewrite cancel rule must open when the retry captures its
barrier. With the window opening at the retry's issue, as the rule was first
written, a west write accepted in between is neither seen by the partner read
nor cancels the rewrite, and the rewrite then puts the older line over it in
the failing copy. The message model finds this in under a second, and
``make model`` keeps that version as a run that must fail
(``messages_window_at_issue``). The specification and the interface now open
the window in the cycle in which the retry captures its count, as read
control does.

The epoch holds only while an acknowledge or read return cannot outlive 15
sets of ``mirror_enable``, and the models assume that. Without the bound the
message model finds the wrap: an acknowledge held at the mirror over four
sets (sixteen in the block) is taken for the write that later uses its entry.
In-order processing at the mirror controller does not bound this on its own,
because the whole mirror can stall. The smallest rule that does is an
integration rule that the mirror controller answers every frame within the
age limit, with software waiting the age limit after clearing
``mirror_enable`` before it sets it again.

With the generation held at 0, both models still find no error, because a
stale acknowledge can only follow a clear of ``mirror_enable``, and the epoch
and the copy state already drop it. The generation is kept as a second guard.
With the epoch removed instead, the message model finds the DR-6 case at
once.

The scoreboard model was also run with the allocation taking the old
``mirror_enable`` in the cycle of a clear. A write allocated in that cycle
then keeps the mirror in its mask after the drop and, with the link failed,
never completes. ``make model`` keeps it as a run that must fail
(``scoreboard_old_enable``).

Tests from the counterexamples
------------------------------

Each counterexample is a test of the bench, in the run named in the last
column of the table.

.. list-table::
   :header-rows: 1
   :widths: 18 36 34 12

   * - Test
     - Stimulus
     - Expected
     - Bench run
   * - ``retry_cancel_window``
     - A local read of line A gets a double-bit error from the local copy, so
       the retry takes a slot with the mirror as partner. A west write of A
       with new data is accepted after the retry took its slot and before it
       is issued, and the retry read reaches the mirror before that write.
     - The write cancels the rewrite (``REWRITES_CANCELLED`` steps). The read
       returns the old line with status 1, both copies end with the new line,
       and a local read of A afterwards returns it with status 0.
     - errors
   * - ``epoch_wrap``
     - A write to entry *e* is sent to the mirror and its acknowledge held.
       ``mirror_enable`` is cleared (the write completes with status 1), then
       set and cleared until it has been set 15 times. Entry *e* is reused
       with the same generation, and the held acknowledge is released before
       the new write's own.
     - The held acknowledge is dropped and counted in ``COMMITS_DROPPED``, and
       the new write completes with status 0 after its own acknowledge. At
       16 sets the epoch is back at the old value, which the specification
       leaves out of scope.
     - mirror_toggle
   * - ``stale_ack_after_enable``
     - The case of DR-6. An acknowledge is held across a clear, two reuses of
       its entry and a set of ``mirror_enable``, then released while the new
       write in that entry waits for the mirror.
     - The acknowledge is dropped by the epoch, and the new write completes
       with status 0 after its own acknowledge.
     - mirror_toggle
   * - ``clear_in_alloc_cycle``
     - With the link failed, a ``CONTROL`` write clearing ``mirror_enable``
       takes effect in the cycle in which beat 0 of a west write is accepted.
     - The write allocated in that cycle has the local copy only, sends no
       mirror frame and completes with status 1.
     - mirror_toggle
