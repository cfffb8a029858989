Release 1.2: the release run r17
================================

r17 is the release run of Conebill-MWD 1.2: ``make signoff CORES=8 RECORD=1`` on a clean checkout
of commit a0533c7 with an empty build folder, started at 05:08:43 on this host (AMD EPYC, 15 cores,
48 GB), not pinned to cores, at 8 threads, in one part. Release 1.2 is built from RTL: release 1.0's
RTL with functional ECO 1 in it (commit 6eccf9c) and the five mends of review rows P-1 to P-5
(commit a0533c7, RTL and func SDC). ``make signoff`` builds the one level ``mwd``: the flow, the
first ECO round (repair and routing), the swap round, then the sign-off run beside the own scripts.

Verdict: SIGNOFF FAIL on ``mwd``, 26 passed, failed only ``electrical`` (signal slew): 13 pins over
the 320 ps limit at SS and TT, 30 at FF, in both modes, worst 323.0 ps (SS) and 342.7 ps (FF).
Everything else passed: setup +1.0 ps, hold +2.7 ps, clocks, IR, power 116.0 mW, DRC, LVS,
equivalence, crossings, bench, coverage, mutants and gate-level runs. The own scripts passed. The
miss stands in signoff/pending, so release 1.2 is not signed off.

Why a new layout and not an ECO
-------------------------------

The five mends touch the scoreboard (an age qualifier for each of its 256 entries), read control,
the transmitter, the receiver's training, the reset synchronizer and the readies and valids of seven
port registers, and the func SDC. Grafted into release 1.1's database, that is several hundred
registers' cones across the core, about the size of ECO 1 (411 cells) several times over, and it
would also have needed release 1.0 and ECO 1 rebuilt first, since this session's build folder started
empty. A run from RTL takes about the time of that rebuild alone and gives one database that the
release's own scripts make, so r17 is a new layout on the frozen outline with the flow of release
1.0 unchanged.

What ran beside it
------------------

The bench and four-state runs that wrote and checked the new tests ran beside the flow, on at most
4 threads; while the detailed router ran, their processes had the highest OOM score so that the
kernel would take them first (a coverage and mutant trial was stopped by hand when the router
passed 30 GB). The testbench of release 1.2 (commit 605d5c3 and later: the four new runs, the reset
edges moved to edge 4, the documents) was brought into r17's checkout by ``git pull`` before its
sign-off run started. None of those commits changes a file that the flow reads (rtl/,
constraints/, flow/), so the database is the one that a0533c7's scripts make, and the sign-off run
judged it with the testbench of the release commit.

The flow
--------

Stage times from the flow's logs (``genElapsedTime.py``), this host, 8 threads, minutes, against
r16's rebuild of release 1.0 on the same host:

================================= ============= ======= =======
Stage                             r17 ended     r17     r16
================================= ============= ======= =======
synthesis                         05:12         3       4
floorplan, placement              05:24         12      13
clock tree, shift-mode hold       05:41         17      23
global route                      06:01         20      19
detailed route (peak 42.2 GB)     07:45         104     82
fill, final report (no GDS)       07:54         8       6
first ECO round: repair           07:59         5       5
first ECO round: routing          09:40         101     32
first ECO round: final report     09:47         7       5
swap round, report and GDS        09:58         11      8
own scripts                       10:14         16      13
sign-off (part 2, by name)        11:23         64      30
================================= ============= ======= =======

Synthesis gave 111,447 cells (ECO 1's patched RTL in r16: 110,691; release 1.0: 110,296), about
760 more for the mends, mostly the 256 entries' sent flags. The detailed router
counted 46,066, 7,796, 5,894, 204, 12, 2, 1, 1 and 0 violations after its passes (r16: 44,723 ...
0) and took 104 minutes at a peak of 42.2 GB.

The first ECO round read the routed database with the flow's extraction::

    eco: before repair
    worst slack max -20.37
    worst slack min 2.49
    eco: 69 cells added or resized, 157 nets to route again
    eco: after repair, extraction for unchanged nets
    worst slack max 5.45
    worst slack min 3.49

Its routing met DRT-1231 twice (review L-21) and went on each time with the named pin's net taken
up again, as ``scripts/eco_route.sh`` does::

    eco_route_1.log: [ERROR DRT-1231] Pin u_mirror_rx.u_buffer1.storage\[1141\]$_DFFE_PP_/SE does not have access point
    eco_route_2.log: [ERROR DRT-1231] Pin u_read_ctrl.u_buffer.rewrite_data\[46\]$_DFFE_PP_/SI does not have access point
    eco_route_3.log: 1,462, 70, 46, 3, 3 and 0 violations, 36 minutes, peak 41.8 GB

The second try stopped on its second pin after 38 minutes, so the round's routing took 101 minutes
against 32 in r16, which needed no retry; r13, r14 and the Xeon run each needed one.

The swap round read the routed result of the first round with its own extraction::

    eco_vt: before the swaps
    worst slack max -55.30
    worst slack min 3.11
    eco_vt: round 1, worst slack -55.30 ps at u_mirror_tx.frame_data[117]$_SDFFCE_PP0P_/D, 7 cells swapped
    eco_vt: round 2, worst slack -13.31 ps at u_read_ctrl.u_buffer.word_fail[7]$_DFF_P_/D, 7 cells swapped
    eco_vt: round 3, worst slack -8.80 ps at u_read_ctrl.u_buffer.word_fail[7]$_DFF_P_/D, 7 cells swapped
    eco_vt: round 4, worst slack -8.37 ps at u_ingress.skid_beat[353]$_DFFE_PP_/D, 4 cells swapped
    eco_vt: round 5, worst slack 4.87 ps at u_local_port.lp_wr_data[270]$_DFFE_PP_/D, 5 cells swapped
    eco_vt: 30 cells swapped to another threshold voltage, no wire changed
    worst slack max 5.60
    worst slack min 3.11

The first round's repair had reached +5.45 ps on its estimate, but the three routing tries left
-55.30 ps on one path of the transmit frame register, which the swaps mended without a wire change
(r16: -12.30 before the swaps, 8 cells swapped).

The sign-off run, in two parts
------------------------------

build/release_run.log::

    2026-12-28 05:08:43 part started, commit a0533c7, sources f53a7f0efeccdddffa955ad1da0214323d46d0bf, host vm, 15 cores
    2026-12-28 10:19 part started by hand: make signoff-run-mwd (the sign-off run that part 1 left unfinished), commit e2bfefb

Part 1's sign-off run (09:58) stopped on its design check after 161 s::

    FAIL  design       13 of 14 items passed, 161 s
            fail bench/runs: 16 runs (at most 12)

The four new bench runs had brought the list to 16, while the tool takes twelve at most (the same
failure showed in CI on e2bfefb's parent). The run was stopped by hand, the bench was changed so
that a run may chain tests (commit e2bfefb: ``link,failed_link_reads``,
``backpressure,slow_credits``, ``core_reset,reset_ports``, ``cfg_reset,registers``), the checkout
was moved to that commit, and part 2 ran the one unfinished target by name, ``make
signoff-run-mwd CORES=8 RECORD=1``. The own scripts had passed in part 1 (10:14) and were not
repeated, since they read only the database. Neither commit touches a file the flow reads.

Own scripts (part 1)
--------------------

::

    transmit group 0 rise worst setup margin 1.2 ps, worst hold margin 2.8 ps   (SS)
    transmit group 1 rise worst setup margin 1.0 ps, worst hold margin 3.4 ps   (SS)
    lane_report: SS, 352 rows to handoff/mwd_lanes.csv, 0 out of target, 0 failures, 160 s
    lane_report: FF, 352 rows to handoff/mwd_lanes.csv, 0 out of target, 0 failures, 139 s
    ok   core_clk, flops and SRAM clock pins: 15456 sinks, insertion 292.4 / 314.0 / 339.1 ps (min / mean / max), skew 46.7 ps, within 350 and 80 ps
    note cfg_clk mean arrival -6.4 ps from core_clk's
    ok   rx_fwd0, capture flops: 88 sinks, insertion 103.6 / 110.7 / 114.9 ps (min / mean / max), skew 11.3 ps, within 120 and 25 ps
    ok   rx_fwd1, capture flops: 88 sinks, insertion 94.4 / 100.1 / 104.8 ps (min / mean / max), skew 10.3 ps, within 120 and 25 ps
    ok   SLVT 10368 of 119126 cells, 8.7%, at most 32%
    utilization 59.6%: cells 17364 + taps 193 + macros 7198 = 24755 um2 of 41509 um2
    scan_shift: PASS (32 chains, 19900 flops)
    scan_shift_case: 6 passed, 0 failed

Sign-off (part 2)
-----------------

``signoff run signoff/mwd.toml -j 8 --record -D variant=base_eco_vt`` (10:19 to 11:23, with CI on
a clean checkout of e2bfefb beside it)::

    FAIL  electrical   7 of 13 items passed, 1995 s
            fail slew/func/SS: 13 pins over; worst _115986_/A1 0.323 ns (at most 0.32), _115795_/A 0.323 ns (at most 0.32)
            fail slew/func/FF: 30 pins over; worst _115986_/A1 0.3427 ns (at most 0.32), _115795_/A 0.3426 ns (at most 0.32)
    PASS  slack        48 of 48 items passed, 1999 s
    SIGNOFF FAIL mwd (not signed off): 26 passed; failed: electrical

Both worst pins are loads of net18907, driven by one BUFx10 (place18916) with 99 loads in read
control's local read queue. The first round's repair met slew on its own estimate, and its routing
took three tries on DRT-1231, each routing the round's nets again; the slew was not read again
after the routing. The fix belongs in a scripted ECO stage on this routed database (split the net
and route the changed nets), followed by a new sign-off run. That is the design-rule round of
release run r18 (runs/r18_release_run.rst), which signed off release 1.2.

Not run
-------

``signoff run --release`` was not run on r17 (it took about 30 minutes a level in r16 and did not
fit the session), and no database sums were taken. The hand-off views were written from r17's final database (``make handoff``: 0 steps failed, 0
views missing), and its pin order equals release 1.1's but for its header line.
