Release 1.2: the release run r18
================================

r18 is the release run that signs off Conebill-MWD 1.2. It is the release run r17 (``make signoff
CORES=8 RECORD=1`` on a clean checkout of a0533c7 with an empty build folder, runs/r17_release_run.rst)
continued in r17's own checkout and build folder on this host (AMD EPYC, 15 cores, 48 GB), 8
threads, not pinned to cores, in two parts:

- part 1, commit 132380f: the checkout was moved to that commit by ``git pull`` and ``make signoff
  CORES=8 RECORD=1`` was started. It added the design-rule ECO round (review L-37) between the first
  ECO round and the swap round, so it ran that round and the swap round on r17's first-round
  database, the own scripts, and a sign-off run that was stopped by hand once its only failure was
  known (below);
- part 2, commit 805b8b4 (the slew row taken out of signoff/pending): ``make signoff CORES=8
  RECORD=1`` again, which ran the sign-off run and the own scripts.

Verdict: **SIGNOFF PASS mwd: 27 passed**; not applicable: lock, frozen, antenna, rebuilt, levels,
faults, record. The own scripts passed.

build/release_run.log::

    2026-12-28 05:08:43 part started, commit a0533c7, sources f53a7f0efeccdddffa955ad1da0214323d46d0bf, host vm, 15 cores
    2026-12-28 10:19:59 part started by hand: make signoff-run-mwd (...), commit e2bfefb
    2026-12-28 15:25:59 part started, commit 132380f, sources 54afad125de88e44a7cedf0d029bc100c489e9ba, host vm, 15 cores
    2026-12-28 17:18:27 part started, commit 805b8b4, sources c581420bb304bd149fb0236a23c766b33087b23b, host vm, 15 cores

What was not run again
----------------------

The sources differed from r17's, so ``scripts/build_stamp.sh`` left the build folder's dates alone
and make judged it by them. ``git pull`` dated only the changed files, and no input of the flow
stages up to the first ECO round's final report changed in content (rtl/, constraints/,
flow/config.mk and the hook scripts are those of a0533c7), so those stages were not run again: the
flow said ``4_1_cts.odb``, ``6_report.log`` and ``6_final.sdc`` are up to date, and make went on at
the design-rule round. ``flow/eco.tcl`` changed in 132380f (its input database by name instead of
the flow variant's, a report of design rules before repair, and a switch for repair of timing);
with the first round's settings it runs the same repair on the same input, so r17's first-round
database is what 132380f's scripts make up to the order of the routing tries. A ``make signoff``
from an empty build folder at 805b8b4 has not been run end to end.

Design-rule round (part 1)
--------------------------

``flow/eco.tcl`` with ``MWD_ECO_TIMING=0`` on r17's first-round database (``base_eco``) with its
final extraction read the same pins over the limit at FF as r17's sign-off::

    eco: design rules before repair
    _115986_/A1                           320.00  341.85  -21.85 (VIOLATED)
    _115795_/A                            320.00  341.77  -21.77 (VIOLATED)
    ... 30 pins, the last _115525_/A at 321.29
    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 6 nets.
    eco: 3 cells added or resized, 5 nets to route again

The new cells, from the netlists of ``base_eco`` and ``base_eco_drv``: ``load_slew27108``
(BUFx16f, RVT), which takes part of the 99 loads of the ``BUFx10`` net, and ``wire27109`` and
``wire27110`` (BUFx2, LVT). Timing stayed as it was on the unchanged nets (setup -55.30 ps, hold
+3.11 ps, as in r17's swap round before its swaps).

Its routing ran once (``eco_route_1.log``, no DRT-1231): 110, 27, 27 and so on down to 0
violations, 34 minutes in the router at a peak of 41.4 GB.

Stage times, part 1:

================================= ======== =======
Stage                             ended    minutes
================================= ======== =======
design-rule round: repair         15:30    5
design-rule round: routing        16:11    41
design-rule round: final report   16:17    6
swap round, report and GDS        16:28    11
own scripts                       16:46    18
sign-off run (stopped by hand)    17:18    50
================================= ======== =======

Swap round (part 1)
-------------------

On the design-rule round's routed result with its final extraction::

    eco_vt: before the swaps
    worst slack max -55.31
    worst slack min 3.19
    eco_vt: round 1, worst slack -55.31 ps at u_mirror_tx.frame_data[117]$_SDFFCE_PP0P_/D, 7 cells swapped
    eco_vt: round 2, worst slack -8.21 ps at u_ingress.skid_beat[353]$_DFFE_PP_/D, 4 cells swapped
    eco_vt: round 3, worst slack 4.88 ps at u_local_port.lp_wr_data[270]$_DFFE_PP_/D, 5 cells swapped
    eco_vt: 16 cells swapped to another threshold voltage, no wire changed
    eco_vt: after the swaps
    worst slack max 5.76
    worst slack min 3.19

No endpoint was under the 3 ps hold margin, so no hold swap was tried and the new slew guard on
hold swaps made no decision. ``report_check_types -max_slew -max_capacitance -violators`` after the
swaps listed nothing.

Part 1's sign-off run
---------------------

``signoff run signoff/mwd.toml -j 8 --record -D variant=base_eco_vt`` read no pin over the slew
limit, and failed only the pending row itself::

    FAIL  electrical   13 of 14 items passed, 1483 s
            fail pending/slew/*: nothing fails under the pending row mwd:electrical:slew/*: remove the row

The run was stopped by hand (its make, by process group) at 17:18 after 20 checks, every other one
passed; the row was taken out (805b8b4) and part 2 started at once.

Part 2: own scripts and sign-off
--------------------------------

Own scripts (17:19 to 17:34)::

    transmit group 0 rise worst setup margin 1.2 ps, worst hold margin 2.8 ps   (SS)
    transmit group 1 rise worst setup margin 1.0 ps, worst hold margin 3.4 ps   (SS)
    lane_report: SS, 352 rows to handoff/mwd_lanes.csv, 0 out of target, 0 failures, 119 s
    transmit group 0 fall worst setup margin 12.0 ps, worst hold margin 15.4 ps (FF)
    transmit group 0 rise worst setup margin 12.4 ps, worst hold margin 13.3 ps (FF)
    lane_report: FF, 352 rows to handoff/mwd_lanes.csv, 0 out of target, 0 failures, 122 s
    ok   core_clk, flops and SRAM clock pins: 15456 sinks, insertion 292.3 / 314.0 / 339.1 ps (min / mean / max), skew 46.8 ps, within 350 and 80 ps
    note cfg_clk mean arrival -6.4 ps from core_clk's
    ok   rx_fwd0, capture flops: 88 sinks, insertion 103.6 / 110.7 / 114.9 ps (min / mean / max), skew 11.3 ps, within 120 and 25 ps
    ok   rx_fwd1, capture flops: 88 sinks, insertion 94.4 / 100.1 / 104.8 ps (min / mean / max), skew 10.3 ps, within 120 and 25 ps
    ok   SLVT 10354 of 119129 cells, 8.7%, at most 32%
    utilization 59.6%: cells 17365 + taps 193 + macros 7198 = 24755 um2 of 41509 um2
    scan_shift: PASS (32 chains, 19900 flops)
    scan_shift_case: 6 passed, 0 failed

Sign-off (17:19 to 18:22)::

    PASS  electrical   13 of 13 items passed, 844 s
    PASS  slack        48 of 48 items passed, 847 s
    PASS  drc          3 of 3 items passed, 3200 s
    PASS  mutants      2 of 2 items passed, 3425 s
    SIGNOFF PASS mwd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_cycles_per_write=4 bench_local_latency=6 bench_mirror_latency=7 synth_cells=1.1143e+05
      die_area_um2=43694 core_area_um2=41509 cell_area_um2=17365 wire_length_um=1.0656e+06 power_mw=116.01
      period_ns=1 setup_slack_ns=0.001011 hold_slack_ns=0.002682 ...

Worst slew, from the sign-off run's reports (both modes alike): 265.9 ps at SS (``_148576_/B2``),
257.7 ps at TT and 260.2 ps at FF (``_143886_/C``), against 323.0 and 342.7 ps in r17. Setup (+1.0
ps) and hold (+2.7 ps) are r17's. The figures went to runs/signoff.csv (cell area 17,364.5 um2
against r17's 17,364, power 116.011 mW against 116.012).

Hand-off views
--------------

``make handoff HANDOFF_DB=build/flow/results/asap7/mwd/base_eco_vt/6_final.odb`` on r18's final
database: 0 steps failed, 0 views missing, 8 minutes, beside part 2's sign-off run. The pin order
(``make handoff-pin-order``) equals r17's file byte for byte, and so release 1.1's but for the
header line. The layout picture (runs/routed.png) is r18's final database.

Release bars
------------

After CI, ``signoff run signoff/mwd.toml -j 8 --release -D variant=base_eco_vt --out
build/signoff_release`` on r18's database in the same checkout (at e0cf283, whose sign-off
configuration and limits are 805b8b4's), 18:54 to 19:45::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mwd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The run's checkout has no locked limits beside it, so the tool reported its lock item as not
applicable there;
``signoff lock`` in the project's own checkout gave ``LOCK PASS`` (0 of 2 locked files missing or
changed).

Not run
-------

No database sums were taken. The slew guard of the swap round's hold swaps has not acted on any
run.
