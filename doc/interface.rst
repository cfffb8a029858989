Conebill-MWD interface
======================

Conebill-MWD sits between the home agent (west), the local memory controller
(east, middle), the mirror controller on the companion die (east, over the
mirror link) and the control processor (south, AXI4-Lite). This page gives
what is seen at the pins: every port, the handshakes, the line and frame
formats, the registers, the outcome wherever two requests meet on one address
or resource, and what the block needs from the controllers on either side.
The plan behind it is in the specification (Conebill-MWD specification).

Conventions
-----------

Every valid/ready channel transfers on a rising ``core_clk`` edge at which both
``valid`` and ``ready`` are high. Once ``valid`` is asserted, the sender holds
it and the payload until the transfer. The block never makes ``valid`` depend
on ``ready``. Its ``ready`` outputs can depend on nothing but its own state.

A line is 64 bytes and travels as two beats. Beat 0 carries bytes 0 to 31 and
beat 1 bytes 32 to 63. A line address is the byte address divided by 64, so
46 bits cover a 52-bit physical address.

Beat format
~~~~~~~~~~~

A beat is 288 bits made of four (72,64) code words. Word ``w`` (0 to 3) takes
bits ``72w+71 .. 72w``. Its data are bits ``72w+63 .. 72w`` and its check bits
``72w+71 .. 72w+64``. Data byte ``b`` of the beat (0 to 31) is data bits
``8b+7 .. 8b`` of word ``b/8``.

The code is a Hsiao (72,64) code with odd-weight columns. The column of data
bit ``i`` is an 8-bit value ``h[i]``:

* ``h[0]`` to ``h[55]`` are the 56 values of weight 3 in increasing order
  (``h[0] = 8'h07``, ``h[1] = 8'h0B``, ``h[2] = 8'h0D``, ... ``h[55] = 8'hE0``).
* ``h[56]`` to ``h[63]`` are the first eight values of weight 5 in increasing
  order (``8'h1F``, ``8'h2F``, ``8'h37``, ``8'h3B``, ``8'h3D``, ``8'h3E``,
  ``8'h4F``, ``8'h57``).
* Check bit ``j`` has the column ``1 << j``.

Check bit ``j`` is the XOR of every data bit ``i`` whose ``h[i]`` has bit
``j`` set. The syndrome is the XOR of the received check bits with those
computed from the received data. A zero syndrome is a good word. A syndrome
equal to some ``h[i]`` is a single error in data bit ``i`` and a syndrome of
weight 1 is a single error in a check bit. Any other non-zero syndrome is
uncorrectable.

Ports
-----

All ports are timed on ``core_clk`` unless the table says otherwise.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ========================================================
Port           Dir   Width Description
============== ===== ===== ========================================================
core_clk       in    1     1.0 GHz core clock (west edge)
core_rst_n     in    1     core reset, active low, asynchronous to the block
cfg_clk        in    1     500 MHz, 2:1 synchronous with ``core_clk`` (south edge)
cfg_rst_n      in    1     control port reset, active low (south edge)
test_mode      in    1     1 in scan shift: ``cfg_clk``, ``rx_fwd0``, ``rx_fwd1`` are replaced by ``core_clk``
scan_en        in    1     scan shift enable
scan_in        in    32    scan chain inputs
scan_out       out   32    scan chain outputs
============== ===== ===== ========================================================

``test_mode`` and ``scan_en`` must be 0 in functional operation.

Write request (west)
~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ========================================================
Port           Dir   Width Description
============== ===== ===== ========================================================
wr_req_valid   in    1     beat valid
wr_req_ready   out   1     beat accepted
wr_req_data    in    288   beat, with check bits
wr_req_addr    in    46    line address, the same on both beats
wr_req_tag     in    10    home agent tag, the same on both beats
wr_req_last    in    1     0 on beat 0, 1 on beat 1
============== ===== ===== ========================================================

A write is exactly two beats, beat 0 first. The block checks every word. A
single-bit error is corrected and the check bits are regenerated. A word with
an uncorrectable error is stored and forwarded exactly as received, so that
both copies hold it poisoned, and the completion reports it. The home agent
may have any number of writes in flight and may reuse a tag once its
completion has arrived.

Write completion (west)
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ========================================================
Port           Dir   Width Description
============== ===== ===== ========================================================
wr_cpl_valid   out   1     completion valid
wr_cpl_ready   in    1     completion accepted
wr_cpl_tag     out   10    tag of the write
wr_cpl_status  out   2     0 mirrored, 1 local copy only, 2 poisoned, 3 not used
============== ===== ===== ========================================================

A completion is sent once every copy in the write's destination set has
committed. Completions can come in any order. Status 1 means the write was not
mirrored: mirroring was off when the write took its entry, or was turned off
while it waited for the mirror. Status 2 means at least one word of the write
had an uncorrectable error at ingress, and it takes precedence over status 1.
The write's entry stays allocated until its completion is accepted, so a long
stall on ``wr_cpl_ready`` stops new writes once the buffer is full and loses
nothing. The sustained rate of one mirrored write every 4 cycles needs
``wr_cpl_ready`` high. Holding it low lowers the rate, because completions then
wait for free header cycles (about 4.1 cycles a write with it high in half of
the cycles, 4.4 with it high in a third).

Read request and response (west)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ========================================================
Port           Dir   Width Description
============== ===== ===== ========================================================
rd_req_valid   in    1     read valid
rd_req_ready   out   1     read accepted
rd_req_addr    in    46    line address
rd_req_tag     in    10    home agent tag
rd_rsp_valid   out   1     beat valid
rd_rsp_ready   in    1     beat accepted
rd_rsp_data    out   288   beat, with check bits
rd_rsp_tag     out   10    tag of the read, the same on both beats
rd_rsp_last    out   1     0 on beat 0, 1 on beat 1
rd_rsp_status  out   2     0 good, 1 recovered from the partner copy, 2 poisoned, 3 not used,
                           the same on both beats
============== ===== ===== ========================================================

Up to 64 reads can be outstanding. A response is two beats, beat 0 first, and
the two beats of one response are never split by another response. Responses
can come in any order. A read whose line fails its check in any word (any
non-zero syndrome) is retried from the other copy. Status 1 means the other
copy was good and its line is returned. Status 2 means no good copy could be
read (the other copy also failed, or the mirror was not usable), and the line
is returned as read from the second copy tried, or from the first where no
second was read. A good line is returned with its check bits as stored.

Local port (east, middle)
~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ========================================================
Port           Dir   Width Description
============== ===== ===== ========================================================
lp_wr_valid    out   1     write beat valid
lp_wr_ready    in    1     write beat accepted
lp_wr_data     out   288   beat, with check bits
lp_wr_addr     out   46    line address, the same on both beats
lp_wr_id       out   19    write identifier, the same on both beats
lp_wr_last     out   1     0 on beat 0, 1 on beat 1
lp_cm_valid    in    1     commit, a one-cycle pulse
lp_cm_id       in    19    identifier of the committed write
lp_rd_valid    out   1     read valid
lp_rd_ready    in    1     read accepted
lp_rd_addr     out   46    line address
lp_rd_id       out   6     read index
lp_rdat_valid  in    1     read data beat valid
lp_rdat_ready  out   1     read data beat accepted
lp_rdat_data   in    288   beat, with check bits
lp_rdat_id     in    6     read index, the same on both beats
lp_rdat_last   in    1     0 on beat 0, 1 on beat 1
============== ===== ===== ========================================================

The write identifier is ``{tag[9:0], generation, entry[7:0]}``. It is opaque
to the controller and returned unchanged with the commit. A commit has no
ready, because the block always takes it, and at most one commit can arrive a
cycle. Read data beats of one read come back to back on the channel, beat 0
first, and reads can return in any order.

Mirror transmit (east, group 0 upper half, group 1 lower half)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ========================================================
Port           Dir   Width Description
============== ===== ===== ========================================================
mtx0_data      out   36    group 0 data lanes
mtx0_cmd       out   8     group 0 command lanes
tx_fwd0        out   1     group 0 forwarded clock
mtx1_data      out   36    group 1 data lanes
mtx1_cmd       out   8     group 1 command lanes
tx_fwd1        out   1     group 1 forwarded clock
============== ===== ===== ========================================================

The forwarded clock is a 1.0 GHz copy of ``core_clk``. Every lane changes
state at a forwarded-clock edge (edge aligned), within 35 ps of it at the
pins. Each core cycle carries two unit intervals (UI) per lane: the first UI
while ``tx_fwdN`` is high and the second while it is low.

Mirror receive (east, group 0 upper half, group 1 lower half)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ========================================================
Port           Dir   Width Description
============== ===== ===== ========================================================
mrx0_data      in    36    group 0 data lanes
mrx0_cmd       in    8     group 0 command lanes
rx_fwd0        in    1     group 0 forwarded clock from the companion die
mrx1_data      in    36    group 1 data lanes
mrx1_cmd       in    8     group 1 command lanes
rx_fwd1        in    1     group 1 forwarded clock
============== ===== ===== ========================================================

``rx_fwd0`` and ``rx_fwd1`` run at 1.0 GHz with a phase unknown to
``core_clk`` and to each other, and may drift. Each lane is valid from 110 ps
before to 110 ps after each forwarded-clock edge at the pins (centre aligned).
The UI sampled at a rising edge of ``rx_fwdN`` is the first UI of a cycle, and
the UI sampled at the following falling edge is the second.

AXI4-Lite control port and interrupt (south)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timed on ``cfg_clk``. The port follows AXI4-Lite with a 12-bit address and
32-bit data. ``AWPROT`` and ``ARPROT`` are not connected.

=============== ===== ===== ========================================================
Port            Dir   Width Description
=============== ===== ===== ========================================================
s_axil_awvalid  in    1     write address valid
s_axil_awready  out   1     write address accepted
s_axil_awaddr   in    12    byte address
s_axil_wvalid   in    1     write data valid
s_axil_wready   out   1     write data accepted
s_axil_wdata    in    32    write data
s_axil_wstrb    in    4     byte strobes
s_axil_bvalid   out   1     write response valid
s_axil_bready   in    1     write response accepted
s_axil_bresp    out   2     OKAY, or SLVERR for an address with no register
s_axil_arvalid  in    1     read address valid
s_axil_arready  out   1     read address accepted
s_axil_araddr   in    12    byte address
s_axil_rvalid   out   1     read data valid
s_axil_rready   in    1     read data accepted
s_axil_rdata    out   32    read data
s_axil_rresp    out   2     OKAY, or SLVERR for an address with no register
irq             out   1     interrupt, active high, a ``cfg_clk`` register output
=============== ===== ===== ========================================================

One write and one read can be in progress at a time. Address bits 1:0 are
ignored. A byte whose strobe is 0 is not written. While the core domain is in
reset the port accepts no write (``awready`` and ``wready`` stay low), because
the control registers that a write reaches are held in reset. Reads are
answered in that time. The port sees a core reset a few edges after
``core_rst_n`` falls, and a write it accepts in between is answered but may be
lost (see "Resets").

Mirror link frames
------------------

A frame takes four core cycles (eight UI) on both groups at once, and can start
on any core cycle. Frames follow each other back to back or with any number of
idle cycles between them. In an idle cycle every lane but the forwarded clock is
0.

Lane mapping
~~~~~~~~~~~~

In UI ``u`` (0 to 7) of a frame, data lane ``l`` (0 to 35) of group ``g``
carries bit ``36u + l`` of that group's 288-bit data field. Command lane 7
carries the start flag in the first UI of every cycle (UI 0, 2, 4 and 6 of a
frame): 1 in UI 0, and 0 in UI 2, 4 and 6 and in every idle cycle. The other
60 command bits of the frame form the group's header half:

* command lane ``l`` (0 to 6) in UI ``u`` is bit ``7u + l`` (bits 0 to 55),
* command lane 7 in UI ``2k+1`` is bit ``56 + k`` (bits 56 to 59).

Header
~~~~~~

The two halves form one 120-bit header. Bits are counted from 0 in each half.

========== ========== ===============================================
Half       Bits       Field
========== ========== ===============================================
group 0    2:0        frame type
group 0    6:3        sequence number
group 0    59:7       payload bits 52:0
group 1    3:0        sequence number, equal to group 0's
group 1    43:4       payload bits 92:53
group 1    59:44      CRC-16
========== ========== ===============================================

The CRC-16 uses the polynomial ``x^16 + x^12 + x^5 + 1`` (0x1021), starts from
0xFFFF and is neither reflected nor inverted. It covers the 104 bits
``{group1[43:0], group0[59:0]}``, most significant bit first. The sequence
number counts frames in each direction from 0 after a link reset and wraps at
16. Training frames carry sequence numbers too.

========= ======================== ======================== ==================
Type      Frame                    Direction                Data lanes
========= ======================== ======================== ==================
1         write                    transmit                 the line
2         read                     transmit                 read requests
3         training                 both                     training pattern
4         read data                receive                  the line
5         acknowledge              receive                  more acknowledges
0, 6, 7   not used                 (a frame error)
========= ======================== ======================== ==================

Payload fields, from bit 0 of the payload:

=================== ============ ==================================================
Frame               Bits         Field
=================== ============ ==================================================
write               45:0         line address
write               68:46        link identifier
read                3:0          number of requests, 1 to 8
training            0            trained: the sender has received four good
                                 training frames in a row
read data           5:0          read index
read data           7:6          status, 0 good, 1 failed at the mirror
read data           11:8         mirror epoch of the read request
read data           12, 35:13    acknowledge 0: valid, link identifier
read data           36, 59:37    acknowledge 1: valid, link identifier
read data           63:60        credits returned
acknowledge         0, 23:1      acknowledge 0: valid, link identifier
acknowledge         24, 47:25    acknowledge 1
acknowledge         48, 71:49    acknowledge 2
acknowledge         75:72        credits returned
=================== ============ ==================================================

Unused payload bits are 0 when sent and ignored when received. The link
identifier is ``{tag[9:0], epoch[3:0], generation, entry[7:0]}``.

Data fields:

* write and read data: group ``g`` carries beat ``g`` of the line in the beat
  format above.
* read: eight (72,64) words, words 0 to 3 in group 0 and words 4 to 7 in group
  1, each word in the beat format position of its group. Request ``k`` is word
  ``k``, with data bits 45:0 the line address, 51:46 the read index and 55:52
  the mirror epoch. Words beyond the count are 0 with zero check bits.
* acknowledge: group 0 word ``w`` (0 to 3) holds a further acknowledge, data
  bit 0 valid and bits 23:1 the link identifier, with check bits. Group 1 data
  lanes are 0.
* training: data bit ``36u + l`` of group ``g`` is ``u[0] ^ l[0] ^ g``.

Link bring-up, credits and failure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset or a link reset the transmitter sends training frames back
to back, with the trained bit set once it has received four good training
frames in a row (type 3, good CRC, matching sequence numbers, the right
pattern on both groups). The link is up when the block has received four good
training frames in a row and then one with the trained bit set. The block
then stops sending training frames, and expects none. The mirror controller
must follow the same rule. If the link is not up 4,096 core cycles after the
reset, training has failed. A frame that the far end sent across a reset or a
retrain may reach only one group, and the far end may answer the block's
training at once, numbering its training frames from 0. So while training,
when the two groups' next frames differ in sequence number, the block drops
that of the group holding more frames, and a frame that waits in one group
for 16 core cycles while the other group has none is dropped too. When both
groups hold as many frames for two core cycles and their next frames still
differ, a frame fault (a bit error on a sequence lane, for example) is the
cause, and the two frames are taken as a pair. While training, a frame fault
only clears the run of good training frames, and training goes on. None of
this holds up training, whatever the far end's answer time and the phases of
``rx_fwd0`` and ``rx_fwd1``. A lone frame whose sequence number happens to
equal that of the far end's next frame costs one training frame.

The block starts with no credits. Every write or read frame takes one credit,
and every read data or acknowledge frame returns the number in its credits
field. A write or read waits in the block until a credit lets its frame go, so
a controller that returns credits slowly lowers the rate, as long as, while the
block waits for credits, it never stops returning them for three age periods
(see the failure list below). The mirror controller grants its first credits in acknowledge frames
(with no acknowledge valid) after the link is up. The block never has more
than 15 frames in flight, so the controller's initial grant is at most 15,
and after it the controller returns no more credits than the frames it has
consumed.

The link is marked failed, with ``LINK_FAIL_CAUSE`` and the interrupt, on any
of these:

* while the link is up, a received frame with a bad CRC, a frame type that
  is not used in the receive direction (anything but 3, 4 and 5), or a
  sequence number that differs between the groups or from the one expected,
* an elastic buffer overflow in either receive group,
* a training failure,
* while the link is up, one group delivering frames while the other is
  silent for 16 core cycles, and in training or up, their frame counts more
  than two apart,
* a mirror write still waiting for its acknowledge, or a mirror read for its
  data, at two age sweeps in a row after its frame was sent. The sweeps are
  ``AGE_PERIOD`` core cycles apart, so a request is caught between one and
  two periods after its frame left,
* while the link is up, a write, rewrite or read waiting for a credit, with
  none held by the block, at three age sweeps in a row with no credit arrived
  and no wait begun since the sweep before. A far end that stops returning
  credits while the block waits for them is so caught at most four age
  periods after the later of its last credit's arrival and the start of the
  wait (both age rules give cause ``age``),
* an uncorrectable acknowledge word in the data lanes of an acknowledge frame.

A failed link sends no frames and ignores received ones until software writes
``LINK_CONTROL.retrain``. Writes waiting for the mirror keep waiting, and
software recovers them by clearing ``CONTROL.mirror_enable`` (see below).
Reads outstanding at the mirror are reissued to the local copy as soon as the
link is not up.

Registers
---------

Byte addresses on the AXI4-Lite port. Reads of bits not listed return 0.
Counters are 16 bits, saturate at 0xFFFF, and are cleared by a write of any
value (access WC). A read never clears a register. Addresses from 0x040 up
(0x03C up in release 1.0) have no register: they answer SLVERR, and reads
return 0. Address bits 1:0 are ignored, so 0x03D to 0x03F are CE_THRESHOLD.

======= ================== ====== ===================================================
Offset  Name               Access Fields
======= ================== ====== ===================================================
0x000   ID                 RO     0x4D574431
0x004   CONTROL            RW     [0] mirror_enable, [1] mirror_in_sync, [3:2] read_policy.
                                  mirror_in_sync is 0 while mirror_enable is 0, and a write
                                  that leaves mirror_enable at 0 stores 0 in it
0x008   LINK_CONTROL       WO     [0] retrain: write 1 to reset and retrain the link, reads 0
0x00C   STATUS             RO     [0] link_up, [1] link_training, [2] link_failed,
                                  [7:4] mirror_epoch, [8] core domain in reset.
                                  While bit 8 is 1, bits 7:0 read 0
0x010   LINK_FAIL_CAUSE    RW1C   [0] CRC, [1] sequence or pairing, [2] overflow group 0,
                                  [3] overflow group 1, [4] training, [5] silence,
                                  [6] age, [7] frame type, [8] acknowledge word
0x014   IRQ_STATUS         RW1C   [0] link failed, [1] poisoned write, [2] poisoned read,
                                  [3] corrected errors at threshold (release 1.1)
0x018   IRQ_ENABLE         RW     as IRQ_STATUS
0x01C   AGE_PERIOD         RW     [15:0] core cycles per age sweep, reset 4096, values below 16 read as 16
0x020   COMMITS_DROPPED    WC     commits and acknowledges dropped for a generation or epoch
                                  mismatch, an entry that is not allocated, or a copy that the
                                  entry no longer wants
0x024   INGRESS_CORRECTED  WC     words corrected at ingress
0x028   INGRESS_POISONED   WC     writes with an uncorrectable word at ingress
0x02C   READ_RETRIES       WC     reads retried from the partner copy
0x030   READ_POISONED      WC     reads returned with status 2
0x034   REWRITES           WC     rewrites issued to a failing copy
0x038   REWRITES_CANCELLED WC     rewrites cancelled by a later write
0x03C   CE_THRESHOLD       RW     [15:0] corrected words at which IRQ_STATUS[3] is set,
                                  reset 0, 0 disables (release 1.1)
======= ================== ====== ===================================================

``read_policy`` steers each read: 0 local copy, 1 mirror copy, 2 alternate
between the copies read by read, 3 by line address bit 0 (0 local, 1 mirror).
The mirror is used only while ``mirror_enable``, ``mirror_in_sync`` and
``link_up`` are all 1, and otherwise every read goes to the local copy.

CONTROL, CE_THRESHOLD, the mirror epoch, the link state, IRQ_STATUS and the
counters are ``core_clk`` registers that only ``core_rst_n`` resets. IRQ_ENABLE, AGE_PERIOD and the port
itself are ``cfg_clk`` registers that ``cfg_rst_n`` resets. ``irq`` is high
while any bit of IRQ_STATUS is set with its enable.

Corrected-error threshold
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds CE_THRESHOLD and IRQ_STATUS[3], so that software need not
poll INGRESS_CORRECTED. Release 1.0 reads CE_THRESHOLD as an address with no
register (SLVERR) and IRQ_STATUS[3] and IRQ_ENABLE[3] as 0, so software can
tell the releases apart by writing 1 to IRQ_ENABLE[3] and reading it back.

INGRESS_CORRECTED can count up to four words in one core cycle, one beat's
worth. Let *C* be its value before a cycle, *B* the base that the cycle counts
from, *N* the words counted in the cycle and *T* the value of CE_THRESHOLD
before the cycle. *B* is *C*, or, in a cycle in which a write reaches
INGRESS_CORRECTED, *C* with the written bytes cleared. The counter then holds
*B* + *N*, saturated at 0xFFFF. IRQ_STATUS[3] is set when

    *T* is not 0, *B* < *T* and *B* + *N* (saturated) >= *T*,

that is, when the count crosses the threshold from below, whatever the step.
The bit is set at the core edge after the one that updates the counter. So a
threshold of 0xFFFF is reached by saturation too (0xFFFE + 4), and a saturated
counter sets nothing more. A write of CE_THRESHOLD takes effect at the end of
its cycle, so a count in the same cycle is compared with the old threshold.

The cycles of these events, counted in ``core_clk`` edges:

====================================== ===============================================
Event                                  Edge at which it acts
====================================== ===============================================
register write (threshold, counter     the first ``core_clk`` edge after the
clear, status clear)                   ``cfg_clk`` edge at which ``s_axil_bvalid``
                                       rises, and that edge only
words of a beat accepted in cycle 0    edge 4 without contention (the counter), the
(write path table of the               third edge after the one that accepts it; a
specification)                         beat that waits at ingress is counted later
IRQ_STATUS[3]                          one edge after the counting edge (edge 5)
``irq``                                the first ``cfg_clk`` edge after IRQ_STATUS or
                                       IRQ_ENABLE changes
register read                          returns the registers as they are just before
                                       the ``cfg_clk`` edge at which
                                       ``s_axil_rvalid`` rises
====================================== ===============================================

CE_THRESHOLD must be written whole, with byte strobes 1 and 0 set in one
write. A write with one of them set writes that byte alone, and the value that
results acts from the next cycle like any other threshold, so a threshold
changed a byte at a time can set the bit early or miss a crossing.

Outcomes of the events that can meet in one core cycle, with *N* > 0 words
counted in that cycle:

===================================== ===================================================
Events in one cycle                   Outcome
===================================== ===================================================
count alone                           set if *C* < *T* <= *C* + *N* and *T* is not 0
count and a write of                  the count starts from the cleared value: set if
INGRESS_CORRECTED                     *B* < *T* <= *B* + *N*. With every byte written,
                                      a clear that meets 1 to 4 words at a threshold of
                                      1 to 4 sets the bit as soon as the words reach it
count and a write of CE_THRESHOLD     compared with the old threshold; the new one
                                      applies from the next cycle
count and a write of 1 to             the bit is set: a new event wins over the clear.
IRQ_STATUS[3]                         This holds for a clear in the counting cycle and in
                                      the cycle after it, whose edge sets the bit
write of CE_THRESHOLD alone           never sets the bit, even at or below the count
write of INGRESS_CORRECTED alone      never sets the bit
write of 1 to IRQ_STATUS[3] alone     clears the bit
===================================== ===================================================

After a crossing the counter stays at or above the threshold, so the bit is
not set again until the count has gone below the threshold. Software re-arms
the interrupt in this order: it writes CE_THRESHOLD if the threshold changes,
then writes 1 to IRQ_STATUS[3], then clears INGRESS_CORRECTED. In the other
order, words counted between the counter clear and the status clear can cross
the threshold while the bit is still 1, and the status clear then loses that
crossing for good. In the same way, after software lowers CE_THRESHOLD to or
below the present count, nothing is set until it clears INGRESS_CORRECTED,
from which the count crosses the new threshold again. Raising the threshold
above the count re-arms it without a clear. When it first enables the
interrupt, software also clears INGRESS_CORRECTED after writing the threshold,
because the words counted since reset can already be at or above it.

Mirroring on and off
~~~~~~~~~~~~~~~~~~~~

Setting ``mirror_enable`` steps ``mirror_epoch``. Every write that takes an
entry from then on is sent to both copies. Acknowledges and read returns that
carry an older epoch are dropped.

Clearing ``mirror_enable`` takes effect between two writes: every write that
takes an entry from then on goes to the local copy only and completes with
status 1. Writes already waiting only for the mirror complete at once with
status 1, and writes not yet sent to the mirror are not sent. Reads
outstanding at the mirror are reissued to the local copy, and a retry whose
partner copy is the mirror ends with status 2.

Lines written while mirroring was off are stale in the mirror and still pass
their check there. Software must copy them and then set ``mirror_in_sync``
before reads use the mirror again. Clearing ``mirror_enable`` also clears
``mirror_in_sync`` in the same cycle, so that reads never reach a stale mirror
after mirroring is turned on again.

The epoch is 4 bits, so an acknowledge that is held back across 16 sets of
``mirror_enable`` would match again. The mirror controller must therefore
answer every frame within one age period (``AGE_PERIOD``), and software must
wait at least two age periods after clearing ``mirror_enable`` before it sets
it again.

Ordering and outcomes
---------------------

* Each path (local port, mirror link) receives writes in the order the west
  accepted them. A read is sent on a path only after every write accepted
  before it has been sent on that path.
* A read of a line that a completed write wrote returns that write's data (or
  a later write's).
* A read returns the line of every write to it accepted before the read. For a
  write to the line accepted in the read's own cycle or later, while the read
  is outstanding, it returns the old line or the new one, never a mix of
  beats, and which one is free.
* Two writes to one line in flight at once reach both copies in acceptance
  order, so both copies end with the later one.
* A read that fails its check and is retried is sent to the partner copy under
  the first rule at the time of the retry. A west write to the same line
  accepted in or after the cycle in which the retry captures its write count,
  and before the rewrite starts, cancels the rewrite (counted in ``REWRITES_CANCELLED``), because that write reaches both
  copies anyway.
* Up to four retries are in flight. A fifth failing read waits, without
  stalling any channel, until a retry slot frees.
* Commits and acknowledges are dropped and counted for a generation or epoch
  mismatch, an entry that is not allocated, or a copy that the entry no longer
  wants.

Resets
------

============ ====================== ===========================================================
Reset        Minimum length         Alone, it
============ ====================== ===========================================================
core_rst_n   16 ``core_clk`` cycles clears the write buffer, scoreboard, read control, mirror
                                    link and control registers, drops every request in flight,
                                    and retrains the link. Completions and read responses in
                                    flight are lost.
cfg_rst_n    8 ``cfg_clk`` cycles   clears the AXI4-Lite port, IRQ_ENABLE, AGE_PERIOD and the
                                    ``irq`` register. Traffic, CONTROL, CE_THRESHOLD,
                                    IRQ_STATUS and the counters are unaffected.
============ ====================== ===========================================================

The resets can be asserted in any order and at any time. ``core_rst_n``
reaches the logic through a four-stage synchronizer, so the ports follow the
pin a few ``core_clk`` edges late. In the table, edge 1 is the first rising
``core_clk`` edge after the pin changes, and the AXI4-Lite port transfers at
``cfg_clk`` edges only.

================ ========================================= =========================================
Ports            Last transfer after ``core_rst_n`` falls  First transfer after ``core_rst_n`` rises
================ ========================================= =========================================
west and local   edge 4, and nothing from edge 5           edge 6
AXI4-Lite writes edge 3 or 4, the last ``cfg_clk`` edge    edge 8 or 9, the first ``cfg_clk`` edge
                 up to edge 4, and nothing from edge 5     from edge 8
================ ========================================= =========================================

``cfg_rst_n`` reaches the port through a two-stage synchronizer on
``cfg_clk``. Counted in ``cfg_clk`` edges after the pin changes, the port
takes no handshake from edge 4 after the fall (a handshake at edge 3 is
dropped with the reset, without a response) and takes its first one at edge 4
after the rise, one edge later for each when the first stage goes metastable.
A write takes effect exactly when its response is raised, so a write that the
reset drops changes no register.

The core logic is reset from edge 5. Up to edge 4 after the fall it runs on,
so every ``ready`` and ``valid`` output of the west and local ports can still
be high and transfers still take place. What the block takes then is dropped
with everything else in flight. A completion or read response that it hands
over is correct, while a write or read that it hands to the local controller
must be dropped there (see "Integration requirements"). From edge 5 every
``ready`` and ``valid`` output is 0 until the reset has ended. The mirror
lanes send their last unit intervals in the cycle that ends at edge 6, which
can cut a frame short, and stay idle until training starts again.

A core reset alone clears CE_THRESHOLD, IRQ_STATUS (bit 3 too) and
INGRESS_CORRECTED with the other core registers, and a crossing counted in the
cycles before it is lost with them. IRQ_ENABLE keeps its value, and ``irq``
falls at the first ``cfg_clk`` edge after IRQ_STATUS is cleared. A cfg reset
alone clears IRQ_ENABLE (bit 3 too) and ``irq``, while the threshold, the count
and IRQ_STATUS[3] go on, so ``irq`` rises again once IRQ_ENABLE[3] is set if
the bit is still 1.

An AXI4-Lite write accepted after ``core_rst_n`` falls, up to edge 4, is
answered with OKAY. If it goes to a ``core_clk`` register (CONTROL,
LINK_CONTROL, LINK_FAIL_CAUSE, IRQ_STATUS, CE_THRESHOLD or a counter) it is
lost, because the reset clears that register whether the write reached it
first or not. IRQ_ENABLE and AGE_PERIOD are ``cfg_clk`` registers and keep the
write. A write offered from edge 5 on waits on the bus and takes effect after
the reset. Reads are answered throughout.

Integration requirements
------------------------

On the local memory controller:

* It must return a read accepted after the last beat of a write to the same
  line with that write's data, or a later write's.
* It must commit each write exactly once, after both beats, returning
  ``lp_wr_id`` unchanged.
* When ``core_rst_n`` is asserted it must drop every request from the block
  that is outstanding or that it takes up to the fourth ``core_clk`` edge after
  (see "Resets"), and send no commit or read data for it afterwards.

On the mirror controller:

* It must process frames in order, and return a read sent after a write to the
  same line with that write's data, or a later write's.
* It must acknowledge each write exactly once, returning the link identifier
  unchanged, and echo each read's epoch and index with its data.
* It must train after every link reset as above, and after a core reset of the
  block it must discard everything it received before the new training.
* It must return credits only for frames it has consumed, and while the block
  waits for credits it must never go two age periods without returning one.
  The block allows three, and a gap of more than three may fail the link on
  age, so the rule leaves one age period of margin.
* It must answer every write and read frame within one age period, so that no
  acknowledge outlives the epoch it was sent under (see "Mirroring on and
  off").
