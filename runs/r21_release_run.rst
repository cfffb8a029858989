Release 1.5: the release run r21
================================

r21 is the release run of Conebill-MWD 1.5: ``make signoff CORES=8 RECORD=1`` on a clean checkout of
commit 5f087a2 with an empty build folder, started at 02:32:09 on 2026-12-30 on the AMD EPYC host
(15 cores, 48 GB), at 8 threads. Release 1.5 is release 1.2's RTL with the four mends of the mirror
link (review rows P-6 to P-9), and its layout has one flow change against release 1.3's r19: the
clock nets above the tree's leaves route on M6 and M7 (``MIN_CLK_ROUTING_LAYER = M6``). The run built
every database in one part, in one session, and ran the sign-off and the own scripts.

The bench test of row P-9 (``sequence_fault_training``) landed in 554d890, after this run had
started, so the run's sign-off ran the bench of 5f087a2 (18 items, without that test). The RTL,
constraints, flow and scripts of 554d890 are those of 5f087a2.

The flow
--------

build/release_run.log::

    2026-12-30 02:32:09 part started, commit 5f087a2, sources 55589bc953faa07de513f8bcf5438711ed31ca68, host vm, 15 cores

=================================== ======== =====================================================
Stage                               ended    note
=================================== ======== =====================================================
synthesis, floorplan, placement     02:47    111,800 cells in the synthesized netlist (r19: 111,164)
clock tree, shift-mode hold         03:04    5,004 hold buffers after the tree (r19: 4,745)
global route                        03:16    3 extra iterations to remove overflow (r19: 11), 0 overflow
detailed route                      04:33    0 violations, 77 minutes, peak 42.7 GB (r19: 80)
fill, final report                  04:38
first ECO round                     05:57    one DRT-1231 retry, 0 violations at the second try
design-rule round                   06:42    no cell changed, one routing try, 0 violations
swap round, report and GDS          06:51    11 swaps, setup -0.94 to +6.93 ps, hold +3.27 ps
=================================== ======== =====================================================

Global route took 12 minutes against r19's 58. Its repair of the global-route parasitics found 399
hold endpoints (worst -3.0 ps with the 10 ps margin; r19: 2,289 and -73.9 ps) and grew the cell
area by 0.1% (r19: 1.5%), and left setup at -8.5 ps with the 15 ps margin on a shift-mode scan input
in the receive deserializer. The congestion report after its three extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              896509        400961           44.72%             0 /  0 /  0
    M3             1259492        634550           50.38%             0 /  0 /  0
    M4              966571        349164           36.12%             0 /  0 /  0
    M5             1007984        254626           25.26%             0 /  0 /  0
    M6              712330        161998           22.74%             0 /  0 /  0
    M7              760789         40799            5.36%             0 /  0 /  0

The first ECO round read the routed database with the flow's extraction::

    eco: before repair
    worst slack max -43.64
    worst slack min 3.28
    eco: 162 cells added or resized, 392 nets to route again
    eco: after repair, extraction for unchanged nets
    worst slack max 5.02
    worst slack min 3.28

Its routing stopped once on DRT-1231 (review L-21), on a pin that the round had not touched::

    [ERROR DRT-1231] Pin u_scoreboard.committed_local\[234\]$_SDFFE_PP0P_/SE does not have access point

and the second try, with that net's wires taken off too, routed to 0 violations. The design-rule
round found one slew miss within the flow's 20% margin and none at the limit, changed no cell, and
its routing pass cleaned 20 violations that the first round's database held on reading (0 at the
end). The swap round met the last setup miss without a wire change::

    eco_vt: before the swaps
    worst slack max -0.94
    worst slack min 3.27
    eco_vt: 11 cells swapped to another threshold voltage, no wire changed
    worst slack max 6.93
    worst slack min 3.27

The clock tree
--------------

The own clock report on the final database::

    ok   core_clk, flops and SRAM clock pins: 15474 sinks, insertion 301.0 / 315.5 / 331.8 ps (min / mean / max), skew 30.8 ps, within 350 and 80 ps
    ok   rx_fwd0, capture flops: 88 sinks, insertion 100.5 / 109.0 / 114.1 ps (min / mean / max), skew 13.6 ps, within 120 and 25 ps
    ok   rx_fwd1, capture flops: 88 sinks, insertion 96.3 / 100.8 / 104.3 ps (min / mean / max), skew 8.0 ps, within 120 and 25 ps
    clock_report: SS, 3 passed, 0 failed, 111 s

and at FF 177.8 to 204.3 ps with 26.5 ps of skew on ``core_clk``. With the tree's upper nets on M6
and M7, ``core_clk`` arrives 30.8 ps apart at most at SS, against r19's 108.7 ps (353.9 to 462.6 ps)
and r17's 46.8 ps. The routed database before any ECO round read 300.5 / 315.4 / 331.8 ps and 31.3
ps, so the ECO rounds did not move the tree.

The layout picture of the final database is runs/r21_routed.png (``scripts/layout_picture.py``).

Sign-off
--------

The sign-off run (build/signoff_full, 66 minutes beside the own scripts, from 06:52) ended::

    PASS  slack        48 of 48 items passed, 1672 s
    PASS  electrical   13 of 13 items passed, 1670 s
    PASS  bench        18 of 18 items passed, 2530 s
    PASS  mutants      2 of 2 items passed, 3461 s
    SIGNOFF PASS mwd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The worst signal slew was 279.3 ps at SS and 291.2 ps at FF (320 allowed), on one pin in both, so
r19's slew misses did not come back. The lock is compared by ``signoff lock`` in the project
checkout, which the release run's clean checkout does not hold. The DRC deck ran on 93 of the die's
462 windows, as the tool draws them. Its figures (written by ``--record`` to runs/signoff.csv):

========================= ===================
figure                    r21 (r19 / r18)
========================= ===================
synthesized cells         111,787 (111,164 / 111,434)
cell area, um2            17,376.5 (17,704 / 17,364.5)
setup slack, ps           +0.7 (+0.8 / +1.0)
hold slack, ps            +2.3 (-5.1 / +2.7)
power, workload at TT, mW 115.8 (115.8 / 116.0)
wire length, um           1,076,360 (1,109,340 / 1,065,620)
========================= ===================

The own scripts passed: the per-lane report at SS and FF (0 of 352 rows out; worst transmit setup
+0.7 ps and hold +2.3 ps at SS, +11.3 and +12.9 ps at FF), the clock report at SS and FF, SLVT 7.5%
(8,947 of 119,606 cells) and utilization 59.7%, the scan shift simulation of all 32 chains (19,918
flops) and its bad inputs. The hand-off views were written from the final database afterwards in
the same checkout (``make handoff``, 0 steps failed, 0 views missing), and the pin order equals the
committed one.

Not checked in this run: the bench test of review row P-9, which is not in 5f087a2. The bench,
coverage and mutants of 554d890, which holds it, passed on their own (``signoff run --only
lock,design,bench,coverage,mutants``, 18 of 18 bench items). The transmit window at SS stays thin
(+0.7 ps on one lane edge), as in every release run so far.
