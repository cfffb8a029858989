Release 1.1: the release run r16
================================

r16 is the release run of Conebill-MWD 1.1 (release 1.0 plus functional ECO 1): ``make signoff
CORES=8 RECORD=1`` on a clean checkout of commit 474fe14 with an empty build folder, started at
13:12:50 on this host (AMD EPYC, 15 cores, 48 GB), not pinned to cores, at 8 threads, and ended in
the next session at 20:59 with its sixth part. Beside it ran only the DEF and guide dumps of the
comparison below (none beside a detailed routing), and in parts 5 and 6 the bad-input case of the
ECO's wire-or-guide check, the ``--release`` runs, the hand-off views and the database sums.

Verdicts: SIGNOFF PASS on ``mwd`` (27 passed; ``--release`` 28 passed) and on ``mwd_eco1`` (28
passed; ``--release`` 29 passed); the own scripts of both levels passed; ``lanes-equal`` passed;
the ECO's frozen figures lie within its goals (411 cells added, 7 removed, 0 moved, 0 resized, 628
nets rerouted); the hand-off pin order equals release 1.0's.

The run stopped twice on faults of ``make signoff`` itself (review row L-35), and each time the
fault was mended in a commit, the checkout was moved to it, and ``make signoff CORES=8 RECORD=1``
was started again in the same checkout and build folder, which went on from the last database
written. The ECO stage then stopped on its unrouted nets (review E-15) and ran again as ``make
eco1`` (part 4), and ``mwd_eco1``'s sign-off run in part 5 was killed for memory (review L-36) and
ran again in part 6. build/release_run.log names the parts (part 4, ``make eco1``, is not listed there, since
only ``make signoff`` writes the log; part 6's line was written by hand when it was started)::

    2026-12-27 13:12:50 part started, commit 474fe14, sources c8e593fe10a5ef89dd7955d00f955453ba5fc1fd, host vm, 15 cores
    2026-12-27 16:36:32 part started, commit 54efaa4, sources eb8a8c19a3377ce390a363e2ccf9924491912064, host vm, 15 cores
    2026-12-27 16:56:00 part started, commit ed37c3b, sources b217e9d86530fce29d84c64caea504bea8a8b8fe, host vm, 15 cores
    2026-12-27 19:18:18 part started, commit 966ff2d, sources 700f2d8768084ad6fb9405667ea7f48e3d34c723, host vm, 15 cores
    2026-12-27 20:22:43 part started by hand: make signoff-mwd-eco1 lanes-equal (the parts of make signoff that part 5 left unfinished: mwd_eco1's sign-off run was killed by the kernel for memory), commit 966ff2d

- Part 1 ran release 1.0's flow and the first ECO round up to its routed database
  (``base_eco/6_1_fill.odb``, 16:16), then stopped: release 1.0's routed database had no
  ``6_final.sdc`` for the round to copy, since the target that leaves out its GDS (commit 9dbcdf0)
  no longer asked the flow for it.
- Part 2 (commit 54efaa4: the SDC again, and each round's repair, routing and report as file
  targets of their own) wrote the first round's final report from the routed database of part 1 and
  ran the swap round, whose GDS merge then read the DEF before its final report had written it: the
  flow's calls in the ECO rounds took job slots from ``make -j 3`` and ran both steps at once.
- Part 3 (commit ed37c3b: those calls run one recipe at a time) ran the swap round again from its
  start, and everything after it.

Neither fix changes a script or setting that makes a database: the databases are those that release
1.0's scripts make, judged on r16's own figures.

Stage times
-----------

From the flow's logs and the databases' dates (``scripts/run_record.sh``). r15 is the rebuild of
release 1.0 on the same host in the session before (runs/r15_repeatability.rst), r14 release 1.0's
release run on its own host.

================================= ============= ======= ======= =========================================
Stage                             r16 ended     r16     r15     r14
================================= ============= ======= ======= =========================================
synthesis                         13:17         4       4       4
floorplan, placement              13:30         13      13      10
clock tree, shift-mode hold       13:53         23      21      17
global route                      14:12         19      19      14
detailed route (peak 42.2 GB)     15:34         82      98      76
fill, final report (no GDS)       15:40         6       8       6
first ECO round: repair           15:45         5       not run 5
first ECO round: routing          16:17         32      not run 32 + 33 (DRT-1231 at try 1)
first ECO round: final report     16:41         5       not run 6
swap round, report and GDS        17:04         8       not run 9
release 1.0's sign-off            17:34         30      not run 35
own scripts of release 1.0        17:17         13      not run 13
================================= ============= ======= ======= =========================================

The first round's report is part 2's (16:36 to 16:41), the swap round part 3's (16:56 to 17:04).
Part 1 stopped at 16:17 and part 2 at 16:55, so about 25 minutes were lost to the two stops. The own
scripts ran beside the sign-off run, and the ECO 1 stage's graft and repair beside both (17:04 to
17:11).

The detailed router's violations after each pass (release 1.0's flow, variant base):

======= ================================================================
run     violations after each pass
======= ================================================================
r16     44,723, 8,455, 6,587, 285, 17, 1, 1, 0
r15     44,882, 8,153, 6,527, 316, 6, 2, 2, 0 (both attempts)
Xeon    44,755, 8,018, 6,549, 304, 41, 12, 3, 3, 0
======= ================================================================

Where two runs part
-------------------

r16 and r15 ran the same flow sources on the same host. Their databases were written out as DEF
and the route guides of global routing with ``write_guides`` (scratch dumps, not committed):

========================= ====================================================================
Database                  r16 against r15
========================= ====================================================================
``1_2_yosys.v``           equal without the source attributes, which carry the checkout's path
``3_3_place_gp.odb``      DEF equal (21cb16ff...), files differ
``3_place.odb``           DEF equal (55ecc836...), files differ
``4_1_cts.odb``           DEF equal but for the order of the pins listed on the supply nets
``4_cts.odb``             the same
``5_1_grt.odb``           the same; route guides equal (d7dc725e...); the global router's log
                          equal line for line but for paths and times (wire length 1,233,356 um,
                          1,085,139 vias, the same repairs)
``5_2_route.odb``         first pass 44,723 violations against 44,882
========================= ====================================================================

So the two runs gave the detailed router the same cells, places, nets and guides in another
internal order, and it routed them differently; r15's two attempts from one global route file
had counted the same violations after every pass. On this host, then, the internal order alone
changes detailed routing, and the order comes from ``flow/east_edge.tcl`` (destroying instances
in the order of their handles' text, which holds memory addresses; runs/r15_repeatability.rst).
This answers the question that r15 left open: two runs of one commit, on one host or on two,
part at detailed routing because the database's order differs, while the design's content is the
same up to global routing. Whether the Xeon host's content differs earlier cannot be said without
its DEFs, but nothing in these runs needs a host difference to explain it.

Release 1.0's ECO rounds
------------------------

The first round read the flow's extraction of r16's routed database::

    eco: before repair
    worst slack max -30.79          (r14: -34.23, Xeon: -39.10)
    worst slack min -0.24           (r14: -1.40,  Xeon: -0.18)
    [INFO RSZ-0034] Found 30 slew violations.
    [INFO RSZ-0038] Inserted 39 buffers in 30 nets.
    [INFO RSZ-0051] Resized 99 instances: 8 up, 0 up match, 0 down, 91 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco: 135 cells added or resized, 324 nets to route again
    worst slack max 5.33
    worst slack min 3.47

Its routing finished at the first try (2,325, 93, 50 and 0 violations after its passes): no
DRT-1231 this time, where r13, r14 and the Xeon run each needed a second try. The swap round then
read its routed result with that result's own extraction::

    eco_vt: before the swaps
    worst slack max -12.30          (r14: -31.86, Xeon: -10.49)
    worst slack min 4.62            (r14: -0.28)
    eco_vt: round 1, worst slack -12.30 ps at u_read_ctrl.u_buffer.response_data[129]$_DFFE_PP_/D, 8 cells swapped
    eco_vt: 8 cells swapped to another threshold voltage, no wire changed
    worst slack max 6.48
    worst slack min 4.62

Release 1.0's sign-off
----------------------

``signoff run signoff/mwd.toml -j 8 --record -D variant=base_eco_vt`` (17:04 to 17:34)::

    PASS  placement, size, structure, design, grid, equiv, bench, crossings, lvs, coverage,
          parasitics, electrical, slack (48 of 48), corners, macros, power, gatesim, routing, ir,
          drc, mutants, rtl, constrained, clocks, exceptions, sdc, goals
    N/A   frozen, rebuilt, lock (no master copy beside the clean checkout), antenna, levels,
          faults, record (17 figures written)
    SIGNOFF PASS mwd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    figures: bench_cycles_per_write=4 bench_local_latency=6 bench_mirror_latency=7 synth_cells=1.103e+05
    die_area_um2=43694 core_area_um2=41509 cell_area_um2=17140 wire_length_um=1.0202e+06 power_mw=114.76
    period_ns=1 setup_slack_ns=0.000982 hold_slack_ns=0.002804 timed_endpoints=42756 exceptions=37
    excepted_endpoints=1914 max_delays_ns=1 multicycles=-1

Sign-off's figures against r14's (report.json of each run):

========================================= ===================== =====================
Figure                                    r16                   r14
========================================= ===================== =====================
setup func SS / TT / FF, core             +6.5 / +69.3 / +75.3  +5.4 / +69.2 / +75.2
transmit lanes setup SS / TT / FF         +0.98 / +8.4 / +11.9  +0.61 / +8.2 / +11.8
transmit lanes hold SS                    +2.8                  +2.8
hold func FF / shift FF                   +4.6 / +4.6           +3.8 / +3.8
clock pin slew at TT                      36.3 ps               39.4 ps
port registers against the mean, SS       25.2 ps (func)        25.3 ps
worst signal slew                         255.6 ps of 320       256.1 ps
IR drop VDD / VSS                         2.15% / 2.12%         2.15% / 2.12%
power, workload at TT                     114.8 mW              114.8 mW
========================================= ===================== =====================

The own scripts on the same database passed: per-lane report at SS and FF (0 of 352 rows out at
each; transmit worst setup at SS +1.3 / +1.6 ps in group 0 and +1.0 / +1.2 ps in group 1, rising /
falling, hold at least +2.8 ps; at FF at least +11.9 ps setup and +13.3 ps hold; receive at SS at
least +61.5 ps setup and +14.9 ps hold), clocks at SS (core_clk insertion 339.5 ps, skew 42.3 ps;
rx_fwd0 113.8 / 10.8 ps; rx_fwd1 98.2 / 8.7 ps) and FF, SLVT 7.4% and utilization 59.1%, scan shift
of 32 chains (19,600 flops) and its six bad inputs.

ECO 1 stage
-----------

Beside release 1.0's sign-off (17:04 to 17:11), the graft on the swap round's database gave the
trial's figures: 19 new and 19 changed registers, 340 cone gates for 19 new and 3 changed
registers, 45 gates in front of the read data register, the same seven gates of the old cones
removed (``_187224_``, ``_187225_``, ``_188664_``, ``_188665_``, ``_188666_``, ``_188683_``,
``_188684_``, as the frozen table lists them), the two clock leaf buffers on the same parents, 406
cells legalized with no existing cell moved, and the scan runs in chains 7 and 0. The functional
repair session found nothing to repair (worst setup +6.48 ps, hold +4.62 ps, as release 1.0's
database); the shift session inserted 5 hold buffers (before: -15.64 ps; after: +3.77 ps in the
flow's estimate)::

    eco1_repair: shift mode before repair
    worst slack max 1792.80
    worst slack min -15.64
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco1_repair: shift mode, 411 cells added in all, wires taken off 3 more nets

The routing took the memory lock at 17:34, when release 1.0's sign-off had ended, and its first
try ran through without DRT-1231 (104, 91, 5, 5 and 0 violations after its passes, 26 minutes),
but ``flow/eco_route.tcl`` then stopped before writing the database::

    Error: eco_route.tcl, 59 eco_route: the design has unrouted nets

The router had left the ECO's own nets unrouted because they had no route guides: on the
repaired database 403 nets with two or more pins had neither wires nor guides, all of them the
graft's (the two new clock leaf nets, the scan links, the cone and read data nets), and already on
the graft's and the functional session's databases none of the 406 nets named ``eco1_*`` had a
guide. The repair sessions of ``flow/eco1_repair.tcl`` reconnect one pin of every net that differs
from release 1.0's after ``global_route -start_incremental``, so that the incremental router takes
them up; on release 1.0's first round (``flow/eco.tcl``) the same incremental routing gave every
net it changed a guide (0 nets without wire and guide on ``base_eco/6_0_eco_repaired.odb``), but for
nets that an earlier session created it gave none. The trial r15-eco1 never reached this check,
since its routing stopped on DRT-1231 or was stopped by hand. So the ECO 1 stage has no routed
database in r16, and ``mwd_eco1``'s sign-off, its own scripts and ``lanes-equal`` did not run.

Part 4: the ECO stage again
---------------------------

Commit aaf046b mends the repair sessions (review row E-15): each takes the old guides off every net
whose pins differ from release 1.0's and runs a global route of the nets without wires before the
incremental router starts. A probe on r16's graft (scratch session, not committed) showed the cause
and the cure: reconnecting the pins after ``global_route -start_incremental`` gave ``GRT-0009
rerouting 0 nets``, moving the new cells and back did the same, and a global route of the nets
without wires, after the changed nets' guides were cleared, routed exactly those 496 nets in 8 s and
left no net of two or more pins without a wire or a guide.

To keep release 1.0's sign-off from running a second time ahead of the ECO's routing (``make
signoff`` runs it again, since a sign-off run is not a file target), part 4 is ``make eco1 CORES=8``
in r16's checkout at aaf046b, started at 18:11: the same target that ``make signoff`` builds, from
the graft on. The sign-off of ``mwd_eco1``, its own scripts and ``lanes-equal`` follow in the next
``make signoff`` in the same checkout and build folder.

Part 4 ran through (``make eco1`` exit 0 at 18:52): graft and both repairs 18:11 to 18:18 (the
same graft as before; func nothing to repair; shift 5 hold buffers, -15.64 to +3.77 ps in the
flow's estimate; each session ended with every net of two or more pins holding a wire or a guide),
routing 18:18 to 18:47 at the first try (936, 302, 333, 32 and 0 violations after its passes; no
DRT-1231), final report 18:47 to 18:52, GDS, and the grid collision check (0 signal shapes on M5 to
M7 overlap or crowd the supply grid). So ``base_eco_vt_eco1/6_final.odb`` is ECO 1's routed
database, with 0 violations, made by the stage as committed at aaf046b.

Checks on ECO 1's routed database, run by hand in r16's checkout while the session ended (not
``make signoff``'s parts, which follow in the next session):

- ``signoff run signoff/mwd_eco1.toml -j 8 --only frozen,goals,equiv,slack --out
  build/signoff_eco1_part``: equiv PASS (6 of 6 items), frozen PASS (6 of 6 items; the except
  list allowed 21 clock tree changes and 7 placement changes, the removed gates), slack PASS (48
  of 48 items, both modes at SS, TT and FF; worst setup +0.98 ps and hold +2.8 ps, the transmit
  lanes, as in release 1.0). The ECO's own goals passed (cells added 411 of at most 500, removed 7 of
  300, moved 0, resized 0, nets rerouted 628 of 1,000); the run's verdict line is SIGNOFF FAIL,
  because the four goals of release 1.0 (bench figures and die area) come from checks that this
  partial run left out ("this run measured no figure"). This is no sign-off of ``mwd_eco1``;
- ``make lanes`` on the ECO database (its final extraction) into a scratch folder: 0 of 352 rows
  out at SS and at FF, and the report equals release 1.0's of the same run (build/timing_mwd) row
  for row, the header line aside: no lane figure moved.

Parts 5 and 6: the sign-off of both levels
------------------------------------------

Part 5 is ``make signoff CORES=8 RECORD=1`` in r16's checkout, moved to commit 966ff2d (documents
only since aaf046b), started at 19:18:18. ``scripts/build_stamp.sh`` found the sources changed
since part 3's save (aaf046b had changed ``Makefile`` and ``flow/eco1_repair.tcl``), so make judged
the build by its dates: every database was up to date and no flow stage or ECO stage ran again.
Release 1.0's sign-off ran a second time (a sign-off run was then no file target): SIGNOFF PASS on
``mwd``, 27 passed, 19:18 to 19:48, with the same figures as part 3's. The own scripts of both
levels ran beside it and passed. ``mwd_eco1``'s sign-off run started at 19:48, when release 1.0's
had released the record lock, and about four minutes later the kernel killed it for memory
(``make`` reported error 137 after placement, size, grid, structure, design and frozen had passed):
a ``signoff run signoff/mwd.toml --release`` that had been started by hand at 19:46 in the same
checkout (below) made two sign-off runs at once. ``lanes-equal`` passed, and ``make signoff``
ended with exit 2.

Part 6 is ``make signoff-mwd-eco1 lanes-equal CORES=8 RECORD=1`` in the same checkout, 20:22:43 to
20:59: the two parts of ``make signoff`` that part 5 had not finished, started by name so that
release 1.0's sign-off did not run a third time (a line in build/release_run.log says so). Every
database was up to date. It ended with exit 0::

    signoff run signoff/mwd_eco1.toml -j 8 --record --out build/signoff_eco1   (20:22:43 to 20:56:18)
    PASS  placement, size, structure, grid, equiv, design, frozen, crossings, coverage, bench,
          macros, lvs, parasitics, electrical, slack (48 of 48), corners, power, gatesim, ir,
          routing, drc, mutants, rtl, constrained, clocks, exceptions, sdc, goals (9 of 9)
    N/A   rebuilt, lock (no master copy beside the clean checkout), antenna, levels, faults,
          record (17 figures written)
    SIGNOFF PASS mwd_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    lanes-equal: the per-lane reports of mwd and mwd_eco1 are equal row for row

Since then each sign-off run and each level's own scripts are file targets with a stamp (commit
003a966), so that ``make signoff`` run again after a stop repeats none that passed, and the two
sign-off runs take one lock whether or not they write the record (commit 82c1c8c); review row L-36.

Sign-off figures of ``mwd_eco1`` against ``mwd`` of the same run (report.json of each):

========================================= ===================== =====================
Figure                                    mwd_eco1              mwd (r16)
========================================= ===================== =====================
setup func SS / TT / FF, core             +6.5 / +69.3 / +75.3  +6.5 / +69.3 / +75.3
transmit lanes setup SS / TT / FF         +0.98 / +8.4 / +11.9  +0.98 / +8.4 / +11.9
transmit lanes hold SS / TT / FF          +2.8 / +10.4 / +13.3  +2.8 / +10.4 / +13.3
hold func FF / shift FF                   +4.4 / +4.4           +4.6 / +4.6
hold shift SS                             +23.9                 +23.9
clock pin slew at TT                      36.3 ps, 19,663 pins  36.3 ps, 19,644 pins
port registers against the mean, SS       25.2 ps (func)        25.2 ps (func)
worst signal slew                         255.6 ps of 320       255.6 ps of 320
IR drop VDD / VSS                         2.15% / 2.12%         2.15% / 2.12%
power, workload at TT                     114.8 mW              114.8 mW
synthesized cells                         110,691               110,296
cell area                                 17,182 um2            17,140 um2
coverage, lines / branches                100% / 99.86%         100% / 99.86%
mutants, all / control                    29 of 30 / 19 of 20   29 of 30 / 19 of 20
========================================= ===================== =====================

The worst hold at FF, on both modes, is the same path in both databases (``u_ingress.bank1_data[99]``
to the write data pin of a bank 1 SRAM), 0.2 ps less in the ECO database, whose nets near it were
routed again. Frozen figures and the ECO's goals (sign-off's frozen and goals checks)::

    frozen: pins 0 changes, pin order 0, outline 0, clock tree 0 (21 changes allowed by frozen.except:
            the new flops and their two leaf buffers), placement 0 (7 allowed: the removed gates)
    goals:  cells added 411 (at most 500), removed 7 (300), moved 0 (0), resized 0 (0),
            nets rerouted 628 (1,000); bench 4 / 6 / 7 cycles, die area 43,694 um2 (43,750)

The own scripts on ECO 1's database, run beside its sign-off in part 5 and again in part 6, passed
with the same figures both times: per-lane report at SS and FF (0 of 352 rows out, written to
handoff/mwd_lanes.csv, equal to release 1.0's row for row), clocks at SS (core_clk, flops and SRAM
clock pins, 15,175 sinks: insertion 340.2 ps, skew 43.1 ps; rx_fwd0 113.8 / 10.8 ps; rx_fwd1 98.2 /
8.7 ps) and FF (216.8 / 41.9 ps), SLVT 8,791 of 118,312 cells (7.4%), utilization 59.2%, scan shift
of 32 chains with 19,619 flops (release 1.0: 19,600) and its six bad inputs.

The ``--release`` runs
----------------------

On the same checkout and databases, without ``--record``:

- ``signoff run signoff/mwd.toml -j 6 --release -D variant=base_eco_vt --out
  build/signoff_release_mwd``, 19:46 to 20:21, beside the end of part 5 (whose ``mwd_eco1`` run it
  pushed out of memory, above) and part 6's start: SIGNOFF PASS mwd, 28 passed (record: 19 of 19
  items equal to runs/signoff.csv), not applicable lock, frozen, antenna, rebuilt, levels, faults;
- ``signoff run signoff/mwd_eco1.toml -j 8 --release --out build/signoff_release_eco1``, 20:59 to
  21:29, after part 6, beside the hand-off views: SIGNOFF PASS mwd_eco1, 29 passed (record: 19 of
  19), not applicable lock, antenna, rebuilt, levels, faults.

``lock`` is not applicable in r16's checkout, which has no master copy of the locked limits beside
it; ``signoff lock`` in the project's own checkout, on the same signoff/ files, gave LOCK PASS (0 of
2 locked files missing or changed).

Hand-off from ECO 1's database
------------------------------

``make handoff HANDOFF_DB=.../base_eco_vt_eco1/6_final.odb`` (21:00 to 21:06) wrote and
checked every view: ``handoff: 0 steps failed, 0 views missing`` (GDS, LEF with its checks against
the pin order and the floorplan, netlist, SPEF at SS and FF, SDC of both modes, Liberty at SS and
FF, supply feed points). ``make handoff-pin-order`` with the same database wrote
handoff/mwd_pin_order.csv, which equals release 1.0's (r14) but for the header line that names the
database; handoff/mwd_lanes.csv is part 6's per-lane report of the same database, equal to release
1.0's row for row but for its header. The layout picture runs/routed.png is
``scripts/layout_picture.py`` on the same database.

The wire-or-guide check on a bad input
--------------------------------------

``make eco1-guides-case`` (commit 9b33029, run at 19:20 in main's checkout on r16's build folder, 4
threads, beside part 5) runs the func repair session of ``flow/eco1_repair.tcl`` on r16's graft
through ``tests/cases/eco1_graft_nets_unguided.tcl``, which leaves out the plain ``global_route``
call, as the session stood before aaf046b. The check at the session's end stopped it, and no
database was written::

    eco1_repair: 511 nets differ from release 1.0's
    case: the global route of the nets without wires is left out
    eco1_repair: func mode, 406 cells added in all, wires taken off 0 more nets
    Error: eco1_graft_nets_unguided.tcl, 13 eco1_repair: 511 nets have neither wires nor guides: _000005_ _000006_ ...
    eco1_repair rejects tests/cases/eco1_graft_nets_unguided.tcl

Databases of the run
--------------------

``MWD_RECORD_DEF=1 scripts/run_record.sh build/flow`` after part 6 (columns: file sum, DEF sum, time
written). Release 1.0's flow (variant base), from part 1::

    1_2_yosys.v              5595816d3e5c67e53763cc6d4a20d064  (without source attributes 055f6ce7feef54464f7629b364c57fa6)
    1_synth.odb              c052bfbb287f732ca3ad21a2d5716118  6f19d61f525cbc485a0c62259935ad53  13:17:02
    2_floorplan.odb          91118570add131f166f998faf216d9a3  337eea85dbd9fd4cf07ce50fb8a9e390  13:19:11
    3_3_place_gp.odb         d78c15b207d010163e8ab80486368e40  21cb16ff6e59cdf66042c20a5d597b1f  13:26:36
    3_place.odb              f9324ce594fd0273b16729b8492ef8cf  55ecc8366841ea2747848ea154b22460  13:30:08
    4_1_cts.odb              9ff50c4ad5909e8f0de1b39a03aa0dc0  93a06a4e74906068e4bfb24215aae48e  13:48:09
    4_cts.odb                7c9d40af5382bc9fbf3c2f6c505ca552  39967172e975159e9625d39262789dc9  13:53:14
    5_1_grt.odb              5b94f73589f2143dca6d036427a3a962  46df7aafc2858253fc1747d18e3ca46a  14:12:26
    5_2_route.odb            7a41d4337d8dedd0ed56a4c24d309790  b52a4cefdc333b5bf598a1b63b1bfca3  15:33:56
    6_final.odb              7f83663a300b8e22eb6ae7b8174a52cc  dbdc682cc3ce984b39b1db403f093b04  15:34:56

The rounds and ECO 1::

    base_eco/6_0_eco_repaired.odb       702cc97e8cc651eb53ab34144b2bd900  584762f5537d39b13b1832cb6ae5e598  15:44:33
    base_eco/6_final.odb                d0be4d60febadc4a65d469b6c8844f79  f17bef1792670d66a3896958f96b5d54  16:36:48
    base_eco_vt/6_final.odb             3cadf0bf875a3e2aeecbb0515b1a2ea6  9ceb417e8a43dcfd8360d8831efed20b  16:59:20
    eco1_synth/1_2_yosys.v              3fda094610fce5a710daa9c5daf9bb11  (without source attributes b75cdb3681bee68a72dcbc138800240d)
    base_eco_vt_eco1/1_2_yosys.v        bd62948a4c7e2da48c26e8610aaf0e95  (the grafted netlist, files.synth of mwd_eco1)
    base_eco_vt_eco1/6_0_eco1_graft.odb 4e83ffdb4a9deb4a847baca9afcf60ab  aebf8c85e136587595cf4a274fe28915  18:12:00
    base_eco_vt_eco1/6_0_eco1_func.odb  0ad2a21fe332d58caca28486828b26b0  4f7c3233987fdf2cbfe8b8df345ed85e  18:15:37
    base_eco_vt_eco1/6_0_eco1_repaired.odb b6e1db703f103fc099ac3e8e704c3afe 246bc7860b56539b5edf1f8010f8cc71 18:17:52
    base_eco_vt_eco1/6_final.odb        3d32e98d57a7d8dad83a0563abbdaf8b  582ec37a99b517543466afafee591ef0  18:47:35

Detailed routing, violations after each pass: release 1.0's flow 44,723, 8,455, 6,587, 285, 17, 1,
1, 0; first ECO round 2,325, 93, 50, 0; ECO 1 936, 302, 333, 32, 0. The DEF sums of
``3_3_place_gp.odb`` and ``3_place.odb`` equal r15's (above); a later run on this host can be
compared stage by stage with these sums, on another host by DEF only.

The whole run
-------------

Stage times of ECO 1 and of the sign-off runs, from the logs and the reports' dates (r16, this host,
8 threads; minutes):

========================================================== ============= =======
Stage                                                      ran           minutes
========================================================== ============= =======
ECO 1 graft, base table, func and shift repair (part 4)    18:11-18:18   7
ECO 1 detailed route, one session (part 4)                 18:18-18:47   29
ECO 1 final report, GDS, grid collisions (part 4)          18:47-18:52   5
release 1.0's sign-off (part 3; again in part 5)           17:04-17:34   30
release 1.0's own scripts (part 3, beside its sign-off)    17:04-17:17   13
mwd_eco1's sign-off (part 6)                               20:22-20:56   34
mwd_eco1's own scripts (part 6, beside its sign-off)       20:22-20:35   13
``--release`` of mwd (6 threads)                           19:46-20:21   35
``--release`` of mwd_eco1 (8 threads)                      20:59-21:29   30
========================================================== ============= =======

Without its stops and repeats, ``make signoff`` did about 4 h 55 min of work here: release 1.0's
flow 2 h 27 min, its two rounds 50 min, its sign-off 30 min (the ECO's graft and repair beside it),
the ECO's routing, report and GDS 34 min, and ECO 1's sign-off 34 min. The stops cost about 25
minutes between parts 1 to 3, the ECO's first routing (26 minutes, review E-15) and the gap to part
4, and release 1.0's second sign-off in part 5 with the killed run.

After the release: a stopped ``make signoff`` resumed with the stamps
---------------------------------------------------------------------

On the same build folder, with r16's checkout moved to 1de07c5 (the release commit, which has the
sign-off stamps of 003a966 and the lock of 82c1c8c), ``make signoff CORES=8`` without ``RECORD``
was run three times as a test of the resume (not part of the release; build/release_run.log lists
the three starts):

- A, 21:48:16: the sources had changed since part 5's save, so make judged by dates; every database
  was up to date. Both levels' own scripts ran side by side and passed (stamps at 22:01), release
  1.0's sign-off ran (SIGNOFF PASS mwd, 28 passed: without ``--record`` the record check compares
  with runs/signoff.csv and passed; stamp at 22:18:11), and ``mwd_eco1``'s sign-off started after
  it. At 22:19:10 the run was stopped by hand (SIGTERM to its process group), 54 s into that
  sign-off run;
- B, 22:19:28: ``build_stamp: 351 files of the earlier run dated after the sources again``; make
  ran no flow stage, no own scripts (``Nothing to be done for 'own-scripts-mwd'`` and for
  ``own-scripts-mwd-eco1``) and not release 1.0's sign-off, only ``mwd_eco1``'s: SIGNOFF PASS
  mwd_eco1, 29 passed (22:19 to 22:49), then ``lanes-equal``; exit 0 at 22:50;
- C, 22:50:22: 352 files re-dated, nothing run but ``lanes-equal``; exit 0 after 2 s.

So a release run stopped at any point now goes on without repeating a stage, an own script or a
sign-off run that had passed.
