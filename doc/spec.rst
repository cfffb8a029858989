Conebill-MWD specification
==========================

Conebill-MWD is the memory-mirror write duplicator of a fault-tolerant
dual-socket server chipset. It takes 64-byte writes from the home agent on the
west edge, checks them, holds each line in a 256-entry write buffer and sends
it to two places: the local memory controller on the east edge and the mirror
controller on the companion die in the package, over a double-data-rate
forwarded-clock link that also leaves from the east edge. The completion goes
back west only when both copies have committed. Reads are steered to one copy
by a programmable policy, and a read whose line fails its check is retried
from the other copy. The good line is then written back to the failing copy
through the write buffer.

The block is one flat level, ``mwd``, in ASAP7 at 1.0 GHz. It has about
50,000 standard cells and 13 SRAM macros. The chipset carries four instances,
one for each mirrored channel pair. What is seen at the pins (ports, line and
frame formats, registers, outcomes and the rules on both controllers) is
given in *Conebill-MWD interface*. This page is the plan behind it: how the
block is built, why its sizes and margins are what they are, and how it is
verified.

.. contents::
   :local:
   :depth: 1

Overview
--------

Data flows from west to east and splits by beat. Beat 0 of every line lives
in bank 0 on the north side of the block and leaves on mirror group 0 in the
upper half of the east edge. Beat 1 lives in bank 1 on the south side and
leaves on group 1 in the lower half. The control units sit in the band
between the two rows of macros.

::

       west edge                 centre band                      east edge

   wr_req  --> ingress --+--> bank 0 (north row) --+--> local port  --> lp_wr
                         |    bank 1 (south row) --+--> mirror_tx   --> mtx0, mtx1
                         +--> entry header SRAM                       tx_fwd0, tx_fwd1
                         +--> scoreboard <-- commits ------------- lp_cm
   wr_cpl  <-------------------  scoreboard <-- acknowledges -- mirror_rx <-- mrx0, mrx1
   rd_req  --> read control --> read requests --------------+-> lp_rd, mirror_tx
   rd_rsp  <-- read control <-- read data --------------------- lp_rdat, mirror_rx
                   |
                   +--> rewrites into the write buffer

                      control registers (AXI4-Lite, south edge)

The main sizes follow from the line format and the link.

======================================== ============ ==============================================
Quantity                                 Value        Where it comes from
======================================== ============ ==============================================
line                                     576 bits     64 bytes of data plus 8 check bits per 64
beat                                     288 bits     half a line, four (72,64) words
line address                             46 bits      52-bit physical address over 64-byte lines
write buffer                             256 entries  252 for west writes, 4 held for rewrites
outstanding reads                        64           6-bit read index
read return buffer                       4 lines      one for each mirror read in flight, 2,304 flops
retry slots                              4            one rewrite entry each
local write identifier                   19 bits      tag 10, generation 1, entry 8
link identifier                          23 bits      tag 10, mirror epoch 4, generation 1, entry 8
mirror link                              2 x 45 lanes 36 data, 8 command, 1 clock per group and direction
frame                                    4 cycles     8 unit intervals of 500 ps, one line
sustained rate                           1 in 4       one mirrored write every 4 core cycles
======================================== ============ ==============================================

At full rate the block moves one line of 512 data bits every 4 ns, which is
128 Gbit/s of payload into each copy. That is exactly the capacity of the
mirror link, so the link sets the rate, and writes must go back to back on it
with no overhead frames.

Normal operation
----------------

Time is counted in core cycles. Cycle 0 is the cycle in which beat 0 of a
write is accepted at the west pins, and edge *n* is the rising ``core_clk``
edge that ends cycle *n* - 1 and starts cycle *n*.

A write through the block
~~~~~~~~~~~~~~~~~~~~~~~~~

As an example we follow a write of line address ``0x12_3456_7890`` with tag
``0x05``, arriving with mirroring on and the buffer idle, and the entry at the
allocation pointer (say entry 17) free.

========== =====================================================================
Edge       Action
========== =====================================================================
1          beat 0 in the ingress register, entry 17 allocated with both copies
           in its mask, generation toggled, write counted in ``write_accept_count``
2          beat 0 checked and corrected into the bank 0 write register, beat 1
           in the ingress register
3          bank 0 and the header (address and tag) written at entry 17, beat 1
           into the bank 1 write register
4          bank 1 written, bank 0 and the header read for the local port
5          beat 0 in the local port output register (on ``lp_wr`` in cycle 5),
           both banks and the header read for the mirror
6          the 576-bit line in the transmit frame register at the east edge
7          first unit interval of the write frame on the mirror pins
========== =====================================================================

Beat 0 is on ``lp_wr`` in cycle 5 and on the mirror pins in cycle 7. The
bench counts from the start of cycle 0, in which beat 0 is accepted at edge 1,
to the edge that transfers it on ``lp_wr``, which gives 6 (the limit is 6),
and to the start of the cycle of its frame's first unit interval on the
mirror pins, which gives 7 (the limit is 8), at every arrival phase. A frame can start on any core cycle, so the same holds
whatever the phase of the write against earlier frames. The mirror path keeps
one spare cycle for a register that placement may need, and the local path
none.

The local controller receives ``lp_wr_id = {0x05, generation, 17}`` with both
beats and later returns it on ``lp_cm``. The mirror controller receives the
link identifier ``{0x05, epoch, generation, 17}`` in the write frame header
and returns it in an acknowledge. Either may come first. The scoreboard marks
each copy committed, and when both are in it marks the entry done and loads
the completion register with the tag taken from the identifier of the commit
that finished it. When ``wr_cpl`` is accepted, entry 17 is free again.

A read through the block
~~~~~~~~~~~~~~~~~~~~~~~~

A read is accepted only when one of the 64 read indices is free. Its address
and tag go into the read scoreboard SRAMs, and the read captures
``write_accept_count``, which counts every write allocated before it. The
policy in ``CONTROL.read_policy`` picks the copy. Say it picks the local copy.
The read is held until the local path has sent every write counted before it
(the ordering rule below), and then goes out on ``lp_rd`` with its index as
``lp_rd_id``. The two beats come back on ``lp_rdat``, every word is checked,
the tag is read back from the read scoreboard, and the line goes west on
``rd_rsp`` with status 0. The index is then free.

A read steered to the mirror goes the same way, except that it also needs a
free slot in the read return buffer, which it reserves when it is sent. It
rides in a read frame, and the line comes back whole in a read data frame.
Mirror read data is written into the reserved slot in the cycle it arrives,
so the receive side never waits for ``rd_rsp_ready``.

Units and pipelines
-------------------

============================== ======================== ===================== =============
Unit                           Module                   Clock                 Planned cells
============================== ======================== ===================== =============
ingress and check              ``mwd_ingress``          core_clk              4,500
write buffer datapath          ``mwd_wbuf``             core_clk              3,500
commit scoreboard, completions ``mwd_scoreboard``       core_clk              7,000
local port                     ``mwd_local_port``       core_clk              3,000
mirror transmit                ``mwd_mirror_tx``        core_clk, tx branch   5,000
mirror receive, two groups     ``mwd_mirror_rx``        rx_fwd0, rx_fwd1,     13,000
                                                        core_clk
read steering and retry        ``mwd_read_ctrl``        core_clk              11,800
control registers, AXI4-Lite   ``mwd_csr``              cfg_clk, core_clk     3,000
cell wrappers                  ``mwd_sram_*``,          all                   500
                               ``mwd_sync``,
                               ``mwd_reset_sync``,
                               ``mwd_clock_gate``,
                               ``mwd_test_clock_mux``,
                               ``mwd_ddr_out``,
                               ``mwd_clock_buffer``
============================== ======================== ===================== =============

``mwd_clock_gate`` is the ASAP7 latch-based clock gate (``gated_clk`` follows
``clk`` while ``enable`` or ``test_enable`` is 1, sampled while ``clk`` is
low). No unit instantiates it.

The plan adds up to about 51,300 cells before scan, close to the estimate of
50,000. The one sizing parameter is the receive elastic depth
``RX_ELASTIC_DEPTH`` (6 to 12, 8 in the plan). One entry of
one group is 348 flip-flops, the 288 data bits and 60 header bits of a frame
(the four start flags are not stored, since they carry nothing once the frame
is found), plus its share of the read multiplexer. A trial synthesis of the
receiver in generic cells gave about 13,300 cells at depth 6 and 14,400 at
depth 8, so about 560 a step, but 22,000 at depth 12, where the read
multiplexers grow to 16 ways. The receiver is about 11% over its plan at
depth 8, mostly in the 5,568 entry flops and their 8:1 read multiplexers.

The first full-size synthesis (ASAP7 at the slow corner, depth 8) came out
far above the plan: 108,047 logic cells, 19,245 of them registers, and
14,981 um2 of cell area. The scoreboard alone is about 27,600 generic gates
against its plan of 7,000, and read control with its return buffer and
checkers about 21,000 against 11,800. The depth cannot bring the count near
50,000, so it is set to the minimum of 6, which saves about 1,800 cells.
The count is also above the ceiling of 100,000 cells in the locked limits,
and the scoreboard is the first place to look for the excess.

Ingress and check
~~~~~~~~~~~~~~~~~

Ingress registers each beat at the west pins and checks its four words in the
next cycle with the shared (72,64) checker. A single-bit error is corrected
and the check bits are regenerated, and the number of corrected words goes to
``INGRESS_CORRECTED``. A word with an uncorrectable error is stored and
forwarded as received, so both copies hold it poisoned, and the entry is
marked so that its completion carries status 2. Beat 0 takes the entry from
the allocator. ``wr_req_ready`` is a register, and it drops when the ring
entry at the allocation pointer is not free or when the bank that the next
beat must write is taken by a dispatch read.

Write buffer and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~~

Two dispatch pointers, one for the local path and one for the mirror path,
walk the ring in allocation order. The local path reads bank 0 for beat 0,
then bank 1 for beat 1, and the header for address and identifier, into the
local port output register, which holds each beat until ``lp_wr_ready``. The
mirror path reads both banks and the header in one cycle and hands the whole
line to ``mwd_mirror_tx`` straight from the SRAM outputs. This is the 576-bit
path across the block, and its timing is given under `Clocks and timing`_.

Mirror transmit
~~~~~~~~~~~~~~~

``mwd_mirror_tx`` holds one frame register, and write, read and training
frames pass through it one at a time. ``write_ready`` is a register. It is 1
when the link is up and not training, a credit is left after this cycle, no
read frame has priority, and the frame register will be free by edge *t* + 2
(the frame in it is in its last two cycles, or there is none). If it is 1 in
cycle *c* and the write path starts a dispatch, the banks are read at edge
*c* + 1, ``write_valid`` comes in cycle *c* + 1 with the SRAM outputs, the
frame register loads at edge *c* + 2, and the first unit interval is on the
pins in cycle *c* + 3. The write path ignores ``write_ready`` in the cycle
right after a dispatch. Frames go one every 4 cycles back to back.

The frame register and a 2-bit phase count feed the lane cells
(`Transmit branch and DDR lane cell`_) one cycle, two unit intervals, at a
time. The header CRC is computed in the frame's first cycle from the header
register, which works because of the lane mapping. CRC bit 12 leaves in the
second unit interval of the first cycle and goes straight from the CRC to
``second_q`` of its lane cell. CRC bits 0 to 4 leave in the first unit
interval of the last cycle and come from a register. Every one of these is a
full-cycle path into the lane cell, like any other lane input.

Read requests are taken into a buffer of eight (``mirror_read_ready`` is a
register) and packed, one to eight, into a read frame. A request accepted in
cycle *t* can go in a frame loaded at edge *t* + 3 at the earliest. The
arbitration between reads and writes is described under `Transmit order and
arbitration`_.

Mirror receive
~~~~~~~~~~~~~~

Each receive group captures its lanes at the pins, the first unit interval
on the rising edge of its own ``rx_fwd`` clock and the second on the falling
edge. On the next rising edge the pair is written as one 87-bit segment (88
bits less the start flag) straight into the elastic buffer entry at the write
pointer, and the frame start on command lane 7 decides which of the four
segments it is. The write pointer moves with the fourth segment.

The core side pops a pair in cycle *P* when both buffers hold a frame, reads
and checks the two entries in cycle *P* + 1 (pairing, sequence, CRC and type),
and at edge *P* + 2 registers everything it applies: up to seven acknowledges
to the scoreboard, credits to the transmitter, a whole line with its index,
epoch and status to read control, and the link state. The outputs are
registers and the valids are one-cycle pulses. A frame that fails any check
is not applied at all. From the first unit interval of an acknowledge frame
at the pins to ``ack_valid`` takes about 10 core cycles.

Read control
~~~~~~~~~~~~

``mwd_read_ctrl`` keeps the state of the 64 reads, steers them, enforces the
ordering rule, checks returned data, runs the four retry slots and drives the
rewrites. The address and west tag of each read (56 bits) live in two
``fakeram7_64x28`` macros, and everything else is in flip-flops. The read
return buffer (four lines) and the checkers for both sources make up most of
its cells. The return slots are shared by local lines and mirror
reservations: the mirror takes the highest free slot and the local path the
lowest, and they take turns on the last one.

The read scoreboard SRAMs do one access a cycle. A read costs a write at
acceptance, a tag read before its response, and an address read when it is
sent, unless it goes out straight from acceptance. That allows about one read
every 2 cycles with clear paths, and one every 3 when reads wait behind
writes. With clear paths a read accepted in cycle *c* is on ``lp_rd`` or
handed to the transmitter in cycle *c* + 4. Local read data at the pins in
cycle *t* gives the first response beat in cycle *t* + 8 at best, and a mirror
read data pulse in cycle *m* gives it in *m* + 6. No requirement bounds these
figures. ``rd_rsp`` carries one response every 2 cycles, its two beats back to
back while ``rd_rsp_ready`` stays high.

Control registers
~~~~~~~~~~~~~~~~~

``mwd_csr`` holds the AXI4-Lite port and the ``cfg_clk`` registers
(``IRQ_ENABLE``, ``AGE_PERIOD`` and the ``irq`` flop). CONTROL, the mirror
epoch, the link state, ``IRQ_STATUS``, ``LINK_FAIL_CAUSE`` and the counters are
``core_clk`` flip-flops, written by a strobe from the port. The two clocks are
2:1 synchronous with balanced trees, so there is no synchronizer between them.
A strobe that lasts one ``cfg_clk`` cycle is seen by two core edges, so the
core side acts on the first edge that sees it (``core_write``), and every
write acts exactly once. ``mwd_csr`` also
produces ``age_tick``, a pulse every ``AGE_PERIOD`` core cycles.

The port takes the write address and the write data independently.
``s_axil_awready`` and ``s_axil_wready`` are registers, low while their own
half is held, while a response is pending, or while the core is in reset. In
the ``cfg_clk`` cycle after both halves are held the write is done: the
``cfg_clk`` registers update, a one-cycle write strobe goes to the core side,
which acts on the first core edge that sees it, and ``s_axil_bvalid`` rises. A
read address accepted at one edge has its data and ``s_axil_rvalid`` at the
next. These choices complete the register rules of the interface:

* Byte strobes apply to every register. A counter is cleared only in the
  bytes whose strobe is set, and a write-one-to-clear bit only if its byte
  strobe is set.
* Writes to ``ID``, ``STATUS`` and the bits of ``LINK_CONTROL`` other than 0
  are ignored and answered OKAY. SLVERR is for byte addresses from 0x03C up
  in release 1.0 and from 0x040 up in release 1.1, with read data 0.
* A hardware event wins over a write-one-to-clear in the same cycle
  (``LINK_FAIL_CAUSE``, ``IRQ_STATUS``).
* ``AGE_PERIOD`` stores the larger of the written value and 16.
* ``mirror_epoch`` steps when a CONTROL write sets ``mirror_enable`` while it
  was 0, and a write that leaves it at 1 does not step it.
* ``link_retrain`` is a one-cycle pulse for each write of 1 to
  ``LINK_CONTROL[0]``. Events are registered for one cycle before they reach
  the counters and ``IRQ_STATUS``.

Release 1.1 adds the corrected-error threshold (functional ECO 1). CE_THRESHOLD
is a 16-bit ``core_clk`` register written from the strobe like CONTROL and
reset only by ``core_rst_n``. In the cycle that updates INGRESS_CORRECTED the
core side compares the count's base (the counter, or its cleared value when the
cycle writes it) and its next value with the threshold, all read from
registers, and keeps the result in one flop, ``ce_crossed``. IRQ_STATUS[3] is
set from that flop at the next edge, like the other bits from their registered
events, and IRQ_ENABLE[3] is a ``cfg_clk`` flop beside bits 2:0. A core reset
alone clears the threshold, ``ce_crossed`` and IRQ_STATUS[3], and a cfg reset
alone clears IRQ_ENABLE[3] only. The outcomes where a count, a counter clear,
a threshold write and a status clear meet are in *Conebill-MWD interface*,
section "Corrected-error threshold". The change adds 19 flops (the threshold,
``ce_crossed``, IRQ_STATUS[3] and IRQ_ENABLE[3]) and changes the next state of
19 (``s_axil_rdata[15:0]``, ``s_axil_bresp[1]``, ``s_axil_rresp[1]`` and
``irq``), all in ``mwd_csr``.

Memories
--------

============================== ====================== ===== ====================================
Role                           Macro                  Count Organisation
============================== ====================== ===== ====================================
bank 0 data (beat 0)           ``fakeram_256x64``     4     256 lines x 256 data bits
bank 0 check bits              ``fakeram7_256x32``    1     256 lines x 32 bits
bank 1 data (beat 1)           ``fakeram_256x64``     4     as bank 0
bank 1 check bits              ``fakeram7_256x32``    1     as bank 0
entry header                   ``fakeram_256x64``     1     line address 46 and tag 10, 8 spare
read scoreboard                ``fakeram7_64x28``     2     address[27:0] in one,
                                                            {tag, address[45:28]} in the other
============================== ====================== ===== ====================================

That is 9 + 2 + 2 = 13 macros with 7,198 um2 of area
(9 x 702.24 + 2 x 351.12 + 2 x 87.78). Each macro is single ported (one
read or one write a cycle) and sits behind a wrapper (``mwd_sram_256x64``,
``mwd_sram_256x32``, ``mwd_sram_64x28``) whose read data is valid in the
cycle after an enabled read. The kit ships no model of ``fakeram7_64x28``,
and its models of the other two OR a write into the word, so the project
keeps its own models in ``tb/macros/``, which replace the word on a write.
The Liberty views of all three are typical only, so every macro instance is
derated by 10% at both corners, and every figure that rests on them is an
estimate.

The header holds only what the local port and the link need to send the
line. The destination mask, the committed bits and the rewrite marking live
in the scoreboard flip-flops, because with them the header would need 65
bits in a 64-bit word.

Access schedule at full rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every line needs, in each data bank, one write, one read for the local port
and one read for the mirror, and in the header one write and two reads. That
is three accesses in every four cycles for each of the three arrays. At full
rate the lines arrive every 4 cycles and the pattern repeats with the line.
With the reference schedule above, the accesses of line *n* (beat 0 accepted
in cycle 4\ *n*) fall in these cycles modulo 4:

========== ================== ================== ================== ==================
Array      slot 0             slot 1             slot 2             slot 3
========== ================== ================== ================== ==================
bank 0     local read, n      mirror read, n     free               write, n + 1
bank 1     write, n           mirror read, n     local read, n      free
header     local read, n      mirror read, n     free               write, n + 1
========== ================== ================== ================== ==================

Slot *k* is the edge 4\ *n* + 4 + *k*, so the local read of bank 0 at edge 4
of line *n* is in slot 0, its mirror reads at edge 5 in slot 1, and the bank 0
write of line *n* + 1 at edge 4(*n* + 1) + 3 in slot 3. The header is written
together with bank 0. The local beat 1 read cannot share edge 5 with the
mirror read of bank 1, so it takes edge 6. This leaves one free cycle in four
in every array.

The free header cycle has a use. A completion normally takes its tag from the
commit that finished the entry. When the completion register is busy at that
moment, or when the entry finished without a commit (mirror disabled while it
waited), the tag is read from the header in a free cycle. At full rate that is
one read every 4 cycles, which is exactly the completion rate, so with
``wr_cpl_ready`` high a backlog of completions never grows while writes go on
at full rate, and it drains at one a cycle when they stop.

When the two paths are out of step (the local controller held
``lp_wr_ready`` low, say), the accesses no longer fall in fixed slots.
Dispatch reads then have priority over ingress writes, the mirror dispatch
over the local one, and the west channel stalls for a cycle when the bank
that its next beat must write is busy. The local path may read an entry once
bank 0 holds it, and the mirror path once both banks do. The
sum over one bank stays at most one access a cycle: with the mirror at one
line in four, ingress and a catching-up local port share the other three
cycles in four.

Entries and the scoreboard
--------------------------

Numbering
~~~~~~~~~

The 256 entries are numbered 0 to 255 and the number is visible at the ports
in ``lp_wr_id`` and in the link identifier. Entries 0 to 251 form a ring that
is allocated in strict circular order: the entry at the allocation pointer is
taken only when it is free, so allocation order is entry order, and the two
dispatch pointers simply walk the ring behind it. The price is that one slow
entry holds the allocation pointer when it comes round again, even if later
entries are free. Both paths send in order and commits return in about the
same order, so in practice entries free in ring order anyway.

Entries 252 to 255 are held back for rewrites, entry 252 + *s* for retry slot
*s*, so a rewrite never waits for a ring entry (a full buffer with a local
double-bit error would otherwise deadlock). A rewrite entry records the ring
position of the allocation pointer when it is allocated, and it is dispatched
on its path when that path's dispatch pointer reaches that position, before
the ring entry there. So the rewrite keeps its place in the per-path write
order, after every write allocated before it and before every write after it.

Entry state
~~~~~~~~~~~

Each entry has these flip-flops in the scoreboard:

==================== ===== =========================================================
Field                Bits  Meaning
==================== ===== =========================================================
valid                1     allocated
generation           1     toggled at each allocation, returned in the identifiers
mask                 2     local and mirror copies wanted
committed            2     local commit and mirror acknowledge seen
handed               1     handed to ``mwd_mirror_tx``
local only           1     mirror dropped, completion status 1
age                  1     set by an age tick while it waits for the mirror
poisoned             1     an uncorrectable word at ingress
rewrite              1     rewrite entry, no completion (entries 252 to 255)
done                 1     every copy in the mask committed, completion pending
position             8     ring position at allocation (rewrite entries only)
==================== ===== =========================================================

The line address and tag are in the header SRAM, and the line is in the two
banks at the same entry number.

Lifecycle
~~~~~~~~~

An entry goes through these steps:

#. It is allocated at the acceptance of beat 0 (or of the first rewrite
   beat). Its mask is both copies when ``mirror_enable`` is 1 at that moment,
   else the local copy only. A rewrite has only the failing copy.
#. Each dispatch pointer reaches it and sends it on that path, or skips it
   when its mask lacks that copy.
#. The commit (local) and acknowledge (mirror) arrive and set the committed
   bits.
#. When every copy in the mask has committed, the entry is done. A rewrite
   is freed at once. A normal write waits for its completion.
#. The completion is accepted on ``wr_cpl``, and only then is the entry free.

Because the entry stays allocated until step 5, the header and the identifier
cannot be reused while a completion for them is still pending, however long
``wr_cpl_ready`` is held low. The buffer simply fills, ``wr_req_ready`` stays
low, and nothing is lost.

Commits and acknowledges
~~~~~~~~~~~~~~~~~~~~~~~~

The scoreboard registers its inputs, then applies up to one local commit and
seven mirror acknowledges in one cycle. A mirror frame pair carries up to
seven acknowledges (three in the header and four in the data-lane words of an
acknowledge frame, two in a read data frame), and after the pointer
synchronization the receive side can pop frames on consecutive cycles. It must
apply each one in the cycle it is popped, because it never waits, so the
scoreboard takes all seven at once. For each, the entry number is decoded and
compared with the entry's generation, and for an acknowledge also the epoch
with the current ``mirror_epoch``. A mismatch, an entry that is not valid, or
an acknowledge for an entry with no mirror copy in its mask is dropped and
counted in ``COMMITS_DROPPED``. Two acknowledges for one entry in one cycle
are taken once, and the second counts as dropped.

The generation protects against a commit that arrives in the cycle its entry
is freed or reallocated. One bit is enough for local commits, because the
local controller commits each write exactly once and the entry waits for it.
It is not enough for the mirror, because an entry can complete without its
acknowledge (mirror disabled) and be reused twice before the acknowledge
comes. The 4-bit epoch covers that case (`Mirror disable and enable`_).

Completions
~~~~~~~~~~~

The completion register holds one completion. When an entry finishes and the
register is free, the tag comes from the identifier of the commit that
finished the entry, since both identifiers carry it. Of the inputs applied in
one cycle, the first acknowledge of the current epoch is the candidate, else
the local commit, and the candidate is checked against its entry again a cycle
later. Every other entry finished in the same cycle, and every entry that
finished while the register was busy or without a commit, is left done. A
search over the done entries (a priority encoder over 16 groups of 16, two
cycles deep) picks one, its tag is read from the header SRAM in a cycle that
neither path uses, and the register is loaded. The status is 2 when the
entry is poisoned, 1 when the mirror was dropped from its mask, and 0 when
both copies committed. The entry is freed when ``wr_cpl`` is accepted.

Ordering, retry and rewrite
---------------------------

Path order
~~~~~~~~~~

Each path issues writes in allocation order, which is ring order with the
rewrite entries at their recorded positions. A read is issued on a path only
after every write accepted before it has been issued on that path, and both
controllers return a read issued after a write to the same line with that
write's data. Together these give the outcomes in *Conebill-MWD interface*,
section "Ordering and outcomes".

The rule is kept with three wrapping 10-bit counts from the write path:
``write_accept_count`` (west writes allocated), ``local_write_count`` (of
those, how many the local path has sent, last beat accepted on ``lp_wr``, or
skipped) and ``mirror_write_count`` (how many the mirror path has handed to
``mwd_mirror_tx`` or skipped). A read captures ``write_accept_count`` when it
is accepted and may be sent on path *P* once

   (``P_count`` - ``captured``) mod 1024 < 512.

At most 252 west writes can be allocated and not yet sent on a path, so a
path count is never more than 252 behind a captured count, and the half range
of 512 tells "behind" from "reached" without ambiguity. Rewrites are not west
writes and are not counted.

Read control does not compare every waiting read with the counts. Each path
has a queue of four barriers, each holding a captured count. A read that has
to wait joins the newest barrier (a new one, or the newest raised to the
current count when all four are in use), and it is sent once its barrier has
left the queue. Raising a barrier only delays reads, so the rule still holds.
A read waits for the count as it was in its acceptance cycle. A retry waits for
the count of the cycle before its line address arrives from the read
scoreboard, and the rewrite cancel watch starts in that same cycle, so every
west write to the line is either ordered before the retry read or cancels the
rewrite. A read moved to the local path waits for the current count.

Steering
~~~~~~~~

The policy is in *Conebill-MWD interface*, section "Registers". The mirror is
used only while ``mirror_enable``, ``mirror_in_sync`` and ``link_up`` are all
1. A mirror read also needs a free slot of the read return buffer, reserved
when it is sent. Local read data can be held off by ``lp_rdat_ready``, but
mirror data cannot, hence the reserved slot.

Retry and rewrite
~~~~~~~~~~~~~~~~~

A read whose line has a non-zero syndrome in any word (or a mirror return
with status 1) is retried from the partner copy. It takes a free retry slot,
which holds its line address, and the slot's rewrite entry. The retry is
issued to the partner under the ordering rule with ``write_accept_count``
captured at retry time, so the partner's data includes every write accepted
before the retry.

If the partner's line is good, it goes west with status 1, and the line is
rewritten to the failing copy through the write buffer: two beats into the
slot's rewrite entry, with only the failing copy in its mask and no
completion. If the partner also fails, or the mirror is not usable for a retry
that needs it, the read goes west with status 2 and nothing is rewritten.

A retry counts as issued (in ``READ_RETRIES``) once its slot has fetched the
line address and the partner copy is usable. If the mirror is already not
usable when a failed local line is decided, that line goes west at once with
status 2. If it stops being usable after the failed line was dropped (a parked
read, a retry still waiting, or a retry at the mirror when ``mirror_enable``
falls), the local copy is read once more as a final read and returned with
status 2 whatever its check gives. A rewrite to the mirror copy is left out
if ``mirror_enable`` is low when the response starts.

A failing read that finds all four slots busy is marked "retry pending" in the
read scoreboard and started when a slot frees, before any newer failure takes
it. The return path never stalls
for a slot, so a fifth failing read cannot block the acknowledges behind it.

Rewrite cancel
~~~~~~~~~~~~~~

A west write to the same line that is allocated in or after the cycle in
which the retry captured its write count, and before the rewrite is
allocated, cancels the rewrite, and
``REWRITES_CANCELLED`` counts it. Such a write is ahead of the rewrite in the
failing path's order but was not seen by the partner read, so the rewrite
would put the older line over it on one copy only. The write reaches both
copies anyway, so dropping the rewrite loses nothing. A write allocated after
the rewrite follows it on both paths and needs no rule. Read control watches
``write_accept_valid`` and ``write_accept_addr`` against its four slot
addresses for this.

For example, a local read of line A fails and retry slot 1 issues a mirror
read of A, capturing count 40. A west write of A is allocated as the 41st
write while the mirror read is in flight. The mirror line is good and goes
west with status 1, but the rewrite of entry 253 is cancelled, because write
41 will put its own line in both copies.

Mirror disable and enable
-------------------------

Clearing ``mirror_enable`` takes effect at an entry boundary. The allocator
samples it at beat 0, so both beats of one write see the same value. Then:

* every write allocated from then on gets the local copy only and completes
  with status 1,
* entries not yet sent to the mirror drop the mirror from their mask, and the
  mirror dispatch pointer skips them (they count in ``mirror_write_count``),
* entries waiting only for the mirror acknowledge drop the mirror from their
  mask and are done at once with status 1, and their tags come from the
  header SRAM,
* reads outstanding at the mirror are handled as below.

Setting ``mirror_enable`` steps the 4-bit ``mirror_epoch``. Every link
identifier and every read request carries the epoch, and acknowledges and read
returns of another epoch are dropped. Reads go to the mirror again only after
software sets ``mirror_in_sync``, because lines written while mirroring was
off are stale in the mirror and still pass their check there. Clearing
``mirror_enable`` clears ``mirror_in_sync`` with it, so a later enable
cannot steer reads to the stale copy before software has copied the lines.

The case that the epoch exists for: entry 17 waits on a stalled mirror,
``mirror_enable`` is cleared and entry 17 completes with status 1, it is
reused twice (so its generation is back to the old value), mirroring is
turned on again, and the late acknowledge arrives. Its epoch is the old one,
so it is dropped instead of completing the new write as mirrored. The epoch
wraps after 16 enables. The mirror controller processes frames in order, so an
acknowledge held over 16 enables is not a case we cover.

Reads outstanding at the mirror when the mirror is lost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the mirror stops being usable with reads outstanding there, their data
may never come back, and waiting for it would hold their read indices and
return slots for ever. The rule has two parts.

* A read steered to the mirror but not yet sent goes to the local copy as
  soon as the mirror is not usable (``mirror_enable``, ``mirror_in_sync`` or
  ``link_up`` low), under the ordering rule.
* A read already sent to the mirror is reissued to the local copy once
  ``mirror_enable`` is low or ``link_up`` is low, and its return slot is
  released. A retry whose partner copy is the mirror then ends with status 2,
  because the local copy has already failed and there is no second copy to
  read. It becomes a final local read, and the local line goes west with
  status 2 and no rewrite.

A failed link ignores received frames, so a read at the mirror can never be
answered once the link has failed. With ``mirror_enable`` still 1, reads at
the mirror therefore go to the local copy at once, while the writes waiting
for the mirror keep waiting until software clears ``mirror_enable``. Read
requests that reach the transmitter while the link is down are discarded
there, and their reads are reissued the same way. A read request still in the
transmitter's buffer when ``mirror_enable`` clears with the link up can still
be sent. Its return is then dropped, and the read is answered from the local
copy.

A mirror return that arrives after its read was reissued must not land in a
slot that has since been given to another read. Read requests and read data
frames therefore carry the epoch and the read index, each return slot
records both when it is reserved, and read control drops a return whose
epoch or index matches no slot with a read outstanding at the mirror, or that
arrives while ``mirror_enable`` or ``link_up`` is low. After a link failure, software must
clear ``mirror_enable`` before the retrain and set it again after, which steps
the epoch, so that a late return from before the failure is dropped even if
its index has been reused. A retrain with ``mirror_enable`` left at 1 does not
step the epoch, and the mirror controller would then have to drop what it
held before the retrain.

Mirror link
-----------

The bit-level formats (lane mapping, header fields, CRC, frame types and
payloads) are tabled in *Conebill-MWD interface*, section "Mirror link frames".
This section explains why the frame is built as it is.

Capacity
~~~~~~~~

A frame is 4 core cycles, 8 unit intervals, on both groups in lockstep, and
it can start on any core cycle. Command lane 7 carries a start flag in the
first unit interval of every cycle, set only in a frame's first cycle, so a
receiver can find the frame start in any cycle and there is no frame grid. A
lone write therefore waits for no frame slot. With a fixed 4-cycle grid, a
write accepted two cycles after a frame boundary would leave 10 cycles after
it arrived.

Per group, a frame carries 36 x 8 = 288 data bits, exactly one beat with its
check bits, and 8 x 8 - 4 = 60 header bits, the 4 being the start flags. Group
0 carries beat 0 and group 1 beat 1 of the same line, so one frame carries one
line, and one line every 4 cycles is exactly the link's capacity. The two
header halves form one 120-bit header of type (3 bits), two sequence numbers
(4 bits each), 93 payload bits and a CRC-16. The CRC is checked after the two
halves are paired, so one CRC covers both groups.

============== ================================== ==================
Frame          Payload used                       Room (of 93 bits)
============== ================================== ==================
write          46 address + 23 identifier = 69    24 spare
acknowledge    3 x 24 acknowledges + 4 credits    17 spare
read data      6 + 2 + 4 + 2 x 24 + 4 = 64        29 spare
read           4-bit count                        requests ride in
                                                  the data lanes
============== ================================== ==================

A read request (address 46, index 6, epoch 4) is 56 bits. In the header it
would take a whole frame for one read, so read requests ride in the data
lanes of a read frame instead, one in each (72,64) word and protected by its
code, up to eight a frame. An acknowledge frame carries three acknowledges in its header and
four more in the (72,64) words of group 0's data lanes, seven in all, and a
read data frame carries two in its header. At full rate the block sends one
write every 4 cycles and the mirror can return up to seven acknowledges in
the same time, so acknowledges never limit the rate.

Credits
~~~~~~~

Every write or read frame takes a credit, and the mirror controller returns
them in the credits field of its frames. Training frames take none. The
counter is 4 bits and saturates at 15, so at most 15 frames are in flight,
and it is cleared whenever the link is not up. At one frame every 4 cycles, 15 credits cover a loop of
60 core cycles from the first unit interval of a frame to the arrival of its
credit in the core, with both link crossings and both elastic buffers
inside. A mirror controller that returns credits more slowly lowers the
write rate in proportion.

Transmit order and arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writes and read frames share the transmitter. A read frame loads only in a
cycle in which ``write_ready`` and ``write_valid`` are both 0, with the frame
register free and a credit left. So no write dispatched earlier can be behind
it, which keeps the ordering rule on the mirror path (every write handed over
before a read leaves before it). To keep reads from starving behind
back-to-back writes, read priority holds ``write_ready`` low while reads are
waiting and either four write frames have loaded since the last read frame or
no write frame is in the register or on its way. Under mixed traffic the
write rate can therefore fall to four lines in five frames.

Link states and training
~~~~~~~~~~~~~~~~~~~~~~~~

The link controller in ``mwd_mirror_rx`` has four states:

========== ================================================================
State      What happens
========== ================================================================
reset      4 core cycles after a core reset or a ``LINK_CONTROL.retrain``
           write. The transmitter is idle and both buffers are drained.
training   training frames are sent back to back, and received ones are
           counted
up         write, read and acknowledge frames flow, received training
           frames are checked and ignored
failed     no frame is started (the one on the lanes is finished), both
           buffers are drained, received frames are ignored
========== ================================================================

``STATUS.link_training`` is 1 in the reset and training states. The
transmit sequence number restarts at 0 with every training.

Both ends send training frames until each has seen the other's. A good
training frame has type 3, a good CRC, equal sequence numbers in the two
groups and the right pattern on both. It extends the run of good frames if
its sequence number is the expected one, and a run may start at any sequence
number. Any other frame clears the run. The block sets the trained bit in the
frames it sends once its run reaches four, and the link is up at the next
good, consecutive training frame that carries the trained bit. Only then are
credits granted and write or read frames sent, so nothing is sent before both
groups and their pairing have been checked.

While training, a frame error only clears the run. A core reset or a drain can
leave a frame of the far end whole in one group and not at all in the other.
Each group's buffer then holds the far end's frames from some frame on, and
the group that started earlier holds one frame more, with the lone frame at
its head. So if the two buffer heads hold different sequence numbers, the head
of the group that holds more frames is popped and dropped. While both hold as
many, nothing is popped, and the next frame to arrive (at most a cycle later
in the other group) tells which group is ahead. The sequence numbers cannot
tell it, because the far end numbers its training frames from 0 again once it
sees ours, and may answer at once. For example, with a stale acknowledge
numbered 4 in group 1 and the far end's first training frame numbered 0 in
both groups, group 1 holds two frames and group 0 one, so the acknowledge is
dropped and the training frames pair. If both buffers still hold as many
frames with different heads two cycles later, neither holds a lone frame, and
the heads differ through a frame fault, such as a bit error on a sequence
lane. The two heads are then popped as a pair, which fails its check and
clears the run. A frame that waits in one group's buffer for 16 cycles while
the other buffer is empty is dropped too, because the far end may send nothing
until it sees our training frames. A lone frame whose sequence number equals
that of the far end's next frame pairs with it, the pair fails its check, and
the groups realign one frame later, so training then takes one training frame
more. Once the link is up, a sequence mismatch or 16 cycles of unequal
occupancy fail the link. If the link is not up 4,096 cycles after the reset
state began, training has failed.

A retrain needs nothing from the ``rx_fwd`` clocks. The receive domains are
never reset by it, and the failed and reset states drain both buffers from
the core side, one entry per group a cycle, by moving the read pointer. With
one clock stopped a retrain therefore works, and then fails again on silence.

Failure detection
~~~~~~~~~~~~~~~~~

The causes are listed in *Conebill-MWD interface*, section "Link bring-up,
credits and failure", with their bits in ``LINK_FAIL_CAUSE``. They fall into
four kinds:

* Frame faults: a bad CRC, a type that the block does not receive (anything
  but 3, 4 and 5, so types 1 and 2 as well), a sequence number that differs
  between the groups or from the expected one, or an uncorrectable acknowledge
  word. A correctable acknowledge word is corrected and applied. Frame faults
  fail the link only once it is up.
* A group that stops: an elastic buffer overflow, the two groups' occupancies
  differing for 16 consecutive core cycles while the link is up (one group
  silent while the other delivers), or differing by more than two. The last
  two are both cause 5 (silence). A stopped ``rx_fwd1`` is caught this way. Without it group 0 would lap
  its buffer, no pair would complete, the 256 entries would fill in about
  1 us and the west channel would stall with no status.
* A silent far end: a lost transmit frame, or a companion die that goes
  silent on both groups. Neither group is then more silent than the other,
  and an idle mirror controller legitimately sends nothing, so the checks
  above see nothing wrong. An age sweep covers it. Each entry waiting for
  the mirror (the mirror in its mask and no acknowledge yet) and each
  reserved return slot, which is a read outstanding at the mirror, has one
  age bit. A request ages only once the mirror controller has it: an entry
  from the dispatch of its write frame, which the transmitter takes only with
  a credit, and a read from the start of the read frame that carries its
  request. At every ``age_tick`` (once per ``AGE_PERIOD`` core cycles) the
  bit is set if the request is still waiting, and a bit already set means
  the request has seen two ticks. The write path then pulses
  ``write_timeout`` or read control ``mirror_read_timeout``, and the link is
  marked failed with cause ``age`` and the interrupt. A request is caught
  between one and two age periods after its frame was sent, 4,096 to 8,192
  cycles at the reset value. The write age bits are cleared while the link is
  not up, so a slow training is not taken for a silent far end.
* A far end that stops returning credits: a companion die that goes silent
  while it owes the block every credit receives no frame, so no request
  ages. The transmitter ages the wait for a credit as a request of its own.
  A request waits for a credit when the transmitter holds none and a write or
  rewrite waits in the scoreboard for its frame (``write_waiting``) or a read
  request waits in the transmitter's read buffer. The start of a wait counts
  like an arriving credit. At every ``age_tick`` at which a request waits for
  a credit, and no credit has arrived and no wait has begun since the
  previous tick, a count goes up. An arriving credit, the start of a wait, or
  a tick at which nothing waits for one clears it. The third such tick in a
  row pulses ``credit_timeout`` and fails the link with cause ``age``. A
  credit or a wait's start in the cycle of a tick counts for that tick and
  the next. While requests wait, the failing tick comes at the latest four
  age periods after the later of the last credit's arrival and the start of
  the wait (16,384 cycles at the reset value), and ``LINK_FAIL_CAUSE`` is set
  three ``core_clk`` edges after the edge that ends the tick's cycle. So,
  counted in edges from the later of the edge that takes the last credit and
  the edge that ends the wait's first cycle, the cause is set within
  4 x ``AGE_PERIOD`` + 3 edges. A wait never fails the link if no gap of more
  than three age periods opens between its start, the credits that arrive
  during it and the next credit, so a mirror controller that returns credits
  slowly but steadily lowers the rate and does not fail it, also when a
  burst finds the block idle. A gap between three and four periods may fail
  it, depending on where the ticks fall. The count is cleared while the link
  is not up.

The causes are reported in the cycle the link goes from training or up to
failed, several bits together if they coincide, and not again while it is
failed. Any cause sets ``IRQ_STATUS[0]``. A failed link sends no frames and
ignores received ones. Writes waiting for the mirror keep waiting, so the
buffer fills and the west channel stalls until software clears
``mirror_enable``, which completes them with status 1. Reads at the mirror go
to the local copy, and read requests that reach the transmitter while the link
is not up are accepted and discarded, so the read channel never stalls behind
a failed link.

Elastic buffers
---------------

Each receive group writes every frame into its elastic buffer in its own
``rx_fwd`` domain, and the core reads it. The two sides have the same nominal
frequency and an unknown, drifting phase. The reader can pop a frame every
cycle and the writer writes one every four, so the buffer never fills because
of a frequency offset, and its depth only has to cover the pointer
synchronization and the pairing of the two groups.

How deep it must be
~~~~~~~~~~~~~~~~~~~

From the writer's side an entry is in use from the edge that commits its last
segment until the read pointer, handed back through the synchronizer, has
passed it. That loop is:

======================================================= ===================
Step                                                    Core cycles, about
======================================================= ===================
write pointer and its Gray code registered              0 (same edge)
phase of ``core_clk`` against ``rx_fwd``                up to 1
two-stage synchronizer into the core, decode register   3
pop                                                     1
read pointer handed back, one cycle late                1
phase, two-stage synchronizer, decode register          up to 4
======================================================= ===================

That is about 10 cycles, two and a half frame times. So when a frame starts,
the writer can see the three frames written 4, 8 and 12 cycles earlier as
still in use. This is the "about three frames" that the buffer needs in
steady state, whatever the phase and drift of the two clocks.

The pairing check lets the two groups be up to two frames apart before it
fails the link, and the group that is ahead keeps those two frames while it
waits for its partner. The worst legal case is then five frames in use when a
new one starts, so the new one needs a sixth entry. The smallest accepted
depth of 6, which the design uses, is therefore just enough, and a depth of 8
would keep two entries spare. A group that stops is caught by the pairing
check (three frames apart) before its partner's buffer can fill, so from the
pins an overflow is reached only with ``rx_fwd`` clocks far faster than
``core_clk``. A frame that finds the buffer full at its first segment is dropped and
flips an overflow toggle. The core side sees the toggle through its own
synchronizer, turns each change into an event, and ``LINK_FAIL_CAUSE`` keeps
it, so nothing sticky lives in the ``rx_fwd`` domain.

Gray pointers
~~~~~~~~~~~~~

Each pointer crosses in Gray code through a two-stage ``mwd_sync``, so the
other side sees either the old or the new value, never a mix, and decodes it
into a register before it compares. A pointer counts through 2 x depth codes,
one lap more than the entries, so that full and empty differ. For a depth of
8 this is the plain 4-bit reflected Gray code. For any depth *D* the pointer
uses the middle 2\ *D* codes of the reflected Gray code *g* of
*k* = ceil(log2(2\ *D*)) bits, from g(2\ :sup:`k-1` - *D*) to
g(2\ :sup:`k-1` + *D* - 1). The reflected code is symmetric about its
middle (g(2\ :sup:`k-1` + *i*) is g(2\ :sup:`k-1` - 1 - *i*) with the top bit
inverted), so the last code and the first differ in the top bit only, the
sequence is cyclic, and every step changes exactly one bit. Encoding adds
the offset 2\ :sup:`k-1` - *D* before the usual conversion, and decoding
subtracts it after.

===== ====== ==== ==================================
Depth Codes  Bits Reflected code indices used
===== ====== ==== ==================================
6     12     4    2 to 13
7     14     4    1 to 14
8     16     4    0 to 15
9     18     5    7 to 24
10    20     5    6 to 25
11    22     5    5 to 26
12    24     5    4 to 27
===== ====== ==== ==================================

For depth 6, for example, the pointer runs through 0011, 0010, 0110, 0111,
0101, 0100, 1100, 1101, 1111, 1110, 1010, 1011 and back to 0011.

Clocks and timing
-----------------

=========================== ============================ ======== ======================================
Clock                       Source                       Period   Domain
=========================== ============================ ======== ======================================
``core_clk``                west pin, chipset tree       1.0 ns   everything but the two below
``cfg_clk``                 south pin, same source,      2.0 ns   ``mwd_csr`` port side and the
                            2:1 synchronous                       AXI4-Lite port
``tx_fwd0``, ``tx_fwd1``    generated from ``core_clk``  1.0 ns   forwarded clocks, on the output
                            on the output ports                   ports of the same names
``rx_fwd0``, ``rx_fwd1``    east input pins              1.0 ns   capture, deserializer and elastic
                                                                  buffer write side of each group
=========================== ============================ ======== ======================================

``core_clk`` and ``cfg_clk`` are timed together, with no synchronizer
between them, and the ``cfg_clk`` tree is balanced to the mean arrival of
``core_clk``. Their rising edges must be aligned at the block pins within
40 ps either way. The func constraints add this skew to the uncertainty of
every path between the two domains, in both directions and for setup and
hold, so that a chip meeting the budget keeps the timing that sign-off
checked (for example the write strobe into ``write_strobe_seen``, whose hold
would fail with an early ``cfg_clk``). ``rx_fwd0`` and ``rx_fwd1`` are asynchronous to ``core_clk``
and to each other. They cross to ``core_clk`` only through the elastic
buffer pointers, the link status synchronizers and the reset synchronizers.
Each such crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at
most one period with the hold check cut. In scan shift every clock is
``core_clk`` at 100 MHz (`Modes and scan`_).

The ``core_clk`` tree has a trunk from the west pin along the centre band,
with the SRAM clock pins hung on the register tree after clock tree synthesis.
Its insertion is at most 350 ps and its skew at most 80 ps. Each ``rx_fwd``
clock goes through its test clock mux at the pin and then to a short tree for
the 88 capture flops of its group (insertion at most 120 ps, skew at most
25 ps), with a second branch for the rest of the domain.

Transmit branch and DDR lane cell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every transmit lane, the forwarded clock included, is the same toggle cell,
``mwd_ddr_out``. Two flops on the transmit branch hold the lane state, and the
pin is their XOR:

================ ============== =================================== ==========================
Signal           Clock          Next value                          Cell after the flow
================ ============== =================================== ==========================
``second_q``     ``core_clk``   ``second``                          ``SDFH`` as synthesis
                 rising edge                                        sizes it
``rise_q``       branch, rising ``first ^ fall_q``                  ``SDFHx4`` SL
``fall_q``       branch,        ``second_q ^ rise_q``               ``SDFLx4`` SL
                 falling
pin              none           ``rise_q ^ fall_q`` (``u_pin``)     ``XOR2x2`` SL at the pin
================ ============== =================================== ==========================

After a rising edge the pin is ``first ^ fall_q ^ fall_q = first``, and after
a falling edge it is ``second_q``. Each branch edge changes one flop only, so
one input of ``u_pin`` moves at a time and the single XOR cell cannot glitch.
A flop toggles only where its pin must change. For example, a lane at 0 that
sends 1, 1 in one cycle and 1, 0 in the next toggles ``rise_q`` at the first
rising edge, leaves ``fall_q`` alone at the falling edge and ``rise_q`` at the
next rising edge, and toggles ``fall_q`` at the last falling edge.

The pair of a cycle reaches the pins as it did with the previous cell.
``first`` and ``second`` come from the pair register loaded at edge *k*, and
the pin shows them in the cycle that starts at edge *k* + 1. Every input of
the cell is a full-cycle ``core_clk`` path, and the half-cycle paths lie
inside the cell (``second_q`` to ``fall_q``, and between the two lane flops).
After clock tree synthesis of run r06 they keep at least 294 ps of setup and
71 ps of hold slack at SS, and 373 ps and 27 ps at FF.

The forwarded clock lanes have ``first`` = 1 and ``second`` = 0, so
``rise_q`` takes ``~fall_q`` and ``fall_q`` takes ``rise_q``, and synthesis
removes their constant ``second_q``. The clock pin is high after every rising
edge and low after every falling one, from the first cycle on, through the
same cells and arcs as a data lane. Its pin carries the same 5 fF as a data
pin, because both go to the same PHY driver type, so nothing in the cell
differs.

The lane flops have no reset. The pin is right after every edge whatever the
flops held before, so the silicon needs none, and a reset would do harm. A
constant held on the flops stops the forwarded clocks for the whole core
reset, and clearing a lane whose flops both hold 1 passes through a state
where they differ, which sends one stray unit interval of 1 on entry. A
four-state simulation, on the other hand, keeps an unknown lane state for
ever, because X ^ X is X, and any X that reaches ``first`` or ``second``
before the reset stays in the lane. A four-state simulation must therefore
give the 180 lane flops a start value once the pair registers are out of
reset, which stands for any of the start states that the silicon can have.
The two-state benches and the gate-level runs from random starts cover the
same point.

The flops are scan flops like every other flop. Synthesis maps them as
``DFFHQN``/``DFFLQN``, the flow replaces them by ``SDFH``/``SDFL`` and then
by the x4 size (the Q-output ``DFFHQx4`` has no scan twin). The scan link from
each lane flop goes through a ``BUFx2`` beside it, so that every ``QN`` net
that feeds a pin XOR carries the same small load whatever the chain order.
``flow/east_edge.tcl`` makes these two buffers itself and places them in the
lane's row, each beside its flop, held at ``BUFx2``; the scan stitching only
connects their outputs. Up to run r11 the stitching made them on the flop's
own spot and left them to the legalizer, which moved them 3 to 19 um away (8
um at the median). In r11 the rising flops' ``QN`` nets of group 0 then
carried 4.4 to 7.0 fF, the lanes' setup margins at SS fell as the load rose
(+4.0 ps at 4.4 fF, -0.9 ps at 6.9 fF), and ``mtx0_cmd[1]`` and
``mtx0_data[30]``, with the heaviest nets, missed the window by up to 0.9 ps.
With the buffers in the row (trial r11-link) every lane's setup and hold
margins add up to 6.2 to 7.6 ps at SS on the clock tree database, against 5.1
to 6.6 ps without.

Each ``QN`` net has a fourth load, the ``XOR2x1`` in front of the other flop
of the lane. Up to run r12 these gates were placed one by one in the nearest
free spot beside the lane rows (a clock lane's by the legalizer), 0.9 to 9.3
um from their flops (3.5 um at the median). In r12 the ``QN`` nets then
spanned 2.5 to 11.0 um (5.3 um at the median), and the three late lanes at SS
(``mtx0_data[2]`` at both edges, ``mtx1_cmd[6]`` falling, up to 0.7 ps
late) were those whose nets spanned the most, 7.4 to 11.0 um; every other
lane met the window. Both gates now stand in the lane's row as well, between
the rising flop's link buffer and the falling flop, so every rising ``QN`` net
spans 2.7 um and every falling one 5.55 um in all 90 lanes (trial r12-gates,
clock tree database), and on the trial's routed database every transmit row
is within the window at SS and FF (worst setup +0.9 ps at SS). Run r13, the
first ``make signoff`` with them, met the window at sign-off with +0.61 ps of
setup and +2.8 ps of hold at SS, and +11.8 and +13.3 ps at FF; the release
run r14 repeated those figures exactly.

``flow/east_edge.tcl`` places every lane as the same row of eight cells at
its pin: the output buffer ``u_pin_out``, ``u_pin``, the rising flop, its scan
link buffer, the gates in front of the falling and of the rising flop, the
falling flop and its scan link buffer. It fixes them there (a clock lane's two
gates, made later by ``flow/lane_loads.tcl``, go into spots kept for them) and
puts ``second_q`` beside the row. It also moves ``u_pin`` from
the inverters that synthesis puts after each ``QN`` onto the ``QN`` outputs
themselves, which leaves the function as it was and takes an inverter out of
the window. ``u_pin`` takes the rising flop on its B input and drives only the
buffer, a ``BUFx6f`` SL, the same cell in all 90 lanes, the two clock lanes
included. The buffer is the lane's port buffer, which sign-off asks for at
every switching port. Runs r09 and r10 left it out to shorten the lane, and
r10's sign-off failed that check on 90 ports. The transmit pins stand
0.288 um apart (every sixth M4 track), close to the 0.27 um row pitch, so
that every lane row lies within about 0.4 um of its pin and the pin wires
match.

The branch is a hand-placed chain from the ``core_clk`` pin, separate from the
tree, with ten ``BUFx12f`` L-VT repeaters along the centre band. At the end of
it each group has two ``BUFx24`` SL drivers side by side beside its lanes, one
for the 45 rising-edge lane flops and one for the 45 falling-edge ones. A lane
is only compared with its forwarded clock at the same edge, so both flops of
each comparison hang on the same driver, and the timer credits the whole
branch down to that driver's output. A separate buffer per lane, tried in run
r08, added about 18 ps that no lane shares with its clock, and a single driver
for all 90 flops of a group (run r07) gave 71 ps of clock slew at TT. The lane
flops are ``core_clk`` registers, and they sit on port paths, so they must
stay inside the 80 ps skew of the tree and near its mean arrival. The branch
is padded with repeaters for that reason, not to meet the window, which does
not depend on its length (see below). ``u_pin`` and the output buffer are held (dont_touch). Holding the
lane flops and the gates in front of them as well stopped repair_design
(RSZ-3006, a held cell among the loads of a net it buffered), so they are left
to the flow, and the per-lane report shows any lane that a repair changed.

Synthesis reduces the forwarded clock lane's next-state logic to a wire and
an inverter, because its inputs are constant. Its ``QN`` nets then carry less
than a data lane's, where each ``QN`` also drives the ``XOR2x1`` in front of
the other flop, and on trial r08 the clock lane switched about 2 ps early at
SS against lanes laid out alike. ``flow/lane_loads.tcl`` gives each clock lane
the data lanes' two gates instead, with their free input tied (``XOR2x1`` with
0 passes ``QN`` to the rising flop, with 1 inverts it for the falling flop), so
that every ``QN`` net of the 90 lanes drives the same cells.

Transmit window
~~~~~~~~~~~~~~~

At the pins every lane must change within 35 ps of its group's forwarded
clock on both edges. The check compares data and forwarded clock at the same
edge (multicycle 0 for setup, -1 for hold, against the pin), so the jitter of
the source is common to both, and each side takes the same-edge uncertainty of
8 ps. The 30 ps setup uncertainty belongs to paths to the next edge. Charged
here, it would leave 35 - 30 - 10 (derate, see below) = -5 ps before any
mismatch, and no layout could pass. The locked limits give the forwarded clocks 8 ps on both sides for
this reason.

The forwarded clocks are generated clocks on their pins, written with
``-edges {1 2 3}`` from ``core_clk``. That is the same waveform as
``-divide_by 1``, but the timer then traces the rising edge of ``tx_fwdN``
through the rising-edge lane flop, and the falling edge through the falling
one, and it credits the whole path that a lane and its clock share, from the
``core_clk`` pin to the group driver (a credit of about 44 ps at SS and 26 ps
at FF, the late less the early arrival at the driver's output).
With ``-divide_by 1`` it gives no credit and takes the rising clock edge from
the falling flop, through the XOR. On the same database of run r06 the worst
margin at SS is then -61 ps instead of -2.7 ps.

What is left uncredited is the part that each lane owns: the wire from its
edge's group driver to the flop, the flop, ``u_pin``, the output buffer and
the wire to the pin, about *D* = 100 ps at SS (on the clock tree database of
trial r11-cts, 115 ps late on ``mtx0_data[14]`` at the falling edge and 91 ps
early on ``tx_fwd0``; without the buffer, on r10's clock tree database, 107
and 81 ps). The buffer adds about 17 ps to each lane, and ``u_pin`` gets
about 8 ps faster, because it drives 1.2 fF instead of the pin's 5 fF. Two
effects act on *D*, early on one path and late on the other:

* the 5% derate, which costs 0.1 *D*,
* the Liberty capacitance range of every ASAP7 input pin, whose low end is
  about 75% of the high end. The timer takes the low end on early paths and
  the high end on late ones.

The budget at SS for everything else is

   35 - 8 (uncertainty) - 0.1 x 100 (derate) = 17 ps

and it must hold the capacitance ranges on *D*, the wires and placement of
each lane, and the arcs of the cells. The last term is the largest. A data
lane can take any of the four arcs of its cell at an edge (the flop's ``QN``
rising or falling, the pin rising or falling), while the clock lane's pin
always rises at the rising edge and falls at the falling one, and its flops
alternate between the two ``QN`` directions. The four arcs of the
``XOR2x2`` SL spread over about 12 ps at SS whether it drives the pin or the
buffer (the output buffer's rise and fall differ by about 1 ps), and the
``SDFLx4`` ``QN`` falls about 10 ps slower than it rises, so a data lane that
rises at a falling edge arrives after its clock even where the two are laid
out alike.

We judge each structure by the smallest sum of setup and hold margin over
the lanes, because that sum does not depend on where the clock lane stands
within its group, and then by the spread of the lanes against their clock.
On the clock tree database of trial r08 (placement parasitics, SS) the
structures gave:

=============================================== ========= ======= =======
Structure                                       Smallest  Worst   Worst
                                                sum       setup   hold
=============================================== ========= ======= =======
one ``BUFx24`` per group, ``XOR2x2`` and        1.4 ps    -5.1 ps +0.9 ps
``BUFx4f`` at the pin (run r07)
a ``BUFx2`` clock buffer per lane, ``XOR2x2``   -1.7 ps   -7.4 ps -3.1 ps
alone (trial r08)
one driver per group, ``XOR2x2`` alone          2.3 ps    -4.9 ps -2.4 ps
one ``BUFx24`` per group and edge, ``XOR2x2``   6.1 ps    -2.7 ps -0.4 ps
alone
=============================================== ========= ======= =======

The last row is the branch of the structure above, without the output
buffer. The buffer's cost was measured on the clock tree databases of the
same flow with and without it (placement parasitics, SS; the smallest sum
of each group and edge):

=============================================== ========= ======= =======
Lane at the pin                                 Smallest  Worst   Worst
                                                sum       setup   hold
=============================================== ========= ======= =======
``XOR2x2`` alone (run r10's clock tree          8.9 ps    -0.1 ps +3.5 ps
database)
``XOR2x2`` and ``BUFx6f`` (trial r11-cts, the   5.1 ps    +0.8 ps +0.4 ps
structure above)
=============================================== ========= ======= =======

The buffer costs about 4 ps of every lane's sum: it adds its own derate and
capacitance range twice, once on the data lane and once on the clock lane.
On that database the worst lane meets the window with less than a
picosecond to spare. The lanes still spread over about 5 ps
against their clock within a group and edge, from their position along the
group net, their pin wire and the loads on their ``QN`` nets. With the
buffer, the worst setup and the worst hold margin are both at group 0's
rising edge on placement parasitics. At FF every lane keeps at least 12 ps
there. The routed figures are in the run records, and the per-lane
report (``handoff/mwd_lanes.csv``) gives every lane at SS and FF.

Receive window
~~~~~~~~~~~~~~

Each receive lane is valid from 110 ps before to 110 ps after each forwarded
clock edge at the pins (centre aligned). In the SDC this is an input delay of
110 ps (min) and 390 ps (max) against the opposite edge, on both edges. With
data and clock paths of about 100 ps each inside the block:

* setup keeps about 110 - 30 (uncertainty) - 25 (flop setup) - 10 (5% derate
  on both paths) = 45 ps,
* hold keeps about 110 - 8 (uncertainty) - 10 (derate) less the flop's hold
  time, about 80 ps.

A data path that is slower than its clock by Δ moves Δ from setup to hold, so
the data path from pin to capture flop must track the clock insertion within
about 40 ps (the setup side binds). The capture flops are therefore placed
right at their pins, and the 25 ps skew limit of the capture tree is part of
that 40 ps.

Core paths to the east and from the west
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The longest core path is the mirror read, from the bank macros to the frame
register at the east edge. The macro's clock-to-output is 218 ps in its
typical Liberty view, 240 ps with the 10% derate. About 100 um of buffered wire
follows, with the fanout of 576 bits to both east destinations, then setup
and the 30 ps uncertainty. The path is about 450 ps in all, under half of the
1,000 ps period. The local read (bank to local port output register) is the
same path with a shorter wire.

The west inputs have 450 ps outside the block, which leaves about 520 ps
after the 30 ps uncertainty for the input buffer, the wire and the setup of
the first register, so that register sits beside its pin. The outputs are the
same, and the local port's 400 ps and the AXI4-Lite port's 1.0 ns of its
2.0 ns leave more. The budgets count from the mean clock arrival at the
registers.

Resets
------

There are two reset pins, both active low. Each is synchronized into its own
domain by a chain of flops, and the core and cfg logic are reset synchronously at a
clock edge. An asynchronous edge there would reach the other, synchronous
domain mid-cycle, and the ASAP7 scan flops have no asynchronous reset anyway.
Only the ``rx_fwd`` domains take ``core_rst_n`` asynchronously, through
``mwd_reset_sync`` (asynchronous assert, two-stage synchronous release),
because their clocks may be stopped.

The minimum lengths are 16 ``core_clk`` cycles for ``core_rst_n`` and 8
``cfg_clk`` cycles for ``cfg_rst_n``, with the clocks running. Each covers the
longest chain that the reset must clear, with margin. For the core reset that
chain ends in the receive domains, which must see the reset pointers of the
core side before they are released:

============================================================== ============
Step of the core reset                                         Core cycles
============================================================== ============
synchronizer (four stages)                                     4
one more edge for a metastable first stage                     1
reset edge of the core logic, core-side elastic pointers       1
included
those pointers through the two-stage synchronizers into the    3
``rx_fwd`` domains, with up to one cycle of phase
============================================================== ============

That is 9 cycles, against the minimum of 16. The port side stops taking
writes before the core logic is reset (`AXI4-Lite writes during a core
reset`_), and the receive domains are held in reset asynchronously throughout
and released two ``rx_fwd`` edges after the pin rises. For the cfg reset the
chain is the synchronizer with a metastable stage (3 ``cfg_clk`` cycles) and
the reset edge (1), so 4 cycles, against the minimum of 8. The port needs no more, because a handshake in flight
is simply cleared.

What each reset does alone is given in *Conebill-MWD interface*, section
"Resets". In short, a core reset alone clears everything that carries traffic
and retrains the link, and a cfg reset alone clears only the AXI4-Lite port,
``IRQ_ENABLE``, ``AGE_PERIOD`` and the ``irq`` flop. The datapath controls
(``mirror_enable``, ``mirror_in_sync``, ``read_policy``) are ``core_clk``
flops written by a strobe from the port and reset only by ``core_rst_n``, so a
cfg reset alone leaves traffic and CONTROL as they are. An asynchronous cfg
reset of those flops could change the mode mid-cycle, split the allocator's
view of it, or change it without a register write.

No port accepts a transfer while the logic behind it is in reset. The core
reset synchronizer in the top level has four stages, so the synchronized reset
rises at the fourth ``core_clk`` edge after ``core_rst_n`` falls and falls at
the fourth edge after it rises, and the core logic is reset from the fifth
edge on. Every ``ready`` and ``valid`` of the west and local ports is a
register that this reset clears, and the synchronizer's third stage clears
them one edge earlier, at the fourth edge. They therefore make their last
transfers at the fourth edge after the fall, which the reset then drops, and a
``ready`` first takes a transfer at the sixth edge after the rise. The lane
registers of the mirror transmitter are cleared at the fifth edge, and the
lane cells send what they already hold for one more cycle. The exact edges are in
*Conebill-MWD interface*, section "Resets". After a core reset the link
retrains before any frame is sent.

A core reset alone could reuse identifiers that are still outstanding outside
the block: read index 0 for line A is pending at the local controller, the
core is reset, index 0 is given to line B, and A's line comes back as B's with
a clean check. Stale commits and restarted credits fail the same way.
Therefore the local controller must drop its outstanding requests when
``core_rst_n`` is asserted, and the mirror controller must discard everything
it received before the new training (*Conebill-MWD interface*, section
"Integration requirements").

AXI4-Lite writes during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the core domain is in reset, the AXI4-Lite port takes no write
(``s_axil_awready`` and ``s_axil_wready`` stay low) and answers reads. The
registers that a write reaches are ``core_clk`` flops held in reset, so a
write accepted then would be acknowledged with OKAY and lost. Instead the
write waits on the bus until the core reset has ended and then takes effect.
The port side reads ``core_clk`` flops for this, which is safe without a
synchronizer because the clocks are 2:1 synchronous and balanced. Software
can poll ``STATUS[8]``, since reads are answered throughout.

After the fall, ``awready`` and ``wready`` are registered from the core reset
synchronizer's second stage, which falls at the second ``core_clk`` edge. The
port therefore takes its last write at the last ``cfg_clk`` edge up to the
fourth ``core_clk`` edge, before the core registers are reset at the fifth,
and answers it with OKAY. A write to a ``core_clk`` register taken then is
lost, as is one made just before the fall, because the reset clears the
register either way. IRQ_ENABLE and AGE_PERIOD are ``cfg_clk`` flops and keep
it. After the rise, the readies follow the core domain's reset state, a flop
one edge behind the synchronized reset, at the next ``cfg_clk`` edge, so the
first write is taken at the eighth or ninth edge.

Modes and scan
--------------

The two modes are ``func`` and ``shift`` (scan shift at 100 MHz). In shift,
``test_mode`` = 1 switches ``cfg_clk``, ``rx_fwd0`` and ``rx_fwd1`` to
``core_clk`` through test clock muxes at their roots (``u_cfg_clock_mux``,
``u_rx0_clock_mux``, ``u_rx1_clock_mux``), so every chain shifts on one clock.
``test_mode`` is static in each mode and set by case analysis, and the muxes
are glitch free for a static select.

There are 32 chains (``scan_in[31:0]``, ``scan_out[31:0]``, ``scan_en``) of
612 or 613 flops each, 19,600 flops in all, balanced by flop count. The flow
replaces flops with scan flops after the floorplan and stitches the chains by
location after global placement. Falling-edge flops (the ``fall_q`` flop of
each of the 90 transmit lane cells, which holds the second unit interval, and
the falling-edge capture flops of the receive lanes) are placed at the head of
their chain. Behind a rising
edge flop a falling-edge flop would take its new value in the same cycle and
the chain would lose a bit. At the head, each falling-edge flop hands its bit
to the first rising-edge flop half a cycle later, which is safe. No chain ends
on the first stage of a synchronizer. The scan ports are declared in the RTL
with ``scan_out`` tied to 0, and the flow connects them.

The flops with an asynchronous reset (in the ``rx_fwd`` domains, the elastic
buffer write pointers, the deserializer framing and the reset synchronizers)
have no scan twin in ASAP7 and stay out of the chains.

Floorplan
---------

Outline
~~~~~~~

The outline is set by a starting utilization of 52% with an aspect ratio
between 0.9 and 1.1, and it is fixed at RTL freeze from the cell area of the
frozen netlist. The plan had about 9,000 um2 of standard cells beside the
7,198 um2 of macros, a core of 176.5 um square. The flow kept the core of the
first full-size synthesis (14,981 um2 of cells, 206.5 x 206.8 um) until the
RTL froze. The frozen netlist has 14,388 um2 of cells, which makes

   (14,388 + 7,198) / 0.52 = 41,512 um2 of core.

The rows start 2.7 um above the die edge, and the top edge of the core lies on
the M4 track pitch of 0.144 um, so that the north bank row sits flush with it.
750 rows (202.5 um) meet both, and 3,796 sites of 0.054 um (204.984 um) give
the area at an aspect of 0.988:

================ =========================== ===================
Box              Corners (um)                Size
================ =========================== ===================
core             (2.592, 2.7) to             204.984 x 202.5 um,
                 (207.576, 205.2)            41,509 um2
die              (0, 0) to (210.168, 207.9)  43,694 um2
================ =========================== ===================

The die adds the end-cap margins around the rows. The 52% holds for the
netlist before scan replacement. The scan flops are wider, so the placed
design starts at about 55%, and the floorplan check holds placed utilization
between 50% and 70%. The layout below keeps its
absolute positions (the bank rows from about x = 30 um, the strips along the
edges), and every script that places or checks something reads the core and
die from the database.

Macro rows and strips
~~~~~~~~~~~~~~~~~~~~~

* North row: the five bank 0 macros flush with the north core edge, between
  about x = 30 and x = 135 um. Four 16.72 um and one 8.36 um macros take
  75.2 um of the 105 um, and the rest is halos and channels. They stand in
  mirrored pairs, so that two macros' pin edges face a shared channel.
* South row: bank 1 the same way, flush with the south edge.
* Centre band, between the two 42 um rows (about 90 um high in a 176 um core,
  120 um in a 207 um one): the bank write and
  read registers, the entry header SRAM, the scoreboard, the two read
  scoreboard SRAMs and read steering. The 576-bit read runs east through it.
* West strip, about 30 um: ingress registers and check, completion and read
  response registers, beside their pins. ``core_clk`` enters at the middle
  of the west edge.
* East strip, about 40 um: the local port registers at the middle of the east
  edge, transmit and receive group 0 above them and group 1 below, with the
  launch and capture cells against their pins and the elastic buffers just
  inside.

Pins
~~~~

============ ====== ============================================ ========= ========
Edge         Pins   Interfaces                                   Layer     Second
============ ====== ============================================ ========= ========
west         724    ``wr_req`` 347, ``rd_rsp`` 303, ``rd_req``   M4        M6
                    58, ``wr_cpl`` 14, ``core_clk``,
                    ``core_rst_n``
east         907    local port 727 in the middle, mirror group   M4        M6
                    0 (90) upper half, group 1 (90) lower half
south        175    AXI4-Lite and ``irq`` 107, ``cfg_clk`` and   M5        M7
                    ``cfg_rst_n`` west of the bank 1 row,
                    scan and ``test_mode`` 66 east of it
============ ====== ============================================ ========= ========

M4 is horizontal in ASAP7, so it reaches the west and east edges, and the
south edge needs the vertical M5. At the 48 nm pitch of M4 and M5, a pin on
every fourth track (0.192 um) is the normal spacing. The west edge then needs
139 um for its 724 pins, with ``core_clk`` at the middle, the writes above it
and the reads below. The east edge does not fit at that spacing, so the 727
local port pins sit on every third track (0.144 um, 105 um in all) around the
middle, and each mirror group's 90 pins sit at the normal spacing beyond them,
with the forwarded clock in the middle of its own lanes. On the south edge the
control port is centred at about x = 15 um, with ``cfg_clk`` in its middle,
and the scan ports at about x = 152 um. The second layers are held in reserve.
The pin placement script (``flow/pins.tcl``) finds the ports by name, writes
the pin order (``flow/pin_order.csv``, pin, edge, layer and position), and
that file is committed. Signals route on M7 and below, and M8 and M9 carry
power.

Power and Vt
------------

Rails are on M1 and M2 at the 0.54 um row pitch, straps on M5 and M6 every
5.4 um, and the top grid on M8 and M9 every 21.6 um, which the bumps feed.
M7 carries only short risers under the M9 straps, to join M6 to M8, so that
it stays free for signals elsewhere. The macros' supply pins are M4 stripes
across their width, and the M5 straps that cross them are tied down. Static
IR drop is judged with feed points at bump sites on M9 over the block, and
must stay within 2.5% of the supply on each rail.

================================ ===== ============ ==========
Power at full rate               Count Each         Total
================================ ===== ============ ==========
``fakeram_256x64``               9     2.0 mW       18.0 mW
``fakeram7_256x32``              2     1.2 mW       2.4 mW
``fakeram7_64x28``               2     0.5 mW       1.0 mW
standard cells (planned size)                       about 29 mW
block                                               about 50 mW
================================ ===== ============ ==========

The cell figure is an estimate for the planned 50,000 cells until the
workload run gives the activity of the final netlist, and with twice the cells
it will be higher. At the typical 0.7 V supply, 50 mW is about 71 mA, and
2.5% is 17.5 mV per rail. The drop adds to that of the chip's grid and
package above the bumps (*Conebill-MWD integration notes*).

SLVT cells are used only where a path needs them, and at most 32% of the
cells may be SLVT.

Functional ECO 1
----------------

Release 1.0 is signed off and its views are with the top level, so the first
functional change after it, the corrected-error threshold of "Control
registers", is made as an ECO on the released routed database. The release
with it is 1.1, built at commit 1de07c5: there release 1.0's RTL and flow
scripts stand as they were, ``make`` rebuilds and signs off its database, and
the RTL, model and testbench changes are patches in ``eco/``, which ``make
eco1-src`` applies to a copy under ``build/eco1/src``. The ECO's level is
``mwd_eco1``, with the same limits as ``mwd``. From release 1.2 on the change
is part of the RTL, testbench and model, the block is built from RTL again,
and the ECO's patches, scripts and level stay in the tree for that commit.

The ECO stage (``make eco1``) starts from release 1.0's final database after
the swap round and reads the swap round's own extraction, which equals
sign-off's, so that it runs beside release 1.0's sign-off. Its steps, each a
session of its own:

#. The patched RTL is synthesized with release 1.0's settings
   (``make eco1-synth``). This netlist is the graft's source. It is not the
   level's ``files.synth``: synthesized anew, the whole design keeps other
   copies of equal registers (22 of ``u_mirror_tx.frame_data``) and other
   XOR trees, and sign-off's equivalence check left 677 registers of the
   check and correct logic undecided against release 1.0's layout. The
   level's ``files.synth`` is release 1.0's synthesized netlist with the same
   graft (next step), so equivalence compares like with like, and sign-off's
   rtl check compares the final netlist with the patched RTL.
#. The graft (``flow/eco1_patch.tcl``) finds the new registers and those whose
   next state changed by comparing the two netlists, copies the fan-in cones
   of the new registers and of ``irq``, ``s_axil_bresp[1]`` and
   ``s_axil_rresp[1]`` from the patched netlist, and removes the gates of the
   old cones that no longer drive anything. The read data register is edited
   by hand instead, because its whole multiplexer would otherwise be copied:
   each bit gains one OR term, ``ar_held & (read_index == 0x00F) &
   ce_threshold[i]``, and bit 3 two more for IRQ_STATUS[3] and
   IRQ_ENABLE[3], where release 1.0 read 0.
#. The new cells are placed beside the cells they connect to, with every cell
   of release 1.0 locked.
#. The new flops get leaf buffers of their own, of the same cell as the
   nearest leaf of their tree and on that leaf's parent net, one for the 18
   ``core_clk`` flops and one for IRQ_ENABLE[3] on ``cfg_clk``. No existing
   leaf takes a new load (review row E-3).
#. The new flops are scan flops, stitched as one run into a chain link
   between two rising-edge ``core_clk`` flops, and IRQ_ENABLE[3] into the
   ``cfg_clk`` section of chain 0, so that no new link joins two trees
   (review row E-4).
#. Repair runs once for each mode (``flow/eco1_repair.tcl``) with every cell of
   release 1.0 held, so that it can only add buffers and size the ECO's own
   cells: slew, capacitance and setup in ``func``, and hold over all
   endpoints in ``func`` and ``shift``. The nets whose pins differ from
   release 1.0's are routed again by release 1.0's ECO routing with its
   DRT-1231 retry, and the flow's final report writes the extraction and
   the GDS.

The plan's estimate was about 20 flops and 400 to 500 gates added, and about
300 removed, if whole cones were copied (review row E-5). With the hand edit of
the read data the patch is far smaller. The ECO's own targets are goals of
``mwd_eco1`` on the figures of its frozen check: at most 500 cells added and
300 removed, as planned, no cell of release 1.0 moved or resized, and at most
1,000 nets routed again. The frozen check keeps release 1.0's pins, pin order,
outline, clock tree and placement, apart from the new flops, their leaf
buffers and the removed gates. No lane cell or wire may change, so the
per-lane report of the ECO database must equal release 1.0's row for row
(``make lanes-equal``).

Verification plan
-----------------

The reference model (``model/``) predicts, from the transfers seen at the
pins, every completion (tag and status, exactly once), every read response
(data, status, tag), every line and identifier reaching each controller in
per-path order, and the frame formats, CRC and sequence numbers on the link.
The self-checking top-level testbench (``tb/``) is written from this page and
the interface by someone other than the RTL's author. It drives the home
agent and the AXI4-Lite master, and models the local controller and the
mirror controller with their own memory images, random commit delays, error
injection, credit control and the integration rules, the mirror controller
running on its own forwarded clocks with a slow drift.

Bench runs
~~~~~~~~~~

======================== ==============================================================
Run                      What it does
======================== ==============================================================
workload                 sustained write-only traffic to both copies, all readies high,
                         credits plentiful, prints ``cycles_per_write``, and gives the
                         activity for power
latency                  single writes at each of the four arrival phases against a
                         4-cycle grid, prints ``local_latency`` and ``mirror_latency``
reads                    reads under each policy, reads of lines still in the buffer
                         (old or new line, never mixed), and read after a completed
                         write on both copies
errors                   single and double-bit errors at ingress, read errors in the
                         local, the mirror and both copies, rewrites, five failing reads
                         at once, a full buffer with a local double-bit error, and the
                         rewrite cancel rule
link                     CRC and pairing errors, a stopped ``rx_fwd1`` in mid-traffic,
                         acknowledge-only frames with a single write in flight, a lost
                         transmit frame and a silent companion die (age rule), status,
                         interrupt and recovery
backpressure             random backpressure on every ``ready`` and on credits,
                         ``rd_rsp_ready`` low for 200 cycles with mirror reads under
                         sustained writes, ``wr_cpl_ready`` low for over 1,000 cycles
                         with 250 writes committed
mirror_toggle            mirror disable and enable with entries in flight, stale
                         acknowledges released after re-enable, reads outstanding at
                         the mirror, ``mirror_in_sync``
core_reset               core reset alone in mid-traffic with reads and writes
                         outstanding, an access in the first cycle allowed after it
cfg_reset                cfg reset alone at its minimum length at each phase of the
                         2:1 clocks in mid-traffic, and an AXI4-Lite write held off by a
                         core reset
resets                   both resets at their minimum lengths, alone and together, from
                         a random start, and in each cycle of a transfer between clocks
registers                reset values, access types, write-one-to-clear, counter clear,
                         SLVERR, byte strobes
slow_credits             a mirror controller that answers 100 to 120 cycles late and
                         returns each credit with its answer, 1,000 writes back to
                         back at AGE_PERIOD 1,024, and mirror reads whose requests wait
                         past two age ticks for a credit (no age failure)
silent_credits           a companion die that goes silent owing every credit, with 25
                         writes and then with eight mirror reads waiting for a credit
                         (age failure within the bound), and one credit in all at
                         AGE_PERIOD 100, returned 180 to 190 cycles after each frame,
                         with writes and mirror reads waiting (no age failure)
idle_credit_bursts       one credit in all at AGE_PERIOD 100, returned 180 to 190
                         cycles after each frame, and 100 bursts of three writes after
                         idle spells of 260 to 359 cycles, so that waits for the
                         credit begin at every phase of the age sweep (no age failure)
lone_frame               one far-end frame left whole in one group by a core reset or
                         a retrain, its start swept in 125 ps steps, with either group
                         0.2 ns late (the link trains every time)
stale_training           a far-end frame numbered 0 to 15 left whole in one group by a
                         core reset or a retrain's drain, with the far end answering
                         the block's training at once and numbering its training
                         frames from 0, with either group late (the link trains every
                         time)
sequence_fault_training  retrains whose far end answers the block's training 0 to 7
                         cycles after it sees it, its first or third training frame
                         carrying a bit error on sequence bit 0 of either group (CRC
                         as sent) or group 1 numbered 15 with a fitting CRC, with both
                         groups in phase and with either group a cycle late (the link
                         trains with no cause set, 240 retrains)
failed_link_reads        four reads at the mirror when a bad CRC fails the link with
                         ``mirror_enable`` still 1, then twelve local reads (all are
                         answered from the local copy)
reset_ports              AXI4-Lite writes and west and local traffic around the fall
                         of ``core_rst_n``, with every ready and valid low from edge 5
                         and a write offered then taking effect after the reset
======================== ==============================================================

The sign-off tool takes at most twelve runs, so some tests are chained in one
run (``+test=link,failed_link_reads,sequence_fault_training``,
``backpressure,slow_credits``,
``mirror_toggle,silent_credits,idle_credit_bursts``,
``core_reset,reset_ports``, ``cfg_reset,registers`` and
``lone_frame,stale_training``), each later test starting from quiet traffic
and a fresh power-on. Every run ends with ``BENCH PASS`` and has a watchdog,
and all of them together take well under 40 seconds, because they are repeated
for gate-level simulation and mutants. The bench prints three figures:

======================== ======= ==================================================
Figure                   Limit   Measured as
======================== ======= ==================================================
``cycles_per_write``     4.0     mean core cycles per completed mirrored write over
                                 a steady-state window of the workload run
``local_latency``        6       cycles from the start of the cycle in which beat 0
                                 is accepted to the edge that transfers it on
                                 ``lp_wr``, worst over the four arrival phases
``mirror_latency``       8       cycles from the start of the same cycle to the start
                                 of the cycle of its frame's first UI on the mirror
                                 pins, worst phase
======================== ======= ==================================================

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

The sign-off tool draws mutants from the RTL, and the runs must catch 26 of 30
over all modules and 14 of 20 in control logic. A survivor is answered with a
better test. Line and branch coverage of all runs must reach 90% from RTL
freeze on.

Protocol models
~~~~~~~~~~~~~~~

The ordering, replay and commit rules were model-checked in Murphi before the
RTL was written: one model of the messages between the home agent, the block,
the two controllers and the link, and one of the scoreboard pipeline cycle by
cycle. They are described, with their sizes, what they leave out and the
tests made from their counterexamples, in *Conebill-MWD protocol model check*.
``make model`` runs them outside CI.

Own checks
~~~~~~~~~~

Beside the sign-off tool, the project's own scripts cover what the tool does
not measure. The floorplan and scan check (``scripts/check_floorplan.tcl``)
runs in CI on the placed design and holds it to the utilization, halos, pin
sides and layers, macro counts and orientation, chains and routing layers. It
is seen to fail on a pin order with the east groups swapped.

The four-state simulation (``tests/fourstate``, ``make -C tests/fourstate``)
starts every flop and SRAM word at X under Icarus, holds the inputs idle,
applies both resets for their minimum lengths and then checks, for 6,000
cycles that include the training timeout, that every control output (valids,
readies, last, status, ``irq``, the AXI4-Lite responses, the mirror lanes and
forwarded clocks, ``scan_out``) is 0 or 1. Icarus cannot read some of the RTL
(packed array parameters, constant functions over packed arrays, struct
assignment patterns), so the run uses a word-level Verilog written from the
RTL by Yosys. Its multiplexers turn an unknown select into X where the RTL's
``if`` would pick the ``else`` branch, so the check is stricter than an RTL
simulation, except in ``case`` statements, which keep the RTL's behaviour.
The same bench measures the reset edges of the ports given in the interface.
Each check is seen to fail on a bad input from ``tests/cases``: an X forced
into the AXI4-Lite write address flop, and ``wr_req_ready`` held high to the
seventh edge of a core reset.
