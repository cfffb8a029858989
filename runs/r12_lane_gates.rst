Lane-row scan link buffers and the lane gates
=============================================

r12 is one ``make signoff CORES=8 RECORD=1`` on a clean checkout of commit 38da0bf with an empty
build folder, and no step by hand: the flow to GDS, the first ECO round, the second ECO round
(threshold voltage swaps), the whole sign-off run with ``--record``, and the own scripts. The
checkout was not moved while it ran. Against r11 it changes one thing, aimed at r11's one real
failure, the transmit window at SS (review L-31): both scan link buffers of every lane are made by
the east-edge script in the lane's own row beside their flops, held at ``BUFx2``, and the scan
stitching only connects them (trial r11-link). Its pending list was empty, since that trial had put
every transmit row within the window. The RTL is the frozen one of caff517.

The run
-------

Started at 05:52 and ended at 10:24 (4 h 32 min), on cores 0 to 7 at 8 threads, beside the
trials below on cores 8 to 14.

============================= =========== ======================================================
Stage                         minutes     note
============================= =========== ======================================================
synthesis                     3
floorplan, placement          10
clock tree, shift-mode hold   11 + 4
global route                  16          no overflow
detailed route                79          0 violations, 42.7 GB
final report, GDS             6
ECO repair                    5           26 slew nets / 32 buffers, 45 resized (42 VT), 1 split
                                          buffer, 3 hold buffers
ECO detailed route            37 + 34     try 1 stopped on DRT-1231 (a scan input pin of an
                                          unchanged CSR flop), try 2 routed; 0 violations
ECO final report, GDS         6
swap round                    3           29 swaps in 3 rounds: setup -19.7 to +5.3 ps at SS
swap round final report, GDS  6
sign-off run                  37          ``signoff run signoff/mwd.toml -j 8 --record``
own scripts                   15          lanes, clocks, cells, scan shift and its bad inputs
============================= =========== ======================================================

The first ECO round read the flow's extraction::

    eco: before repair
    worst slack max -30.19
    worst slack min 0.57
    [INFO RSZ-0034] Found 26 slew violations.
    [INFO RSZ-0038] Inserted 32 buffers in 26 nets.
    [INFO RSZ-0045] Inserted 1 buffers, 1 to split loads.
    [INFO RSZ-0051] Resized 45 instances: 3 up, 0 up match, 0 down, 42 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco: 80 cells added or resized, 188 nets to route again
    worst slack max 5.39
    worst slack min 3.02

Its estimate after repair (+5.39 ps) rested on placement parasitics for the 188 nets it changed.
On the routed result, read with that result's own extraction, the swap round found -19.7 ps and
mended it with swaps alone, which is what the round is for (review L-24)::

    eco_vt: before the swaps
    worst slack max -19.65
    worst slack min 3.17
    eco_vt: round 1, worst slack -19.65 ps at u_read_ctrl.u_buffer.response_data[53]$_DFFE_PP_/D, 12 cells swapped
    eco_vt: round 2, worst slack 3.45 ps at u_scoreboard.header_entry[4]$_DFFE_PP_/D, 11 cells swapped
    eco_vt: round 3, worst slack 3.66 ps at u_local_port.lp_wr_addr[15]$_DFFE_PP_/D, 6 cells swapped
    eco_vt: 29 cells swapped to another threshold voltage, no wire changed
    worst slack max 5.30
    worst slack min 3.17

Transmit lanes
--------------

The run's clock tree database, judged beside the run with the per-lane report on placement
parasitics, gave the figures of trial r11-link (the same flow on another checkout): worst setup at
SS +0.3 ps (group 0, rising edge), 0 of 176 rows out at SS and FF. The per-lane report on the flow's
routed database, before the ECO rounds (which leave the lane cells alone), read with the flow's
extraction, found three rows out at SS::

    FAIL mtx0_data[2] rise edge outside its window at SS: setup -0.7 ps, hold 6.0 ps
    FAIL mtx0_data[2] fall edge outside its window at SS: setup -0.7 ps, hold 6.1 ps
    FAIL mtx1_cmd[6] fall edge outside its window at SS: setup -0.1 ps, hold 5.7 ps
    transmit group 0 rise worst setup margin -0.7 ps, worst hold margin 2.5 ps, skew -0.7 to 3.3 ps
    transmit group 0 fall worst setup margin -0.7 ps, worst hold margin 1.4 ps, skew -2.0 to 3.4 ps
    transmit group 1 rise worst setup margin 0.1 ps, worst hold margin 2.8 ps, skew -0.2 to 2.5 ps
    transmit group 1 fall worst setup margin -0.1 ps, worst hold margin 2.2 ps, skew -1.1 to 2.9 ps

At FF every row kept at least 11.0 ps. Against the clock tree figures, routing took 0.8 ps of
setup margin from the median row at SS, up to 1.4 ps from rows of lanes with the common span and
1.7 ps from the falling row of ``mtx1_cmd[6]``.

The link buffers did what they were placed for: every link lies beside its flop. The late lanes
have another cause. Each lane flop's ``QN`` net has four loads: the pin XOR, the scan link buffer,
and the ``XOR2x1`` in front of the lane's other flop, which the east-edge script placed one by one
in the nearest free spot beside the lane rows (a clock lane's two, made by the lane-load script,
by the legalizer). Those gates lay 0.9 to 9.3 um from their flops (3.5 um at the median), and the
``QN`` nets spanned 2.5 to 11.0 um (5.3 um at the median). The three late lanes are the lanes with
the longest nets: ``mtx0_data[2]`` (10.4 and 11.0 um), ``mtx1_cmd[6]`` (7.4 and 8.2 um) and
``mtx0_data[1]`` (7.6 and 8.1 um, the next lane in order at +0.6 ps). On the late lane's path the
falling flop drives 5.0 fF and switches in 55.8 ps, against 3.8 fF and 53.9 ps on a lane with the
common span (``mtx1_cmd[7]``).

**Trial r12-gates**, beside the run, puts those two gates into the lane row too, between the
rising flop's link buffer and the falling flop, so the row is output buffer, pin XOR, rising flop,
its link, the gate in front of the falling flop, the gate in front of the rising flop, falling
flop, its link (a clock lane's two gates go into spots kept for them). A first try held the gates
as well and stopped in repair_design (RSZ-3006, a held cell among the loads of a net it buffers),
as the specification records for the flops; they are left unheld, and on r12 the flow had resized
none of the 180. On the trial's clock tree database, on placement parasitics:

============================== ============================ ============================
Transmit lanes, SS             r12's clock tree database    trial r12-gates
============================== ============================ ============================
QN span, rising flops          2.5 to 11.0 um               2.7 um in all 90 lanes
QN span, falling flops         4.6 to 10.4 um               5.55 um in all 90 lanes
worst setup / hold, g0 rising  +0.3 / +3.2 ps               +1.9 / +3.3 ps
worst setup / hold, g0 falling +0.7 / +1.9 ps               +2.1 / +3.1 ps
worst setup / hold, g1 rising  +1.3 / +3.2 ps               +1.6 / +3.5 ps
worst setup / hold, g1 falling +1.6 / +2.7 ps               +2.1 / +3.5 ps
skew spread                    up to 4.2 ps                 up to 2.3 ps
rows out of the window         0 of 176                     0 of 176
FF, worst setup / hold         +11.9 / +13.7 ps             +12.6 / +13.5 ps
============================== ============================ ============================

The spans of r12 were read on its routed database, where the gates stand where they stood at the
clock tree. If routing took from the trial's rows what it took from r12's lanes with the common
span (0.7 ps at the median, up to 1.4 ps), its worst row at SS would keep about +0.2 to +0.9 ps.

The trial's global route had no overflow. Its detailed routing ran after the run had ended, beside
its hand-off, at 14 threads on cores 0 to 14 (51 min, 0 violations, 44.5 GB), and the per-lane report judged the routed
database (before any ECO round, which leaves the lane cells alone) with an extraction by the flow's
RC rules, made for it in a session of its own:

============================== ============================ ============================
Transmit lanes, SS, routed     r12 (flow's extraction)      trial r12-gates
============================== ============================ ============================
worst setup / hold, g0 rising  -0.7 / +2.5 ps               +1.3 / +2.8 ps
worst setup / hold, g0 falling -0.7 / +1.4 ps               +1.3 / +3.3 ps
worst setup / hold, g1 rising  +0.1 / +2.8 ps               +0.9 / +3.4 ps
worst setup / hold, g1 falling -0.1 / +2.2 ps               +1.1 / +3.4 ps
rows out of the window         3 of 176                     0 of 176
FF, worst setup / hold         +11.0 / +13.3 ps             +11.8 / +13.2 ps
============================== ============================ ============================

So the change takes every transmit row into the window on a routed database, with +0.9 ps left at
SS. It is a trial on its own checkout, not a sign-off: it was routed at another thread count than
``make signoff`` uses, and detailed routing does not repeat exactly (review L-25). The change is in
the flow from commit 66b7af1 on; the next ``make signoff`` judges it.

Sign-off
--------

Verdict and check lines (the order is the order in which the checks ended)::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         (not applicable: no locked limits beside this checkout; wording shortened here)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  crossings    8 of 8 items passed, 201 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  coverage     3 of 3 items passed, 362 s
    PASS  lvs          7 of 7 items passed, 449 s
    PASS  electrical   13 of 13 items passed, 609 s
    PASS  parasitics   3 of 3 items passed, 614 s
    FAIL  slack        47 of 48 items passed, 617 s
            fail output_setup/func/SS: -0.000733 ns (at least 0), u_mirror_tx.g_data[2].u_lane0.fall_q$_DFF_N_/QN to mtx0_data[2]; 2 of 879 endpoints miss, by 0.000878 ns in all
    PASS  corners      11 of 11 items passed, 618 s
    PASS  bench        18 of 18 items passed, 631 s
    PASS  power        6 of 6 items passed, 857 s
    PASS  macros       15 of 15 items passed, 925 s
    PASS  ir           2 of 2 items passed, 1138 s
    PASS  gatesim      24 of 24 items passed, 1284 s
    PASS  routing      5 of 5 items passed, 1555 s
    PASS  drc          3 of 3 items passed, 1770 s
    PASS  mutants      2 of 2 items passed, 1938 s
    PASS  constrained  19 of 19 items passed, 2075 s
    PASS  clocks       13 of 13 items passed, 2075 s
    PASS  exceptions   3 of 3 items passed, 2076 s
    PASS  sdc          23 of 23 items passed, 2077 s
    PASS  rtl          7 of 7 items passed, 2180 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mwd (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The one failure is the transmit window at SS: the two late pins are ``mtx0_data[2]`` (-0.73 ps)
and ``mtx1_cmd[6]`` (-0.15 ps), as the per-lane report found on the routed database before the ECO
rounds; the rows and figures of the per-lane report on the final database with sign-off's
extraction are the same. The clean checkout has no copy of the locked limits beside it, so lock
was not compared there; the project's copy in signoff/ is what the limits were read from. The drc
check ran the deck on 93 of the die's 462 windows, as it reports, and left 60,758 markers in 17
rules that stock blocks break too unjudged. Since the pending list was empty, the verdict is FAIL
rather than OPEN; the row now stands in signoff/pending. Release 1.0 is not declared.

Figures (``report.json`` of the run and the own scripts; setup is that of every path but the
transmit pins, whose window has rows of its own):

================================== ============================= =============================
Figure                             r11 (sign-off)                r12 (sign-off)
================================== ============================= =============================
setup, func, SS / TT / FF          +4.7 / +68.6 / +75.1 ps       +5.3 / +67.9 / +74.5 ps
transmit lanes, SS setup / hold    -0.9 / +0.25 ps (2 rows out)  -0.7 / +1.4 ps (3 rows out)
transmit lanes, TT setup           +7.3 ps                       +7.0 ps
transmit lanes, FF setup / hold    +11.3 / +13.2 ps              +11.0 / +13.3 ps
hold, func / shift, FF             +3.3 / +3.3 ps                +3.2 / +3.2 ps
receive window, SS setup / hold    +57.1 / +21.5 ps              +59.1 / +15.6 ps
core_clk insertion / skew, SS      335.9 / 43.5 ps               339.8 / 44.6 ps
rx_fwd0 / rx_fwd1 insertion, SS    114.6 / 94.2 ps               112.8 / 97.9 ps
rx_fwd0 / rx_fwd1 skew, SS         11.2 / 7.3 ps                 10.8 / 8.3 ps
clock pin slew, TT                 34.7 ps                       34.5 ps
signal slew, worst                 263.7 ps                      255.6 ps
port buffers                       every port                    every port
IR drop VDD / VSS                  2.15 / 2.12%                  2.15 / 2.12%
power, workload at TT              114.7 mW                      114.8 mW
SLVT share, utilization            7.4%, 59.1%                   7.4%, 59.1%
scan shift                         32 chains pass                32 chains pass
================================== ============================= =============================

Hand-off
--------

``make handoff FLOW_VARIANT=base_eco_vt`` and ``make handoff-pin-order FLOW_VARIANT=base_eco_vt``
followed on the same checkout (0 steps failed, 0 views missing; 10:24 to 10:33). The per-lane report and the pin order in handoff/ and
the picture in runs/ are r12's. They come from a database that is not signed off.
