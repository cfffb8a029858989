Lane gates in the lane row: the release run
===========================================

r13 is one ``make signoff CORES=8 RECORD=1`` on a clean checkout of commit ee4f2a6 with an empty
build folder, and no step by hand: the flow to GDS, the first ECO round, the second ECO round
(threshold voltage swaps), the whole sign-off run with ``--record``, and the own scripts. The
checkout was not moved while it ran. Against r12 it changes one thing, aimed at r12's one failure,
the transmit window at SS (review L-32): the ``XOR2x1`` gates in front of both lane flops, which
also load the other flop's ``QN``, are placed in the lane's own row between the rising flop's link
buffer and the falling flop (a clock lane's two in spots kept for them), fixed but not held
(commit 66b7af1, trial r12-gates). Its pending list was empty, since that trial's routed database
had every transmit row within the window. The RTL is the frozen one of caff517.

The run
-------

Started at 11:53 and ended at 16:30 (4 h 37 min), on cores 0 to 7 at 8 threads. Beside it, on
cores 8 to 14, only the per-lane reports below ran, and at its end the trial of the swap round's
hold step.

============================= =========== ======================================================
Stage                         minutes     note
============================= =========== ======================================================
synthesis                     4
floorplan, placement          10
clock tree, shift-mode hold   14 + 4
global route                  16          no overflow
detailed route                80          0 violations, 43.5 GB
final report, GDS             6
ECO repair                    4           33 slew nets / 42 buffers, 157 resized (151 VT), 14
                                          hold buffers
ECO detailed route            35 + 35     try 1 stopped on DRT-1231 (the scan input of an
                                          unchanged flop, ``u_read_ctrl.epoch_q[3]``), try 2
                                          routed; 0 violations
ECO final report, GDS         6
swap round                    3           25 swaps in 4 rounds: setup -31.9 to +5.4 ps
swap round final report, GDS  6
sign-off run                  35          ``signoff run signoff/mwd.toml -j 8 --record``
own scripts                   18          lanes, clocks, cells, scan shift and its bad inputs
============================= =========== ======================================================

Transmit lanes
--------------

The per-lane report on the run's clock tree database (placement parasitics), made beside the run,
gave exactly the figures of trial r12-gates, which had the same flow on another checkout: worst
setup at SS +1.6 to +2.1 ps per group edge, hold +3.1 to +3.5 ps, FF at least +12.6 ps. On the
flow's routed database, before the ECO rounds (which leave the lane cells alone), read with the
flow's extraction:

============================== ============================ ============================
Transmit lanes, SS, routed     r12                          r13
============================== ============================ ============================
worst setup / hold, g0 rising  -0.7 / +2.5 ps               +1.3 / +2.8 ps
worst setup / hold, g0 falling -0.7 / +1.4 ps               +1.5 / +3.4 ps
worst setup / hold, g1 rising  +0.1 / +2.8 ps               +0.6 / +3.3 ps
worst setup / hold, g1 falling -0.1 / +2.2 ps               +1.1 / +3.5 ps
skew spread, one group edge    up to 4.0 ps                 up to 3.2 ps
rows out of the window         3 of 176                     0 of 176
FF, worst setup / hold         +11.0 / +13.3 ps             +11.8 / +13.3 ps
============================== ============================ ============================

Sign-off's extraction of the final database agrees: the transmit window passed at SS with +0.61
ps of setup (``mtx1_cmd[7]``, rising edge) and +2.8 ps of hold (``mtx0_data[21]``), and at FF
with +11.8 and +13.3 ps. The window item that r11 and r12 failed is closed (review L-32). The
margin at SS is small: the budget leaves each lane about 5 to 7 ps of setup and hold together at
SS, and routing took 0.3 to 1.0 ps of it from the clock tree figures.

The ECO rounds
--------------

The first round read the flow's extraction::

    eco: before repair
    worst slack max -34.23
    worst slack min -1.40
    [INFO RSZ-0034] Found 34 slew violations.
    [INFO RSZ-0038] Inserted 42 buffers in 33 nets.
    [INFO RSZ-0051] Resized 157 instances: 6 up, 0 up match, 0 down, 151 VT
    [INFO RSZ-0046] Found 14 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 14 hold buffers.
    eco: 211 cells added or resized, 514 nets to route again
    worst slack max 5.59
    worst slack min 3.29

and the swap round, on that round's routed result with its own extraction::

    eco_vt: before the swaps
    worst slack max -31.86
    worst slack min -0.28
    eco_vt: round 1, worst slack -31.86 ps at u_read_ctrl.u_buffer.response_data[129]$_DFFE_PP_/D, 8 cells swapped
    eco_vt: round 2, worst slack 3.32 ps at u_read_ctrl.u_buffer.response_data[65]$_DFFE_PP_/D, 11 cells swapped
    eco_vt: round 3, worst slack 3.90 ps at u_read_ctrl.u_buffer.response_data[148]$_DFFE_PP_/D, 4 cells swapped
    eco_vt: round 4, worst slack 4.31 ps at u_ingress.skid_beat[277]$_DFFE_PP_/D, 2 cells swapped
    eco_vt: 25 cells swapped to another threshold voltage, no wire changed
    worst slack max 5.41
    worst slack min -0.28

The round then repaired setup alone, so the hold miss that it read stayed in the database.

Sign-off of r13
---------------

Verdict and check lines (the order is the order in which the checks ended)::

    N/A   lock         (not applicable: no locked limits beside this checkout; wording shortened here)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  crossings    8 of 8 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 193 s
    PASS  bench        18 of 18 items passed, 230 s
    PASS  coverage     3 of 3 items passed, 263 s
    PASS  lvs          7 of 7 items passed, 385 s
    PASS  power        6 of 6 items passed, 663 s
    PASS  macros       15 of 15 items passed, 723 s
    PASS  electrical   13 of 13 items passed, 730 s
    PASS  parasitics   3 of 3 items passed, 734 s
    FAIL  slack        46 of 48 items passed, 737 s
            fail hold/func/FF: -0.000277 ns (at least 0), u_scoreboard.mirror_entry[4]$_SDFF_PP1_/QN to u_wbuf.g_word[0].u_bank1_data.u_macro/addr_in[4]; 2 of 20436 endpoints miss, by 0.00049 ns in all
            fail hold/shift/FF: -0.000277 ns (at least 0), u_scoreboard.mirror_entry[4]$_SDFF_PP1_/QN to u_wbuf.g_word[0].u_bank1_data.u_macro/addr_in[4]; 2 of 20456 endpoints miss, by 0.00049 ns in all
    PASS  corners      11 of 11 items passed, 737 s
    PASS  ir           2 of 2 items passed, 874 s
    PASS  routing      5 of 5 items passed, 1149 s
    PASS  gatesim      24 of 24 items passed, 1216 s
    PASS  drc          3 of 3 items passed, 1410 s
    PASS  mutants      2 of 2 items passed, 1561 s
    PASS  rtl          7 of 7 items passed, 1772 s
    PASS  constrained  19 of 19 items passed, 2066 s
    PASS  clocks       13 of 13 items passed, 2066 s
    PASS  exceptions   3 of 3 items passed, 2066 s
    PASS  sdc          23 of 23 items passed, 2068 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mwd (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The one failure is hold at FF, in both modes, at two SRAM address pins: ``addr_in[4]`` of
``u_wbuf.g_word[0].u_bank1_data`` (-0.28 ps) and of ``g_word[1]`` (-0.21 ps), both driven by one
``BUFx2`` LVT buffer (``place15681``). The path is the same, cell for cell, in the flow's database
and in the first round's result: read with each one's own extraction at FF, it had +4.7 ps before
the first round and -0.28 ps after it. Along it the buffer's delay fell from 43.8 to 38.3 ps at
the same load; the round swapped 151 cells to a faster threshold voltage for setup, and its hold
repair, which judges the nets that it changes on estimates, had read +3.3 ps there. The cause was
not traced further than that. The SRAM views are typical only, so the pin's 50 ps hold requirement
is an estimate (see the integration notes).

Trial r13-vt: hold in the swap round
------------------------------------

The swap round now mends hold as well (commit d09bca6): after its setup swaps, every data cell on
a path with less than 3 ps of hold that has a slower twin of the same size goes to RVT, unless
that takes the worst setup slack below its 5 ps margin (and below what it was), in which case the
swap is undone. Flops and the clock network keep their cells, and the round's own check, which
rejects any change but a swap of the same size, place and pin shapes, still rejects its bad input
(``make eco-vt-case`` on r13's database). On r13's first-round result it read the same setup
rounds and then::

    eco_vt: hold, place15681 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R for u_wbuf.g_word[0].u_bank1_data.u_macro/addr_in[4]
    eco_vt: hold round 1, 2 endpoints under 3.0 ps, worst -0.28 ps, 1 cells swapped
    eco_vt: 26 cells swapped to another threshold voltage, no wire changed
    worst slack max 5.41
    worst slack min 3.80

The session's end left no time for another ``make signoff`` from a clean checkout (about 4.5 h).
So r13-vt is the stage that changed, run alone, by hand, with the commands of ``make eco-vt``, on
r13's first-round result in r13's build folder, as the flow variant ``base_eco_vt2``: the round,
its final report and GDS, and the grid collision check (0 collisions). Then, on a clean checkout
of d09bca6 whose build folder is a link to r13's, ``signoff run signoff/mwd.toml -j 8 --record -D
variant=base_eco_vt2 --out build/signoff_vt2``, the own scripts of ``make signoff`` (``make -k
lanes clocks cells scan-shift-case FLOW_VARIANT=base_eco_vt2`` with that run's SS extraction),
``make handoff`` and ``make handoff-pin-order`` on the same variant. Every stage before the swap
round is r13's.

Sign-off of r13-vt, started at 16:15 on cores 7 to 14 and ended at 16:51; the own scripts ran
beside it on cores 0 to 6, and then the hand-off::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (not applicable: no locked limits beside this checkout; wording shortened here)
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  crossings    8 of 8 items passed, 171 s
    PASS  equiv        6 of 6 items passed, 261 s
    PASS  bench        18 of 18 items passed, 368 s
    PASS  lvs          7 of 7 items passed, 397 s
    PASS  parasitics   3 of 3 items passed, 561 s
    PASS  electrical   13 of 13 items passed, 562 s
    PASS  corners      11 of 11 items passed, 564 s
    PASS  slack        48 of 48 items passed, 564 s
    PASS  coverage     3 of 3 items passed, 816 s
    PASS  macros       15 of 15 items passed, 987 s
    PASS  power        6 of 6 items passed, 1097 s
    PASS  routing      5 of 5 items passed, 1461 s
    PASS  gatesim      24 of 24 items passed, 1503 s
    PASS  ir           2 of 2 items passed, 1575 s
    PASS  drc          3 of 3 items passed, 1737 s
    PASS  mutants      2 of 2 items passed, 1886 s
    PASS  constrained  19 of 19 items passed, 2073 s
    PASS  clocks       13 of 13 items passed, 2073 s
    PASS  exceptions   3 of 3 items passed, 2074 s
    PASS  sdc          23 of 23 items passed, 2074 s
    PASS  rtl          7 of 7 items passed, 2186 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mwd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check passed or had nothing to judge. The clean checkout has no copy of the locked limits
beside it, so lock was not compared there; ``signoff lock`` in the working tree compares the
project's copy in signoff/ with the master copy and passes. The drc check ran the deck on 93 of
the die's 462 windows, as it reports, and left 60,517 markers in 17 rules that stock blocks break
too unjudged; the paths through the SRAMs are estimates on their typical views. Two further draws
of the same check on r13-vt, ``signoff run signoff/mwd.toml --only drc --seed 2`` and ``--seed
3`` (``-j 4`` each, ``-D variant=base_eco_vt2``, each with its own ``--out``), ran the deck on 93
other drawn windows each and passed (60,080 and 65,262 stock markers in 16 and 17 rules, not
judged); how far the three draws overlap was not counted. The own scripts
passed: per-lane report (0 of 352 rows out at SS, 0 at FF), clocks at SS and FF, SLVT and
utilization, scan shift of all 32 chains and its six bad inputs.

Figures (``report.json`` of each sign-off run and the own scripts; setup is that of every path
but the transmit pins, whose window has rows of its own):

================================== ============================= =============================
Figure                             r12 (sign-off)                r13-vt (sign-off)
================================== ============================= =============================
setup, func, SS / TT / FF          +5.3 / +67.9 / +74.5 ps       +5.4 / +69.2 / +75.2 ps
transmit lanes, SS setup / hold    -0.73 / +1.4 ps (3 rows out)  +0.61 / +2.8 ps (0 rows out)
transmit lanes, TT setup           +7.0 ps                       +8.2 ps
transmit lanes, FF setup / hold    +11.0 / +13.3 ps              +11.8 / +13.3 ps
hold, func / shift, FF             +3.2 / +3.2 ps                +3.8 / +3.8 ps (r13: -0.28)
receive window, SS setup / hold    +59.1 / +15.6 ps              +61.5 / +14.6 ps
core_clk insertion / skew, SS      339.8 / 44.6 ps               342.2 / 44.6 ps
rx_fwd0 / rx_fwd1 insertion, SS    112.8 / 97.9 ps               115.8 / 98.5 ps
rx_fwd0 / rx_fwd1 skew, SS         10.8 / 8.3 ps                 13.0 / 8.7 ps
clock pin slew, TT                 34.5 ps                       39.4 ps
signal slew, worst                 255.6 ps                      256.1 ps
port buffers                       every port                    every port
IR drop VDD / VSS                  2.15 / 2.12%                  2.15 / 2.12%
power, workload at TT              114.8 mW                      114.8 mW
SLVT share, utilization            7.4%, 59.1%                   7.4%, 59.1%
scan shift                         32 chains pass                32 chains pass
================================== ============================= =============================

What r13-vt is and is not
-------------------------

r13-vt is a routed database on which sign-off passes every check: the first at the freeze
outline. It is not the release run: its stages up to the first ECO round come from ``make
signoff`` on ee4f2a6, and the swap round of d09bca6 was run on them by hand. A ``make signoff``
from a clean checkout of d09bca6 or later, with an empty build folder, is still to be made; since
detailed routing does not repeat exactly (review L-25) and the transmit window has +0.61 ps at SS
(review L-34), that run's figures will differ from these, and it is the one that can close the
release. Release 1.0 is not declared.

Hand-off
--------

``make handoff FLOW_VARIANT=base_eco_vt2`` and ``make handoff-pin-order FLOW_VARIANT=base_eco_vt2``
on the checkout of d09bca6 (0 steps failed, 0 views missing; 16:27 to 16:36). The per-lane report
and the pin order in handoff/ and the picture in runs/ are r13-vt's.
