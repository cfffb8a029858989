Release 1.0: the release run
============================

r14 is the release run of Conebill-MWD 1.0: one ``make signoff CORES=8 RECORD=1`` on a clean
checkout of commit 9e07edd with an empty build folder, and no step by hand: the flow to GDS, the
first ECO round, the swap round (with its hold step of d09bca6, as refactored in 9abdf75), the
whole sign-off run with ``--record``, and the own scripts. The checkout was not moved while it ran.
Then, on the same checkout and database, ``signoff run signoff/mwd.toml --release``, ``make
handoff`` and ``make handoff-pin-order``. The RTL is the frozen one of caff517, and the pending
list is empty. **Release 1.0 is commit 9e07edd.**

The run
-------

Started at 17:44 and ended at 22:04 (4 h 20 min), on cores 0 to 7 at 8 threads. Beside it, on cores 8 to 14,
ran the per-lane reports on its clock tree and routed databases, and a ``signoff run --release``
of r13-vt (below).

============================= =========== ======================================================
Stage                         minutes     note
============================= =========== ======================================================
synthesis                     4
floorplan, placement          10
clock tree, shift-mode hold   13 + 4
global route                  14          no overflow
detailed route                76          0 violations
final report, GDS             6
ECO repair                    5           33 slew nets / 42 buffers, 157 resized (151 VT), 14
                                          hold buffers
ECO detailed route            32 + 33     try 1 stopped on DRT-1231 (the scan input of the
                                          unchanged flop ``u_read_ctrl.epoch_q[3]``), try 2
                                          routed; 0 violations
ECO final report, GDS         6
swap round                    3           25 setup swaps in 4 rounds, 1 hold swap
swap round final report, GDS  6
sign-off run                  35          ``signoff run signoff/mwd.toml -j 8 --record``
own scripts                   13       lanes, clocks, cells, scan shift and its bad inputs
============================= =========== ======================================================

The run repeated r13 and r13-vt
-------------------------------

The flow of 9e07edd differs from r13's commit (ee4f2a6) only in the swap round, which comes after
the first ECO round. Up to that round r14 gave the same databases as r13, byte for byte
(``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``, ``6_final.odb`` and the first
round's ``6_final.odb`` have equal MD5 sums; detailed routing had the same violation count after
every pass), and the swap round's ``6_final.odb`` equals that of trial r13-vt, which had run the
same step by hand on r13's first-round result. The first ECO round's routing stopped on the same
pin as in r13 and routed at the second try. So at a fixed thread count of 8 the flow repeated
itself exactly here; r10 had not repeated r09 at detailed routing (review L-25), and the cause of
that difference was not traced.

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

    worst slack max -31.86
    worst slack min -0.28
    eco_vt: round 1, worst slack -31.86 ps at u_read_ctrl.u_buffer.response_data[129]$_DFFE_PP_/D, 8 cells swapped
    eco_vt: round 2, worst slack 3.32 ps at u_read_ctrl.u_buffer.response_data[65]$_DFFE_PP_/D, 11 cells swapped
    eco_vt: round 3, worst slack 3.90 ps at u_read_ctrl.u_buffer.response_data[148]$_DFFE_PP_/D, 4 cells swapped
    eco_vt: round 4, worst slack 4.31 ps at u_ingress.skid_beat[277]$_DFFE_PP_/D, 2 cells swapped
    eco_vt: hold round 1, 2 endpoints under 3.0 ps, worst -0.28 ps, 1 cells swapped
    eco_vt: 26 cells swapped to another threshold voltage, no wire changed
    worst slack max 5.41
    worst slack min 3.80

The hold swap is the one that r13 lacked (review L-33): ``place15681``, the LVT ``BUFx2`` in front
of ``addr_in[4]`` of two bank-1 write buffer SRAMs, goes to RVT.

Transmit lanes beside the run
-----------------------------

The per-lane report on the run's clock tree database (placement parasitics) and on its routed
database before the ECO rounds (the flow's extraction) gave r13's figures to the tenth of a
picosecond: on the routed database, worst setup at SS +1.3 / +1.5 ps in group 0 (rising / falling)
and +0.6 / +1.1 ps in group 1, hold at least +2.8 ps, FF at least +11.8 ps setup and +13.3 ps hold,
0 of 352 rows out at SS and at FF.

Sign-off
--------

Verdict and check lines of the run's sign-off (the order is the order in which the checks
ended)::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         (not applicable: no locked limits beside this checkout; wording shortened here)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  crossings    8 of 8 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  bench        18 of 18 items passed, 219 s
    PASS  lvs          7 of 7 items passed, 375 s
    PASS  electrical   13 of 13 items passed, 598 s
    PASS  parasitics   3 of 3 items passed, 604 s
    PASS  corners      11 of 11 items passed, 606 s
    PASS  slack        48 of 48 items passed, 606 s
    PASS  power        6 of 6 items passed, 683 s
    PASS  coverage     3 of 3 items passed, 697 s
    PASS  macros       15 of 15 items passed, 733 s
    PASS  ir           2 of 2 items passed, 928 s
    PASS  routing      5 of 5 items passed, 1302 s
    PASS  gatesim      24 of 24 items passed, 1320 s
    PASS  drc          3 of 3 items passed, 1554 s
    PASS  mutants      2 of 2 items passed, 1713 s
    PASS  rtl          7 of 7 items passed, 1966 s
    PASS  constrained  19 of 19 items passed, 2064 s
    PASS  clocks       13 of 13 items passed, 2064 s
    PASS  exceptions   3 of 3 items passed, 2064 s
    PASS  sdc          23 of 23 items passed, 2066 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mwd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    figures: bench_cycles_per_write=4 bench_local_latency=6 bench_mirror_latency=7 synth_cells=1.103e+05
    die_area_um2=43694 core_area_um2=41509 cell_area_um2=17141 wire_length_um=1.0204e+06 power_mw=114.78
    period_ns=1 setup_slack_ns=0.000612 hold_slack_ns=0.002802 timed_endpoints=42756 exceptions=37
    excepted_endpoints=1914 max_delays_ns=1 multicycles=-1

The record it wrote (runs/signoff.csv) is the same, byte for byte, as r13-vt's. The clean checkout
has no copy of the locked limits beside it, so lock was not compared there; ``signoff lock`` in the
working tree compares the project's copy in signoff/ with the master copy and passes. The drc check
ran the deck on 93 of the die's 462 windows, as it reports, and left the markers of 17 rules that
stock blocks break too unjudged; the paths through the SRAMs are estimates on their typical views.

Then ``signoff run signoff/mwd.toml -j 7 --release -D variant=base_eco_vt --out
build/signoff_release`` on the same checkout and database (cores 8 to 14, 21:54 to 22:36, beside
the own scripts and the hand-off), which applies the release bars and lets nothing stand open,
ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mwd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with every other check line as above (its report.json says release true); without ``--record`` the
record check compared the run's figures with runs/signoff.csv and they agreed. Before the release
run, the same ``--release`` run on trial r13-vt, on a clean checkout of d09bca6, had also passed
(28 passed).

Own scripts and hand-off
------------------------

The own scripts of ``make signoff`` passed: per-lane report (0 of 352 rows out at SS, 0 at FF;
handoff/mwd_lanes.csv), clocks at SS and FF (3 passed at each), SLVT share and utilization, scan
shift of all 32 chains (19,600 flops) and its six bad inputs. ``make handoff
FLOW_VARIANT=base_eco_vt`` on the same checkout then wrote every view, each in a session of its
own (GDS, LEF with its checks against the pin order and the floorplan, netlist, SPEF at SS and FF,
SDC of both modes, Liberty at SS and FF, feed points): 0 steps failed, 0 views missing, 8 minutes on
cores 0 to 7. ``make handoff-pin-order`` wrote handoff/mwd_pin_order.csv (1,806 pins of 11
interfaces). Both committed files differ from r13-vt's only in the header line that names the
database, and the layout picture runs/routed.png, drawn again from r14's database, is the same
file.

Figures
-------

The figures are those of r13-vt, since the database is the same: setup func +5.4 / +69.2 / +75.2
ps at SS / TT / FF; transmit lanes at SS +0.61 ps setup (``mtx1_cmd[7]``, rising) and +2.8 ps hold,
at FF +11.8 / +13.3 ps; hold at FF +3.8 ps in both modes; receive window at SS +61.5 / +14.6 ps;
core_clk insertion / skew 342.2 / 44.6 ps at SS; rx_fwd0 115.8 / 13.0 ps, rx_fwd1 98.5 / 8.7 ps;
clock pin slew at TT 39.4 ps; worst signal slew 256.1 ps; IR drop 2.15% (VDD) and 2.12% (VSS);
power 114.8 mW at TT; SLVT 7.4%; utilization 59.1%; die 210.168 x 207.9 um (43,694 um2).
The README's target table was compared with this run and now names it.
