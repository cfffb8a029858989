Release 1.1: the release run r16
================================

r16 is the release run of Conebill-MWD 1.1 (release 1.0 plus functional ECO 1): ``make signoff
CORES=8 RECORD=1`` on a clean checkout of commit 474fe14 with an empty build folder, started at
13:12:50 on this host (AMD EPYC, 15 cores, 48 GB), not pinned to cores, at 8 threads. Nothing ran
beside it but the DEF and guide dumps of the comparison below, none of them beside a detailed
routing.

The run stopped twice on faults of ``make signoff`` itself (review row L-35), and each time the
fault was mended in a commit, the checkout was moved to it, and ``make signoff CORES=8 RECORD=1``
was started again in the same checkout and build folder, which went on from the last database
written. build/release_run.log names the three parts::

    2026-12-27 13:12:50 part started, commit 474fe14, sources c8e593fe10a5ef89dd7955d00f955453ba5fc1fd, host vm, 15 cores
    2026-12-27 16:36:32 part started, commit 54efaa4, sources eb8a8c19a3377ce390a363e2ccf9924491912064, host vm, 15 cores
    2026-12-27 16:56:00 part started, commit ed37c3b, sources b217e9d86530fce29d84c64caea504bea8a8b8fe, host vm, 15 cores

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
