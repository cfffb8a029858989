Release 1.3: the release run r19
================================

r19 is the release run of Conebill-MWD 1.3: ``make signoff CORES=8 RECORD=1`` on a clean checkout of
commit 8ccb919 with an empty build folder, started at 21:17:37 on the AMD EPYC host (15 cores, 48 GB),
at 8 threads, not pinned to cores. Release 1.3 is release 1.2's RTL with the age rule for the wait
for a credit (review row P-6). The run built every database in one part and ran the sign-off and
the own scripts. Verdict: SIGNOFF FAIL, and the own clock report failed, so release 1.3 is not signed
off. The cause found is the routed ``core_clk`` tree, whose insertion grew far beyond r17's between
the tree stage and detailed routing.

Why a new layout and not an ECO
-------------------------------

The mend adds a two-bit count, two flags and a registered OR over the scoreboard's 260 entries, a few
dozen cells. As an ECO it would have needed release 1.2's database rebuilt first, since the build
folder starts empty, and ``make signoff`` would then rebuild release 1.2 and the ECO stage in every
release run. A run from RTL takes about the time of that rebuild alone and is the one ``make signoff``
from a clean checkout that release 1.2 never had.

The flow
--------

build/release_run.log::

    2026-12-28 21:17:37 part started, commit 8ccb919, sources df321fe57bf9201b74342d8c3cd1bbedfca5e255, host vm, 15 cores

=================================== ======== =====================================================
Stage                               ended    note
=================================== ======== =====================================================
synthesis, floorplan, placement     21:37    111,177 cells in the synthesized netlist (r17: 111,434)
clock tree, shift-mode hold         21:58    4,745 hold buffers after the tree (r17: 4,614)
global route                        22:56    11 extra iterations to remove overflow (r17: 1), 0 overflow
detailed route                      00:16    0 violations, 80 minutes (r17: 104)
fill, final report                  00:23
first ECO round                     01:39    one DRT-1231 retry, 0 violations at the second try
design-rule round                   02:19    one routing try, 0 violations, 27 minutes
swap round, report and GDS          02:28    149 swaps, setup -94.1 to +3.8 ps, hold +0.9 ps
=================================== ======== =====================================================

Global route took 58 minutes against r17's 20. Its repair of the GRT parasitics found 408 setup
endpoints (worst -138.7 ps with the 15 ps margin) and 2,289 hold endpoints (worst -73.9 ps, r17:
906 and -16.5 ps), and grew the cell area by 1.5% (r17: 0.3%) in 2,635 s. For about 500 of its
iterations the worst hold check stood at -27.9 ps on a scan input in read control
(``u_read_ctrl.slot_tag[28]``, with the 10 ps margin), and it ended at -1.0 ps within the margin::

    final |  1 |  71 |  0 |  +1.5% |  -1.046 |  -1.593 | u_scoreboard.mask_mirror[243]$_SDFFE_PN0P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The cause of the larger hold repair was not found in this session.

The first ECO round read the routed database with the flow's extraction::

    eco: before repair
    worst slack max -126.61
    worst slack min -0.16
    eco: 556 cells added or resized, 1343 nets to route again
    eco: after repair, extraction for unchanged nets
    worst slack max 5.06
    worst slack min 3.03

Its routing stopped once on DRT-1231 (review L-21)::

    [ERROR DRT-1231] Pin u_scoreboard.committed_mirror\[96\]$_SDFFE_PP0P_/SI does not have access point

and the second try routed to 0 violations in 30 minutes at a peak of 42.3 GB. The design-rule round
then read, on the first round's final extraction::

    eco: before repair
    worst slack max -57.11
    worst slack min 3.05
    eco: 7 cells added or resized, 14 nets to route again

and its routing (one try, 27 minutes, peak 42.3 GB) left the swap round -94.1 ps of setup on its
own extraction. The swaps met it without a wire change::

    eco_vt: before the swaps
    worst slack max -94.11
    worst slack min 0.83
    eco_vt: 149 cells swapped to another threshold voltage, no wire changed
    worst slack max 3.82
    worst slack min 0.94

The clock tree
--------------

The own clock report on the final database (SS)::

    FAIL core_clk, flops and SRAM clock pins: 15367 sinks, insertion 353.9 / 402.4 / 462.6 ps (min / mean / max), skew 108.7 ps, limits 350 and 80 ps, 15367 sinks later than 350 ps
    ok   rx_fwd0, capture flops: 88 sinks, insertion 101.3 / 108.5 / 112.9 ps (min / mean / max), skew 11.6 ps, within 120 and 25 ps
    ok   rx_fwd1, capture flops: 88 sinks, insertion 93.7 / 97.8 / 101.0 ps (min / mean / max), skew 7.2 ps, within 120 and 25 ps

r17's final database read 292.4 / 314.0 / 339.1 ps and 46.7 ps. The same report on r19's routed
database before any ECO round read 353.3 / 405.6 / 464.6 ps and 111.3 ps, so the ECO rounds did not
cause it. On the tree databases of both runs, with placement parasitics, it read 327.5 / 348.9 /
398.2 ps (r19) against 316.7 / 351.1 / 403.0 ps (r17), and the tree builder made the same number of
buffers in each domain within 1%. The tree therefore came out alike, and its wires grew in routing:
global route needed 11 extra iterations to remove overflow (r17: 1), and the tree's late and uneven
arrival explains the heavier hold repair after it and the larger setup misses that the ECO rounds met.
Why global route was so much more crowded than in r17, with 257 fewer cells, was not found. Next: read
the congestion map of r19's global route and the clock nets' detours against r17's, and route the
clock nets ahead of the signal nets, before a new release run.

The layout picture of the final database is runs/r19_routed.png (``scripts/layout_picture.py``).

Sign-off
--------

The sign-off run (build/signoff_full, about 62 minutes beside the own scripts) ended::

    SIGNOFF FAIL mwd (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 10 pins over; worst _173418_/A1 0.3872 ns (at most 0.32), _171267_/B 0.3801 ns (at most 0.32)
    fail slew/func/FF: 2 pins over; worst _173418_/A1 0.3865 ns (at most 0.32), _171267_/B 0.379 ns (at most 0.32)
    fail output_hold/shift/FF: -0.005066 ns (at least 0), u_mirror_tx.u_forward1.rise_q$_DFF_P_/QN to tx_fwd1; 90 of 881 endpoints miss, by 0.2653 ns in all
    fail hold/shift/FF: -0.002362 ns (at least 0), u_scoreboard.mirror_sent_entry[251]$_SDFFE_PP0P_/QN to u_scoreboard.mask_mirror[243]$_SDFFE_PN0P_/SI; 5 of 20667 endpoints miss, by 0.009543 ns in all

The slew misses (also in shift mode, 2 at TT) were not read further. The lock is compared by
``signoff lock`` in the project checkout, which the release run's clean checkout does not hold.
Everything else passed, among them bench (18 of 18), coverage, mutants, gate-level runs, equivalence,
crossings, DRC, LVS, IR, power and the sign-off clocks check. Its figures (written by ``--record`` to
that checkout's runs/signoff.csv, not copied over release 1.2's):

========================= ===============
figure                    r19 (r18)
========================= ===============
synthesized cells         111,164 (111,434)
cell area, um2            17,704 (17,364.5)
setup slack, ps           +0.8 (+1.0)
hold slack, ps            -5.1 (+2.7)
power, workload at TT, mW 115.8 (116.0)
wire length, um           1,109,340 (1,065,620)
========================= ===============

The own scripts: the per-lane report passed at SS and FF (0 of 352 rows out; worst setup +0.8 ps
and hold +2.8 ps at SS, +12.0 and +13.3 ps at FF), SLVT 6.5% (8,026 of 124,171 cells), the scan
shift bad inputs were rejected, and the clock report failed on ``core_clk`` at SS and at FF (FF:
215.6 to 319.0 ps, skew 103.4 ps). No hand-off views were written from r19.
