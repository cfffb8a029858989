Conebill-MWD design review findings
===================================

Each row is a case that broke the plan as it was first written, worked
through step by step, with its severity, the fix that the specification
(*Conebill-MWD specification*) now carries, and the test or run that covers
it. Rows DR-1 to DR-11 were found before design work, rows R2-1 to R2-5
in a second review of the plan, and rows L-1 onwards in the first runs past
placement and in the simulations that came with them. Rows T-1 to T-12 come
from a review of the transmit lane structure and the outline at freeze, made
from the requirements and the specification alone, and rows L-29 and L-30
from a review of the lane's output buffer made the same way. Rows E-1 to E-5
come from the review of the plan for functional ECO 1 (release 1.1), and rows
E-6 to E-14 from a review of its interface and specification text, made from
the requirements and those two documents alone before the RTL patch was
written. Rows P-1 to P-5 are cases at the pins found after release 1.1 in
the RTL of both releases, mended in release 1.2, and row P-6 a case of
release 1.2's RTL, mended in release 1.3. Rows P-7 and P-8 are cases of
release 1.3's RTL, mended in release 1.4, and row P-9 a case of release
1.4's RTL, mended in release 1.5. Test names are runs of the testbench
(``test=NAME``), checks of the sign-off tool, or the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Frames on a fixed 4-cycle grid. A write whose beat 0 arrives two
       cycles after a frame boundary has its frame ready at edge 6 and waits
       for the slot at edge 12, 10 cycles against the mirror limit of 8.
     - high
     - A frame can start on any core cycle, marked by the start flag on
       command lane 7. The mirror latency is 7 at every phase.
     - ``test=latency`` (all four phases, ``mirror_latency``)
   * - DR-2
     - An acknowledge carried only in group 0 of an idle frame is written by
       group 0 and skipped by group 1. The core waits for a partner that
       never comes, or pairs sequence 5 with 6 and fails the link.
     - high
     - There are no idle frames. Every frame is sent on both groups and
       paired on the core side.
     - ``test=link`` (acknowledge-only frames with one write in flight)
   * - DR-3
     - The receive reader could stall. With ``rd_rsp_ready`` low for 48
       cycles and 12 mirror reads outstanding, a depth-8 buffer overflows in
       about 32 cycles. A rewrite at the head finds all 256 entries waiting
       on the mirror, so nothing behind it is read. A fifth failing read
       finds the four retry slots busy.
     - high
     - The core pops every pair at once and applies acknowledges and credits
       in that cycle. Mirror data goes to a four-line return buffer with a
       slot reserved at issue. Four entries are held back for rewrites. A
       failing read with no free slot is parked in the read scoreboard.
     - ``test=backpressure`` (``rd_rsp_ready`` low for 200 cycles),
       ``test=errors`` (full buffer with a local double-bit error, five
       failing reads)
   * - DR-4
     - A mirror read request did not fit its command field: type 2,
       sequence 4, index 6, address 46 and CRC 8 make 66 bits in 64.
     - high
     - The two groups' command bits form one 120-bit header with a CRC-16
       checked after pairing. Read requests ride in the data lanes of a read
       frame, one in each (72,64) word, up to eight a frame.
     - ``test=reads`` (mirror policies), ``test=errors`` (retries from the
       mirror), frame decoding in the bench's mirror controller on every run
   * - DR-5
     - The entry header needed 65 bits (address 46, tag 10, mask 2, rewrite
       flag 1, read index 6) in a 64-bit macro word.
     - high
     - The header holds address and tag only (56 bits). The mask and the
       rewrite marking are scoreboard flip-flops.
     - ``test=errors`` (rewrites), floorplan check script in CI (9 + 2 + 2
       macro instances)
   * - DR-6
     - A one-bit generation let a stale acknowledge complete a reused entry.
       Entry 17 waits on a stalled mirror, mirroring is turned off and it
       completes with status 1, it is reused twice, mirroring is turned on,
       and the late acknowledge matches generation 0. A write with one copy
       is then reported mirrored.
     - high
     - A 4-bit mirror epoch in the link identifier, stepped when
       ``mirror_enable`` is set. Acknowledges of another epoch are dropped.
       Reads use the mirror again only after ``mirror_in_sync`` is set.
     - ``test=mirror_toggle`` (stale acknowledges released after
       re-enable), message model
   * - DR-7
     - The transmit window compares a lane with its forwarded clock at the
       same edge. Charged the 30 ps setup uncertainty and the derate of a
       160 ps clock-to-pin path, every lane has 35 - 30 - 16 = -11 ps before
       any mismatch.
     - high
     - Jitter is common to a lane and its clock at one edge, so both sides
       take the 8 ps same-edge uncertainty, as the locked limits state. The
       transmit branch is kept to about 160 ps, which leaves 11 ps for lane
       mismatch.
     - sign-off timing at SS and FF on the routed layout; planned: the
       per-lane report of all 176 lanes (script not written yet)
   * - DR-8
     - A core reset alone could reuse identifiers outstanding outside the
       block. Read index 0 for line A is pending at the local controller,
       the core is reset, index 0 goes to line B, and A's line returns as
       B's with a clean check. Stale commits and restarted credits fail the
       same way.
     - high
     - The local controller drops its outstanding requests on
       ``core_rst_n``, and after a core reset the link retrains before any
       frame, with the mirror controller discarding what it received
       before.
     - ``test=core_reset``
   * - DR-9
     - ``mirror_enable`` and the read policy were ``cfg_clk`` flops with an
       asynchronous reset, feeding core logic timed as synchronous. A reset
       edge 0.4 ns into a core cycle can split the allocator's view or go
       metastable, and the reset value changes the mode without a write.
     - high
     - Core and cfg logic are reset synchronously. The datapath controls
       are ``core_clk`` flops written by a strobe from the port and reset
       only by ``core_rst_n``.
     - ``test=cfg_reset``
   * - DR-10
     - With ``rx_fwd1`` stopped, group 0's buffer laps, no pair completes,
       no acknowledge arrives, the 256 entries fill in about 1 us, and the
       west channel stalls with no status.
     - medium
     - The link is marked failed, with status and interrupt, on a sticky
       buffer overflow, on one group silent for 16 core cycles while the
       other delivers, or on frame counts more than two apart.
     - ``test=link`` (stopped ``rx_fwd1``, recovery by retrain)
   * - DR-11
     - South pins could not sit on M4, which is horizontal in ASAP7.
     - low
     - West and east pins on M4 (M6 second), south pins on M5 (M7 second).
     - floorplan check script in CI (pin sides and layers)
   * - R2-1
     - Reads outstanding at the mirror when it is lost or disabled never
       return. Their read indices and return slots stay held, and a return
       that arrives late lands in a slot already given to another read.
     - high
     - Reads outstanding at the mirror are reissued to the local copy, a
       retry whose partner is the mirror ends with status 2, and their
       return slots are released. Read requests and returns carry the epoch
       and index, and a return that matches no outstanding mirror read is
       dropped.
     - ``test=mirror_toggle`` (reads outstanding at the mirror), message
       model
   * - R2-2
     - An entry freed at its last commit, with the completion queued by
       entry number, can be reused while ``wr_cpl_ready`` is low, so the
       completion reads a new tag. Entries completed by a mirror disable
       have no commit to take the tag from.
     - high
     - The entry stays allocated until its completion is accepted. The tag
       comes from the commit that finished the entry when the completion
       register is free, else from the header SRAM in its free cycle, one in
       four at full rate.
     - ``test=backpressure`` (``wr_cpl_ready`` low for over 1,000 cycles
       with 250 writes committed), ``test=mirror_toggle`` (tags of
       mirror-lost completions), pipeline model
   * - R2-3
     - A transmit frame lost on the way, or a companion die that goes silent
       on both groups. No group is more silent than the other and an idle
       mirror legitimately sends nothing, so no check fires, and the writes
       wait for ever.
     - medium
     - An age sweep over outstanding mirror writes and reads, one age bit
       each, ticked every ``AGE_PERIOD``. A request that sees two ticks
       marks the link failed (cause ``age``) with its interrupt.
     - ``test=link`` (dropped frame, silent companion die)
   * - R2-4
     - An AXI4-Lite write to CONTROL while the core is in reset is answered
       OKAY and lost, because its register is held in reset. Software
       believes that mirroring is on.
     - medium
     - ``s_axil_awready`` and ``s_axil_wready`` stay low until the core
       reset has ended, and the write then takes effect. Reads are answered
       throughout.
     - ``test=cfg_reset`` (write during a core reset), ``test=resets``. A
       write accepted in the few edges before the core reset reaches the
       port is still answered and lost; the interface states those edges
       (``make fourstate``, reset edges).
   * - R2-5
     - The short transmit branch (about 150 ps) against the main tree (about
       300 ps). With the lane flops on the branch, ``core_clk`` skew is
       about 150 ps against its limit of 80 ps, and every lane needs a hold
       fix.
     - high
     - The branch is padded to the mean arrival of the main tree (ten
       repeaters along the centre band), so the lane flops on it stay inside
       the ``core_clk`` skew (317.5 ps against a register mean of 312.2 ps at
       SS in run r06). With the toggle lane cell (L-7) the flops that make
       the pin edges are on the branch, and ``second_q`` stays on the main
       tree.
     - sign-off clock and timing checks at SS and FF on the routed layout;
       ``make lanes`` (``handoff/mwd_lanes.csv``); ``make clocks``
   * - L-1
     - Scan chains stitched by location only cross between the ``core_clk``
       tree and the receive trees about a thousand times. In shift the
       receive flops take ``core_clk`` through their test muxes about 180 ps
       after the core tree at FF, so every link into them misses hold (run
       r04, 1,018 endpoints, worst -160 ps).
     - high
     - The chains take the clock domains one after another, so that only
       a few links cross between trees (run r05: 96 endpoints before
       routing).
     - sign-off timing, shift mode at FF; ``make scan-shift``
   * - L-2
     - ``scan_en`` is constant in the functional constraints, so
       repair_design left its 19,501 loads on one net, and global routing
       stalled on it (run r04).
     - high
     - The flow frees ``scan_en`` before repair_design, which gives it a
       buffer tree.
     - sign-off electrical checks; global routing of r05
   * - L-3
     - The scan cells' Liberty checks on SI carry no condition that the case
       analysis on ``scan_en`` reaches, so functional timing judged SI paths
       that cannot be selected (receive capture SI at -34 ps, SS).
     - medium
     - The functional constraints switch off the SI checks of the scan
       cells, and the shift constraints their D checks, each with its
       reason.
     - sign-off timing in both modes
   * - L-4
     - A mirror dispatch decided in the cycle before ``mirror_enable`` falls
       still went out in the cycle that cleared the masks, so a write frame
       left for an entry that had just completed local only.
     - high
     - The dispatch is dropped in the cycle that the disable clears the
       masks.
     - ``test=mirror_toggle`` (disable swept over 16 offsets)
   * - L-5
     - ``wr_cpl_status``, ``rd_rsp_status``, ``rd_rsp_last`` and
       ``lp_wr_last`` had no reset and were unknown until their first
       transfer.
     - low
     - They are reset.
     - ``make fourstate``
   * - L-6
     - In shift the transmit pins still switch with the branch clock, about
       22 ps before the mean ``core_clk`` arrival at FF, against the output
       budget of 0 to 3 ns (run r04).
     - low
     - The toggle lane cell (L-7) puts a flop and the pin XOR between the
       branch and each pin, which gives the pins 46 ps of hold in shift
       (run r06).
     - sign-off timing, shift mode at FF
   * - L-7
     - The AO222 lane cell, whose select is the transmit branch clock, put
       the transmit lanes 25 to 32 ps outside the 35 ps window at SS (run
       r04: setup -25.6 ps, hold -32.3 ps). The clock is the data in that
       cell, so the timer credits none of the 250 ps branch, and both the
       5% derate and the Liberty capacitance ranges of the 90 select inputs
       on each group net grow with it. Even an exact copy of the clock lane
       missed the window at SS.
     - high
     - A toggle lane cell: a rising-edge and a falling-edge scan flop on the
       branch and a single XOR at the pin. The forwarded clocks are
       generated with ``-edges {1 2 3}``, so that the shared branch is
       credited, and the branch is padded to the mean arrival of the tree,
       because the lane flops are ``core_clk`` registers.
     - transmit window after clock tree synthesis of run r06 at SS and FF,
       on placement parasitics (see *Conebill-MWD specification*,
       "Transmit window"); ``make lanes`` and sign-off on the routed run
       r07 (within the window at FF; SS in row L-14)
   * - L-8
     - In shift every receive domain takes ``core_clk`` through its test mux
       and arrives about 160 ps after the core tree at SS. The chain heads
       in those domains (from ``scan_in``) and the links between domains
       missed hold by up to 134 ps, and repair_timing stalled on them: it
       went on adding buffers elsewhere with the worst endpoint unchanged
       (run r06, -79 ps after 3,000 buffers).
     - high
     - The tree stage ends with a session of its own that reads the shift
       constraints at both corners and puts one buffer per round at the pin
       of every endpoint under 8 ps (``flow/shift_hold.tcl``; 43 buffers on
       r07, -134 ps to +8.2 ps before routing).
     - sign-off timing, shift mode at SS and FF
   * - L-9
     - Hung on the nearest leaf, the SRAM clock pins came 33 ps after the
       flops (365 ps insertion against 350), and that leaf's extra load and
       wire broke the clock slew limit at TT (90.7 ps against 60, run r04).
     - medium
     - Each SRAM clock pin gets a buffer of its own beside the pin, a copy of
       the nearest leaf driver on that leaf's parent net (run r07: SRAM pins
       308 to 332 ps, ``core_clk`` 345 ps insertion and 62 ps skew at SS, and
       the clock slew at TT no longer at that leaf).
     - ``make clocks``; sign-off clock checks
   * - L-10
     - One capture driver for the 88 flops of a receive group, which stand
       in a column about 100 um long, reached them in 107 to 125 ps at SS
       (run r04, 120 allowed).
     - medium
     - Each half of the column has a driver of its own (run r07: 102 to
       113 ps and 91 to 101 ps at SS).
     - ``make clocks``
   * - L-11
     - ``test_mode`` is under case analysis in the functional constraints,
       so the flow's port buffering passed it over, and the unbuffered net
       reached the receive test clock muxes at 407 ps of slew (run r04, 320
       allowed).
     - medium
     - A buffer at the pin drives one buffer beside each test clock mux.
     - sign-off electrical checks
   * - L-12
     - M9 is thin, so the bump current spreads mostly in the straps under
       each pad. With M8 and M9 at 21.6 um a 16 um pad met one strap of its
       net, and static IR reached 5.1% on VDD (run r04, 2.5% allowed).
     - high
     - M8 and M9 run at 5.4 um (1.6 um straps, 1.1 um apart), which gave
       2.2% on both rails on r04's layout and 2.20% (VDD) and 2.18% (VSS) on
       r07. M5 to M7 are unchanged, so the ECO stage can rebuild the grid of
       a routed database.
     - sign-off IR check with the feed points of ``make bumps``
   * - L-13
     - With both corners loaded, the latency of a forwarded clock mixes
       them (slow lanes against a fast clock), and the ECO session saw
       200 ps of false misses on the transmit lanes, on which repair_timing
       crashed (run r07).
     - medium
     - The ECO stage leaves the transmit ports out of its repair. The lanes
       are judged one corner at a time by ``make lanes`` and sign-off.
     - ``make eco``; ``make lanes``
   * - L-14
     - Even with the toggle cell the transmit window is about 0.5 ps short
       at SS for a lane that matches its clock exactly, because the 5%
       derate and the capacitance ranges act on the lane flop, pin XOR and
       output buffer that the lanes do not share with the clock. Group 1's
       lanes also come 3 to 10 ps after ``tx_fwd1`` (run r07 after its ECO
       round: -11.1 ps at SS, +0.7 ps at FF).
     - high
     - The pin XOR drives the pin alone, each group has one branch driver
       per edge, the transmit pins follow the lane rows, and the clock
       lanes carry the data lanes' loads (runs r08 and r09). On r09's routed
       database with the flow's extraction every lane is within the window:
       worst +0.7 ps setup and +3.4 ps hold at SS, +12.5 ps at FF. The
       sign-off run on r09 has not been made yet.
     - ``make lanes`` (``handoff/mwd_lanes.csv``); sign-off timing of the
       transmit ports
   * - L-15
     - The flow kept the core of the first synthesis (206.5 x 206.8 um) after
       the RTL froze, although 52% of the frozen netlist needs only 41,512
       um2 of core.
     - medium
     - The outline is fixed at freeze (core 204.984 x 202.5 um, die 43,694 um2),
       derived in the specification. Macro rows, pins, grid, bump feed points
       and the floorplan check read it from the database.
     - ``make check-floorplan`` (core area against the frozen netlist); sign-off
       goal ``die_area_um2``; run r09
   * - L-16
     - The forwarded clock pins were timed with the default 10 fF output load,
       while they go to the same PHY driver type as the lanes, which carry
       5 fF. The clock lane had a larger output buffer for it.
     - medium
     - The functional constraints load ``tx_fwd0`` and ``tx_fwd1`` with 5 fF, and
       the clock lanes are built exactly as the data lanes.
     - sign-off sdc and timing checks; ``make lanes``; run r09
   * - L-17
     - The database signed off as r07_eco came from one-off sessions (a net
       renaming applied by hand to the fill-stage database, the final report
       and GDS made again), so no command rebuilds it.
     - high
     - The renaming lives in the ECO stage, and the database judged is the one
       that ``make signoff`` builds from an empty build folder at a committed
       state, with no step by hand.
     - ``make signoff`` (run r09)
   * - L-18
     - Signal slew was left to the ECO round: 47 pins over 320 ps at SS in
       r07_eco, on weak scan-flop outputs driving long nets and on long scan
       links.
     - medium
     - repair_design runs with 20% slew and 10% capacitance margins after
       global placement, after the clock tree and in the ECO round.
     - sign-off electrical checks (run r09)
   * - L-19
     - One ``BUFx24`` drove the 90 lane flops of each transmit group, which gave
       71.2 ps of clock pin slew at TT (60 allowed).
     - medium
     - Two ``BUFx24`` per group, one for each edge's 45 flops, on the same
       branch net.
     - sign-off clock checks; ``make clocks`` (run r09)
   * - L-20
     - CI took 27 minutes with its parts one after the other, and the bench's
       bad-input cases (``make bench-cases``) were not in it.
     - low
     - The CI parts run side by side with pinned thread counts, and
       ``bench-cases`` is one of them (13 minutes measured on a clean
       checkout).
     - ``.ci/run``
   * - T-1
     - The window budget still described a lane with an output buffer, and
       its only evidence was the table of run r06.
     - high
     - The budget is derived again for the lane as built, with the structures
       compared on one database, and each figure names its run.
     - specification, Transmit window; ``make lanes`` on r09
   * - T-2
     - Lanes further along the group net from the driver switch later than
       the clock lane (about 1.7 ps for 6 um on M3 in a stand-alone model).
     - medium
     - Each group's drivers stand at the centroid of its lanes, 4 um inland.
       A trim of the clock lane and a group net on M5 were not done.
     - ``make lanes`` (skew column); open
   * - T-3
     - Transmit pins 0.192 um apart against lane rows 0.27 um apart put the
       end lanes up to 3.4 um from their pins, with unequal pin wires.
     - medium
     - Transmit pins stand 0.288 um apart, so every lane row lies within about
       0.4 um of its pin.
     - ``make check-floorplan``; ``make lanes``; run r09
   * - T-4
     - The clock lane's flops carry other loads than a data lane's (synthesis
       removes its constant input), and repair could resize one lane's flop
       or gate.
     - medium
     - Each clock lane gets the data lanes' two ``XOR2x1`` next-state gates
       with a tied input, so every ``QN`` net drives the same cells. Only
       ``u_pin`` is held, because a held flop or gate stopped repair_design
       (RSZ-3006); a lane that a repair changes shows in the per-lane report.
     - ``make lanes``; sign-off equivalence; run r09
   * - T-5
     - With no output buffer, a load difference between a data pin and its
       clock pin moves the lane directly (about 1.7 ps per fF at SS).
     - medium
     - The integration notes give the pin load and ask for matched loads and
       routes within a group.
     - integration notes; not timed at the ends of a tolerance
   * - T-6
     - Scan shift passes between the branch, the main tree and the receive
       trees, and a rise flop stitched ahead of its lane's fall flop would lose
       a bit.
     - medium
     - Falling-edge flops lead every chain, and the shift-mode hold stage
       repairs the links at both corners.
     - ``make scan-shift``; sign-off timing in ``shift``
   * - T-7
     - A slow (not stuck) lane driver or flop moves only its own lane, and no
       test in the plan measures per-lane delay.
     - low
     - Left to the link training at speed on the companion die.
     - not covered
   * - T-8
     - Extra delay in the lane clock path moves the lane flops away from the
       tree's mean arrival.
     - low
     - The per-lane clock buffer was dropped, and the clock report gives the
       lane flops against the tree.
     - ``make clocks``
   * - T-9
     - The clock slew limit of the locked limits is given at TT only, while
       the tree is built for SS.
     - low
     - No change. The sign-off clock check judges it as the limits give it.
     - sign-off clock checks
   * - T-10
     - With rows from 2.7 um, the south bank row's pins cannot sit on M4 tracks
       when it is flush with the core edge.
     - low
     - No change. The router reaches the pins off track, as in run r07.
     - sign-off routing and DRC
   * - T-11
     - 52% is the utilization of the netlist before scan replacement, and the
       placed design is higher.
     - low
     - The specification says so, and the floorplan check holds the placed
       utilization to 50% to 70%.
     - ``make check-floorplan``
   * - T-12
     - Small errors in the window text (the credit read as a delay, an
       unexplained 16 ps, the falling flop called the first UI).
     - low
     - Corrected in the specification.
     - specification
   * - L-21
     - The ECO round's detailed routing stopped with DRT-1231 on a pin of an
       unchanged flop, on a net the round had not touched (run r09,
       ``u_ingress.main_beat[296]/SE``).
     - high
     - Closed. The pin's net (``net20711``, driven by ``load_slew20720``)
       has no changed cell on it, and no changed cell lies within 10 um, so
       padding the new cells could not help; rerouting the neighbouring
       cells' nets had not helped either (r09). The ECO's detailed routing is now a session of its
       own, tried again by ``scripts/eco_route.sh`` with the wires taken off
       the net of every pin that DRT-1231 names (then off all nets of its
       cell). On r09 the second try routed with no violation in 31 minutes;
       r10's round routed at its first try, and a second round on r10 needed
       the retry again, for another scan-enable pin (run record r10).
     - ``make -o finish eco`` on r09 (commit 97de66c), run r10
   * - L-22
     - Holding the transmit lane flops and their next-state gates stopped
       repair_design (RSZ-3006): it cannot buffer a net with a held load.
     - medium
     - Only the pin gate is held.
     - run r09 (resize stage)
   * - L-23
     - The transmit and forwarded clock pins are driven by the lane's XOR2x2
       alone, with no output buffer (from run r09), while the architecture's
       lane has one and sign-off asks for a buffer or pad at every switching
       port: 90 ports fail port_buffers.
     - high
     - Closed. Every lane, the two clock lanes included, has the same
       ``BUFx6f`` SL between its XOR and its pin, in the lane's row, and the
       window budget was derived again with it. Run r11 passed port_buffers;
       the buffer's cost to the window is row L-31.
     - sign-off of runs r10 and r11
   * - L-24
     - The ECO round repairs on the flow's extraction and judges the nets it
       changes on estimates: r10's round ended at +5.4 ps, and the sign-off
       extraction of the routed result gave -41.3 ps at SS on 14 read
       response paths through buffers that the round itself had added.
     - high
     - Closed. ``make signoff`` runs a second round (``make eco-vt``) on
       the routed result of the first with that result's own extraction,
       which equals sign-off's. It swaps data cells of the worst paths to
       SLVT alone, so no wire changes (rows L-26, L-28). On r10's result
       it met setup with 8 swaps (+5.0 ps at sign-off); in run r11 the first
       round already left +5.9 ps, the second made no swap, and sign-off
       gave +4.7 ps at SS.
     - sign-off of runs r10 and r11
   * - L-25
     - The flow's stage metrics of r10 equal r09's up to global routing, but
       detailed routing did not repeat (32,310 violations after the first pass
       against 32,599), so two runs of the same commit give different
       databases from there on.
     - medium
     - Recorded. Each figure names its run; a run is repeated as a whole,
       never joined to another run's stages. The release run r14 (8
       threads) gave r13's databases byte for byte up to the first ECO
       round, detailed routing included, and r13-vt's after the swap
       round. Run r15 on another host of the same kind (AMD EPYC) and a
       run on an Intel Xeon host both differ from r14: the Xeon run counted
       44,755 violations after the first routing pass, r15 44,882 in both of
       its attempts. On r15's host two runs of global placement gave
       databases with other file sums but the same DEF: ``flow/east_edge.tcl``
       removes instances in the order of their handles' text, which holds
       memory addresses, so the ids of the next new instances change from
       run to run. The content was equal up to the clock tree. Run r16, on
       r15's host with the same flow sources, gave the same DEF as r15 up to
       global routing (the supply nets' pin order aside) and the same route
       guides, and its detailed router counted 44,723 violations after the
       first pass against r15's 44,882, while r15's two attempts from one
       global route file had counted the same: the internal order alone
       changes detailed routing, on one host as between hosts. So a database
       sum compares runs only as DEF (``scripts/run_record.sh``), and each
       release run is judged on its own figures.
     - runs r09, r10, r13, r14, r15 and r16
   * - L-26
     - The second ECO round swapped cells of the worst setup paths to SLVT,
       and the paths it read began at the clock source: on a trial on r10's
       database it swapped clock buffers and launch flops too, which moved
       clock arrivals by up to 9 ps and broke hold in the shift mode at FF
       (-1.5 ps, ``u_scoreboard.candidate_entry[2]`` to the scan input of
       ``taken[86]``), a mode that the round does not time.
     - high
     - Closed. Flops and every cell on the clock network keep their cells;
       with data cells only, 8 swaps took r10's setup at SS from -41.3 to
       +5.0 ps, and sign-off's slack check on the result passed (hold shift
       FF +1.3 ps, as before the round).
     - ``signoff run --only slack`` on the trial (run record r11)
   * - L-27
     - The cell report's bad input (every LVT cell made SLVT) stopped with
       ODB-0368 on the transmit branch, which has been held since commit
       e365361, so ``make timing-cases`` failed without testing the report;
       it had not been run since.
     - medium
     - Closed. The bad input skips held cells, and ``make timing-cases``
       passed on the clock tree database of trial r11-cts (all five bad
       inputs rejected).
     - ``make timing-cases``
   * - L-28
     - The resizer's own threshold voltage move alone (``repair_timing
       -sequence vt_swap``) ended in a segmentation fault on r10's routed
       database, and its other moves change cell sizes and so need new
       wires.
     - low
     - The second ECO round makes its swaps itself, and a check of its own
       rejects any change other than a swap to a twin of the same size, place
       and pin shapes (``make eco-vt-case``: a resized and a moved cell, both
       rejected on r10's database).
     - ``make eco-vt-case``
   * - L-29
     - The per-lane report finds the lane cell past any buffers, so it would
       pass a lane whose output buffer is missing, doubled or of another
       cell, as long as its timing holds.
     - low
     - Closed. The report now fails a transmit pin that is not driven by one
       buffer with the lane's XOR directly behind it, and any lane whose
       buffer differs from the other lanes' (``make timing-cases``: one
       buffer made a ``BUFx4f``, rejected on the clock tree database of
       trial r11-cts).
     - ``make timing-cases``
   * - L-30
     - After the output buffer went in, the specification and the lane script
       kept figures of the lane without it (the -4 ps of the uncertainty
       example, the falling edge leaning towards setup, the gate's gain and
       the buffer's delays), said that r09 failed port_buffers, and named
       only ``u_pin`` as held.
     - low
     - Corrected from the paths of trial r11-cts (the buffer at SS: 18.5 ps
       rising, 16.5 ps falling; ``u_pin`` about 8 ps faster).
     - specification
   * - L-31
     - With the output buffer, each transmit lane's setup and hold margins add
       up to only 4 to 6 ps at SS on the routed database, so the spread of
       the lanes' ``QN`` loads decides the window. The scan link buffer of
       each lane flop is left to the legalizer, which in run r11 moved it 3
       to 19 um from its flop; the ``QN`` wire capacitance follows that
       distance (correlation 0.87 over the 180 lane flops), and
       ``mtx0_cmd[1]`` and ``mtx0_data[30]``, with the heaviest nets,
       missed setup by 0.9 and 0.7 ps at SS.
     - high
     - Closed for the links; the window stays open under row L-32. Fixing
       the links in the nearest free sites (trial r11-tap) left them 8 um
       away at the median and put 8 rows out at the clock tree, so it was
       not kept. The flow makes both link buffers of a lane in its own row,
       each beside its flop, held at ``BUFx2`` (from commit 76a10c7). In
       run r12, made with it from a clean checkout, every link lies beside
       its flop and the worst transmit row at SS went from -0.9 to -0.7 ps,
       but three rows still miss, for the cause of row L-32.
     - run r11, trials r11-tap and r11-link, run r12
   * - L-32
     - Each lane flop's ``QN`` net also drives the ``XOR2x1`` in front of
       the lane's other flop. The east-edge script placed these gates one by
       one in the nearest free spot beside the lane rows (a clock lane's two
       were left to the legalizer), 0.9 to 9.3 um from their flops, so the
       ``QN`` nets spanned 2.5 to 11.0 um (5.3 um at the median). In run r12
       the three rows late at SS are those of the lanes with the longest
       nets: ``mtx0_data[2]`` at both edges (-0.7 ps; spans 10.4 and 11.0
       um) and ``mtx1_cmd[6]`` falling (-0.15 ps; 7.4 and 8.2 um). The lane
       next in order, ``mtx0_data[1]`` (7.6 and 8.1 um), kept +0.6 ps.
     - high
     - Closed. The flow places both gates in the lane's row between the
       rising flop's link buffer and the falling flop, and a clock lane's
       two in spots kept for them (commit 66b7af1); holding them stopped
       repair_design (RSZ-3006), so they are fixed in place but not held.
       On the clock tree database every rising ``QN`` net spans 2.7 um and
       every falling one 5.55 um in all 90 lanes. Run r13, ``make signoff``
       from a clean checkout of ee4f2a6, passed the transmit window at SS
       (setup +0.61 ps at ``mtx1_cmd[7]``, hold +2.8 ps) and FF (+11.8 /
       +13.3 ps); the margin at SS is small (row L-34).
     - run r12, trial r12-gates, run r13
   * - L-33
     - Run r13 failed hold at FF in both modes at two SRAM address pins,
       ``addr_in[4]`` of ``u_wbuf.g_word[0]`` and ``g_word[1]``
       ``.u_bank1_data`` (-0.28 and -0.21 ps), both driven by one LVT
       ``BUFx2``. The path's cells are the same before and after the first
       ECO round, which took it from +4.7 to -0.28 ps (the buffer's delay
       fell from 43.8 to 38.3 ps at the same load) while its hold repair,
       on estimates for the nets it changed, read +3.3 ps. The swap round
       repaired setup alone, so the miss stayed.
     - high
     - Closed on trial r13-vt. The swap round also mends hold: a data cell
       on a path under 3 ps of hold goes to its RVT twin unless that takes
       setup below the round's margin (commit d09bca6). On r13's first-round
       result it swapped that buffer alone; sign-off of the result
       (r13-vt) passed every check, hold at FF +3.8 ps in both modes. The
       round's check still rejects its bad input. The release run r14,
       ``make signoff`` from a clean checkout of 9e07edd, made the same
       swap and passed sign-off (hold at FF +3.8 ps in both modes).
     - run r13, trial r13-vt, release run r14, ``make eco-vt-case``
   * - L-34
     - The transmit window at SS is met with +0.61 ps of setup and +2.8 ps
       of hold in r13: each lane has only about 5 to 7 ps of the two
       together at SS, and routing took 0.3 to 1.0 ps of it from the clock
       tree figures. Detailed routing does not repeat exactly (row L-25), so
       another run of the same commit may land either side of the limit.
     - medium
     - Open (recorded). The per-lane report judges every run; the margin
       is in the README. The release run r14 repeated r13's routing
       exactly and met the window with the same +0.61 ps; a flow change
       that moves any lane cell or wire can take it either side.
     - runs r13 and r14
   * - L-35
     - ``make signoff`` as changed for ECO 1 (rounds as file targets, no
       intermediate GDS, both levels under one ``make -j 3``) had run end
       to end only on scratch folders. In release run r16 it stopped twice:
       release 1.0's routed database no longer got its ``6_final.sdc``,
       which the first ECO round copies (stopped after the round's
       routing), and the swap round's GDS merge ran beside its final report
       under the inherited job slots and read the DEF before it was
       written.
     - high
     - Closed. The routed database's target asks the flow for
       ``6_final.sdc`` again (commit 54efaa4), every call of the flow in
       the ECO rounds runs one recipe at a time (ed37c3b), and each
       round's repair, routing and final report are file targets of their
       own, so that the run went on from the first round's routed database
       instead of routing it again. Release 1.0's scripts and settings are
       unchanged; the databases are judged in r16's own record.
     - release run r16

   * - L-36
     - Two sign-off runs at once do not fit the machine's 48 GB: in r16's
       part 5 the kernel killed ``mwd_eco1``'s sign-off run when a
       ``--release`` run of ``mwd``, started by hand, ran beside it. Under
       ``make signoff`` the two levels' runs were kept apart only by the
       record's lock, so without ``RECORD=1`` a resumed run could start
       both at once. And a resumed ``make signoff`` ran every sign-off run
       again, passed or not (release 1.0's, 30 minutes, ran twice in r16).
     - medium
     - Closed in commits 003a966 and 82c1c8c: the two sign-off runs take
       one lock whether or not they write the record; each sign-off run and
       each level's own scripts are file targets with a stamp in
       build/stamps, dated after the database they judged and the sources'
       sum, which ``scripts/build_stamp.sh`` rewrites only when a source
       changes. r16's part 6 ran the unfinished parts by name, since its
       first parts had no stamps. After the release, on r16's build folder,
       ``make signoff`` stopped by hand during ``mwd_eco1``'s sign-off went
       on with that run alone (own scripts and release 1.0's sign-off not
       repeated), and a third start ran nothing but ``lanes-equal``.
     - release run r16 (parts 5 and 6), runs/r16_release_run.rst
   * - L-37
     - Release run r17 failed signal slew alone: 13 pins over the 320 ps
       limit at SS and TT and 30 at FF (worst 342.7 ps), on six nets of
       read control's local read queue, the worst a ``BUFx10`` with 99
       loads. The first ECO round repairs design rules on estimates for the
       nets it changes, and its routing, tried three times on DRT-1231 (row
       L-21), laid more nets again; nothing after the routing read slew.
     - high
     - Closed. A design-rule round runs between the first round and the
       swap round (``make eco-drv``, commit 132380f): ``flow/eco.tcl`` with
       design rules alone, on the first round's routed database with its
       final extraction, then the same routing and final report. On r17's
       database it read the same 30 pins as sign-off, added 3 buffers on 6
       nets and routed 5 nets at the first try. The swap round keeps a hold
       swap only if no pin goes over its slew limit. Sign-off of the result
       (release run r18): worst slew 265.9 ps at SS, 260.2 ps at FF.
     - release runs r17 and r18, runs/r18_release_run.rst

   * - E-1
     - ``make signoff`` with the ECO does not fit a session that must land
       within six hours. Release 1.0's run took 260 minutes, and an ECO that
       waits for sign-off's extraction, with two routing tries, its own
       sign-off and scripts, ends at minute 342 to 388.
     - high
     - Open. The ECO stage reads the swap round's own final extraction,
       which equals sign-off's, so it starts beside release 1.0's sign-off
       run, and every round is a chain of file targets, so that a run goes
       on in the next session from the last database written. In r16
       release 1.0's part took 3 h 52 min to its final database and 30
       minutes of sign-off (with 25 minutes lost to two stops of ``make
       signoff``, review L-35); the ECO's graft and repair took 7 minutes
       beside the sign-off and its routing 26. The run did not end within
       its first session. In all, r16's work without its stops came to
       about 4 h 55 min on this host (release 1.0's flow 2 h 27 min, its
       rounds 50 min, its sign-off 30 min beside the ECO's graft and
       repair, the ECO's routing 29 min, report 5 min and sign-off 34
       min); on the Xeon host at about twice the stage times it would not
       fit, so the run resumes from the last database written (six parts
       in r16, over two sessions).
     - release run r16 (runs/r16_release_run.rst)
   * - E-2
     - CE_THRESHOLD = 4 and INGRESS_CORRECTED = 0x0123. Software clears the
       counter in the cycle that counts a beat with four corrected words.
       The counter goes to 4, which is no crossing from 0x0123, and it never
       counts up from below 4 again, so the interrupt is lost.
     - medium
     - In a cycle that writes the counter, the crossing is taken from the
       cleared value. The interface says how software re-arms.
     - ``test=errors`` (full clears meeting 1 to 4 words at thresholds 1 to
       4, byte clears, a clear swept over the counting cycle); its bad input
       ``eco/cases/ce_crossing_from_old_count.patch`` fails 17 of those
       cases (``make eco1-bench-case``)
   * - E-3
     - 17 new ``core_clk`` pins (about 7.7 fF before wire) on existing
       leaves beside the register block delay and slow every sink already
       there, with insertion at 342.2 of 350 ps, hold +3.8 ps at FF and a
       clock slew limit at TT that a leaf in this block once broke.
     - medium
     - The new flops get leaf drivers of their own on the parent net of the
       nearest leaf. Insertion, skew and clock slew are measured over every
       sink of the nets touched, and hold is repaired over all endpoints.
     - ``make clocks`` and sign-off's clocks, electrical and slack checks on
       the ECO database, not yet run (trial r15-eco1 was not routed); the
       trial's graft put the 18 ``core_clk`` flops and IRQ_ENABLE[3] on two
       new leaf buffers and no old leaf gained a load
   * - E-4
     - Stitching a new flop into the nearest chain can join the cfg and core
       trees in shift mode. Such a link missed shift hold by up to 134 ps
       in r07, and release 1.0's ECO repair reads the functional SDC only.
     - medium
     - Each new flop joins a chain of its own clock domain, and the
       shift-mode hold repair runs on the ECO database.
     - trial r15-eco1: the shift-mode repair found the old successor of the
       new run (``u_csr.counter[40]`` SI) 19 ps short, because the new leaf
       arrives early, and buffered it; scan shift of every chain on the
       grafted clock tree database. Sign-off's shift-mode hold at FF on a
       routed ECO database is not yet run
   * - E-5
     - CE_THRESHOLD becomes readable, so every read data flop's cone
       changes. With whole cones copied the patch is about 400 to 500 cells
       added and 300 removed, against 150 planned.
     - low
     - The estimate is corrected. The read data multiplexer is edited by
       hand in the netlist (one OR term a bit) and proved by equivalence.
     - sign-off's equiv (6 of 6) and frozen checks on the repaired database
       of trial r15-eco1: 416 cells added, 7 removed, none moved or resized,
       within the ECO's goals
   * - E-6
     - The outcome table works per core cycle, but nothing places an
       AXI4-Lite write or a counted beat in a core cycle. A threshold write
       whose handshake meets a beat with one corrected word sets the bit at
       one reading of the specification and not at the other.
     - medium
     - The interface gives the edge at which a write acts (the first core
       edge after ``s_axil_bvalid`` rises), the counting edge of a beat,
       the edges of IRQ_STATUS[3] and ``irq``, and what a read samples.
     - ``test=errors`` (each meeting placed by edge and tried at four or
       five placements around it, the clear sweep)
   * - E-7
     - The specification allowed a core-side update to be idempotent
       instead of edge detected. A counter clear applied at both edges of
       the strobe drops words counted in between, and a status clear
       applied twice loses a bit set at the first edge.
     - medium
     - Every write acts at exactly one core edge, the first that sees the
       strobe, as ``core_write`` does in release 1.0.
     - ``test=errors`` (a status clear from three edges after the count to
       one edge before it)
   * - E-8
     - The AXI4-Lite port still accepts a write in the edges after
       ``core_rst_n`` falls while the core registers behind it are already
       in reset, and the write is answered OKAY and lost. The west ports
       transfer at edge 5, the edge at which their logic is reset.
     - medium
     - Not fixed in ECO 1, whose change is limited to the threshold
       interrupt. Closed in release 1.2 (row P-4).
     - ``make fourstate`` (reset edges), ``test=reset_ports``
   * - E-9
     - Threshold 2, bit set. Software clears the counter first, two words
       are counted and cross again while the bit is still 1, and the status
       clear that follows loses that crossing for good.
     - medium
     - The interface gives the re-arm order: threshold, then status clear,
       then counter clear, and a counter clear when the interrupt is first
       enabled.
     - ``test=registers`` (re-arm by a counter clear and by raising the
       threshold; a threshold written at or below the count sets nothing)
   * - E-10
     - A threshold written a byte at a time passes through half-written
       values, which can set the bit early (0x0100 to 0x0205 via 0x0105 at a
       count of 0x0103) or miss the crossing.
     - low
     - The interface requires CE_THRESHOLD to be written whole and states
       what a single-byte write does.
     - ``test=registers`` (writes of byte 1, byte 0, strobes 0xC and 0, and
       0x03D to 0x03F reaching CE_THRESHOLD)
   * - E-11
     - Address bits 1:0 are ignored, so 0x03E is CE_THRESHOLD, yet "SLVERR
       above 0x03C" would answer it with an error. The read data of an
       SLVERR read was not given.
     - low
     - SLVERR is for addresses from 0x040 up (0x03C up in release 1.0), with
       read data 0.
     - ``test=registers`` (0x03C answers OKAY, 0x040 to 0xFFC answer SLVERR
       and read 0)
   * - E-12
     - The counters were listed as RC, which usually means cleared by a
       read, while the text clears them by a write. A model built on
       read-clear predicts a crossing after a read.
     - low
     - The access type is WC, and the interface says that a read never
       clears a register.
     - ``test=errors`` and ``test=registers`` (the counters are read back
       without change between counts)
   * - E-13
     - The interface said that ``irq`` falls at the second ``cfg_clk`` edge
       after a core reset clears IRQ_STATUS. With ``irq`` one ``cfg_clk``
       register it falls at the first.
     - low
     - The interface states the ``irq`` latency once, for set, clear and
       enable.
     - ``test=core_reset`` (``irq`` falls exactly at edge 6 or 7, with the
       pin falling on either phase of ``cfg_clk``)
   * - E-14
     - No edge table for ``cfg_rst_n``: a threshold write whose handshake
       meets the reset lands or not depending on when the port is cleared,
       and neither outcome was stated.
     - low
     - The interface gives the edges of the cfg reset at the port and
       states that a write takes effect exactly when its response is
       raised.
     - ``test=cfg_reset`` (CE_THRESHOLD read in the first cycle after an
       8-cycle cfg reset, a crossing counted during it)
   * - E-15
     - In release run r16 the ECO stage's detailed routing ended with 0
       violations but left the ECO's 403 nets of two or more pins
       unrouted, and ``flow/eco_route.tcl`` stopped before writing the
       database: none of the 406 nets that the graft made had a route
       guide. The repair sessions reconnect a pin of each changed net after
       ``global_route -start_incremental``, but the incremental router of a
       new session has no routes and took up none of them (GRT-0009:
       rerouting 0 nets). The trial r15-eco1 never reached the check.
     - high
     - Closed in commit aaf046b: each
       repair session takes the old guides off every net whose pins differ
       from release 1.0's and runs a global route of the nets without
       wires (on r16's graft it routed exactly those 496 nets, in 8 s,
       and left none without a guide) before the incremental router
       starts, and ends with a check that every net of two or more pins has
       a wire or a guide. In r16's part 4 both sessions passed that check and
       the routing wrote ECO 1's database with 0 violations. ``make
       eco1-guides-case`` runs the func session on r16's graft without the
       global route of the nets that lost their wires, as the session stood
       before aaf046b: the check stopped it with 511 nets without a wire or
       a guide, and no database was written.
     - release run r16 (part 4, ``make eco1``), runs/r16_release_run.rst;
       ``make eco1-guides-case`` (its log excerpt in that record)
   * - P-1
     - A mirror controller that keeps every rule but acknowledges each
       write 100 to 120 cycles after it arrives, returning its credit in
       the same frame: with AGE_PERIOD 1,024 and 1,000 writes back to back
       the buffer fills, the entries near the tail wait for a credit
       across two age ticks before their frame is sent, and the link fails
       on age after about 2,000 cycles with 200 writes completed. Entries
       and read slots aged from allocation and reservation, before the
       mirror controller had their frames.
     - high
     - An entry ages only once its write frame is dispatched, which the
       transmitter takes only with a credit, and a read slot only once a
       read frame has carried its request (the transmitter reports each
       read frame). The rate falls to one write per credit return and
       every write completes mirrored.
     - ``test=slow_credits``
   * - P-2
     - A far-end frame that a core reset or a retrain leaves whole in one
       receive group and not at all in the other (group 1 arriving 0.2 ns
       after group 0): training popped only pairs, so the lone frame never
       left its buffer, and the silence check, which ran in training too,
       failed the link 16 cycles later (8 of 33 core resets and 8 of 97
       retrains in a sweep of the frame's start).
     - high
     - In training, a frame that waits alone in one group for the 16-cycle
       silence window is dropped, and silence fails the link only once it
       is up. A group that keeps delivering beside a silent one still fails
       on the occupancy gap, also in training.
     - ``test=lone_frame``
   * - P-3
     - Four reads at the mirror hold all four return slots when the link
       fails with ``mirror_enable`` still 1. A slot was released, and a read
       at the mirror reissued locally, only when ``mirror_enable`` fell, so
       the next local read's data waited on ``lp_rdat`` for a free slot and
       the read channel stopped until software cleared ``mirror_enable``.
     - high
     - Reads at the mirror are reissued to the local copy and their slots
       released as soon as ``mirror_enable`` or ``link_up`` is low, and a
       return arriving then is dropped.
     - ``test=failed_link_reads``
   * - P-4
     - The ports took transfers at edges at which the logic behind them was
       in reset: the west and local readies and valids at edge 5 after
       ``core_rst_n`` fell, and AXI4-Lite writes at the ``cfg_clk`` edge at
       edge 6 or 7, answered OKAY and lost (row E-8).
     - medium
     - The core reset synchronizer's third stage clears the west and local
       readies and valids at edge 4, and its second stage holds
       ``s_axil_awready`` and ``s_axil_wready`` low from the ``cfg_clk``
       edge after edge 2, so the last transfers are at edge 4 and a write
       offered later waits on the bus and takes effect after the reset.
     - ``make fourstate`` (reset edges), ``test=reset_ports``
   * - P-5
     - No budget for the skew between the ``cfg_clk`` and ``core_clk``
       pins. The func constraints timed the paths between the two domains
       with aligned edges, so an early ``cfg_clk`` by more than the hold
       slack of ``write_strobe`` into ``write_strobe_seen`` loses register
       writes, and the hand-off views keep only port arcs.
     - medium
     - The integration notes allow 40 ps either way, and the func
       constraints add it to the uncertainty of every path between the two
       clocks, for setup and hold in both directions.
     - sign-off of release 1.2 (setup and hold at SS and FF)
   * - P-6
     - A companion die that fails while it owes the block every credit.
       With AGE_PERIOD 300, 15 credits granted, each write acknowledged 1
       to 6 cycles after it arrives and its credit returned 250 cycles
       later, 40 writes back to back: the 15 frames are acknowledged, the
       die goes silent, and 25 writes wait for a credit. Since row P-1 only
       a request whose frame has left ages, so nothing aged, STATUS stayed
       0x11 and the west channel stalled with no status once the buffer was
       full; the same with read_policy 1 and eight reads waiting in the
       transmitter.
     - high
     - The transmitter ages the wait for a credit as a request of its own:
       at each age sweep at which a write, rewrite or read waits with no
       credit held, and no credit arrived nor wait began since the sweep
       before, a count goes up, and the third such sweep in a row fails the
       link with cause age, at the latest four age periods after the later
       of the last credit's arrival and the start of the wait. Waits that
       never go three age periods without a credit (row P-1's cases, and one
       credit returned 180 to 190 cycles after each frame at AGE_PERIOD 100)
       never fail it. The interface and the integration notes ask the
       controller to return a credit at least every two age periods while
       the block waits.
     - ``test=silent_credits`` (fails on release 1.2's RTL),
       ``test=slow_credits``
   * - P-7
     - A far-end frame left whole in group 1 alone by a core reset (or by
       the drain of a retrain), with the far end answering the block's
       training at once and numbering its training frames from 0. With the
       stale acknowledge numbered 4, group 0's first training frame (0)
       reached its buffer head as the stale frame's 16-cycle window ended.
       Training dropped the head of the group that was behind by sequence
       number, which was group 0's training frame, then its next one, and
       the frame counts drifted three apart, so the link failed on silence
       (0x020, and 0x022 after a retrain) for stale numbers 2 to 8.
     - high
     - While training, when the buffer heads differ in sequence number, the
       head of the group that holds more frames is dropped, and nothing is
       dropped while both hold as many. A reset or a drain leaves each group
       holding the far end's frames from some frame on, so the group that
       holds more has the lone frame at its head, whatever the sequence
       numbers.
     - ``test=stale_training`` (fails on release 1.3's RTL),
       ``test=lone_frame``
   * - P-8
     - One credit in all at AGE_PERIOD 100, each write acknowledged within
       20 cycles and its credit returned 180 to 190 cycles after the frame,
       and bursts of three writes after idle spells of 260 to 420 cycles.
       In the burst whose wait for the credit began a few cycles before an
       age sweep, the credit came back 199 cycles after the frame and the
       link failed on age 10 cycles later. The sweep just after the wait
       began counted as a whole period without a credit.
     - high
     - The start of a wait for a credit counts like an arriving credit, so
       the sweep in whose period the wait began is not counted, and a wait
       fails the link only after more than three age periods without a
       credit (row P-6).
     - ``test=idle_credit_bursts`` (fails on release 1.3's RTL),
       ``test=silent_credits``, ``test=slow_credits``
   * - P-9
     - Both groups in phase, so each far-end frame reaches both buffers in
       the same core cycle. After a retrain the far end starts training 7
       cycles after the block's first training frame, and its first
       training frame carries one bit error on group 1's sequence lane for
       bit 0 (the CRC as sent), or a group 1 sequence number of 15 with a
       CRC that fits. Both buffer heads then differ with one frame each, so
       release 1.4's rule popped nothing, every later frame landed in both
       groups in the same cycle, and both buffers overflowed (0x00C) 36
       cycles after training began. With group 1 a cycle late the same
       faults trained.
     - high
     - While training, when both buffers have held as many frames with
       different heads for two cycles (longer than the groups can be apart
       in arrival), the two heads are popped as a pair, which fails its
       check and clears the run, and training goes on.
     - ``test=sequence_fault_training`` (fails on release 1.4's RTL),
       ``test=stale_training``, ``test=lone_frame``
