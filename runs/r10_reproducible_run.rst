Reproducible run with the ECO routing retry
===========================================

r10 is one ``make signoff CORES=8 RECORD=1`` on a clean checkout of commit 97de66c with an empty
build folder, and no step by hand: the flow to GDS, the ECO round, the whole sign-off run with
``--record``, and the own scripts (per-lane report, clocks, cells, scan shift and its bad inputs).
``make handoff FLOW_VARIANT=base_eco`` and ``make handoff-pin-order FLOW_VARIANT=base_eco``
followed on the same checkout. The RTL is the frozen one of caff517; the flow's inputs are those of
r09 (commit 1e9dead), and only the ECO stage changed. The verdict is SIGNOFF FAIL, with two items
failed (below).

What changed against r09
------------------------

r09's ECO round stopped in detailed routing::

    [ERROR DRT-1231] Pin u_ingress.main_beat\[296\]$_DFFE_PP_/SE does not have access point

That flop and its net were not changed by the round. A scratch session of the ECO up to its
legalization, on r09's routed database, showed the pin's net ``net20711`` (19 scan-enable loads,
driven by ``load_slew20720``, a buffer of the flow) with no changed cell on it or on its driver's
input, and no changed cell within 10 um of the flop (the nearest, ``wire27056``, 10 um away). So
placement padding of the new cells, the attempt that run record r09 named, would not have helped,
and it was not made.

The ECO's detailed routing became a session of its own (``flow/eco_route.tcl``), run by
``scripts/eco_route.sh``: when a try stops with DRT-1231 the script lists the named pins, takes the
wires off their nets and runs the session again; a pin named twice gets the nets of all its cell's
pins rerouted, and a third time ends the stage. On r09's routed database (``make -o finish eco
CORES=8`` at 97de66c) the first try stopped on the same pin, and the second, with ``net20711``
unrouted, routed::

    eco_route: try 1 of 4, 0 pins listed
    eco_route: u_ingress.main_beat\[296\]$_DFFE_PP_/SE has no access point: its net is routed again
    eco_route: try 2 of 4, 1 pins listed
    eco_route: net net20711 of u_ingress.main_beat\[296\]$_DFFE_PP_/SE routed again
        Completing 100% with 0 violations.
    eco_route: routed at try 2

The second try's detailed routing took 31 minutes (41.4 GB). That trial was stopped after routing,
since r10 repeats it.

The run
-------

Started at 18:45 and ended at 22:22 (3 h 37 min), on cores 0 to 7 at 8 threads. Its detailed
routing was held stopped (SIGSTOP) for 12 minutes while the ECO trial above finished its own
routing, since two routers do not fit in memory together; a stopped process computes the same
result, so nothing else was done to the run.

============================= =========== ======================================================
Stage                         minutes     note
============================= =========== ======================================================
synthesis                     3
floorplan, placement          10          stage metrics equal to r09's from floorplan to global route
clock tree, shift-mode hold   12 + 3
global route                  14          no overflow
detailed route                70          (82 with the 12 stopped), 0 violations, 40.9 GB
final report, GDS             8
ECO repair                    3           34 slew nets / 45 buffers, 59 resized, 4 hold buffers
ECO detailed route            27          first try, no DRT-1231 this time; 0 violations
ECO final report, GDS         6
sign-off run                  36          ``signoff run signoff/mwd.toml -j 8 --record``
own scripts                   12          lanes, clocks, cells, scan shift and its bad inputs
============================= =========== ======================================================

The flow's stage metrics matched r09's up to global routing, but detailed routing did not repeat
r09 exactly (32,310 violations after its first pass against r09's 32,599), so the databases differ
from there on; the ECO round found 108 cells to change (r09: 71).

The ECO round read the flow's extraction::

    eco: before repair
    worst slack max -37.87
    worst slack min 0.11
    [INFO RSZ-0034] Found 34 slew violations.
    [INFO RSZ-0038] Inserted 45 buffers in 34 nets.
    [INFO RSZ-0051] Resized 59 instances: 3 up, 0 up match, 0 down, 56 VT
    [INFO RSZ-0032] Inserted 4 hold buffers.
    eco: 108 cells added or resized, 230 nets to route again
    eco: after repair, extraction for unchanged nets
    worst slack max 5.40
    worst slack min 4.03
    eco_route: try 1 of 4, 0 pins listed
    eco_route: routed at try 1

Sign-off
--------

Verdict and check lines (the order is the order in which the checks ended)::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         (not applicable: no locked limits beside this checkout; wording shortened here)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  crossings    8 of 8 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 186 s
    PASS  bench        18 of 18 items passed, 251 s
    PASS  lvs          7 of 7 items passed, 356 s
    PASS  coverage     3 of 3 items passed, 618 s
    PASS  macros       15 of 15 items passed, 651 s
    PASS  power        6 of 6 items passed, 810 s
    PASS  gatesim      24 of 24 items passed, 821 s
    PASS  parasitics   3 of 3 items passed, 887 s
    FAIL  electrical   12 of 13 items passed, 888 s
            fail port_buffers: 90 ports meet logic with no buffer or pad between: mtx0_cmd[0], mtx0_cmd[1], mtx0_cmd[2], mtx0_cmd[3], mtx0_cmd[4] and 85 more
    FAIL  slack        47 of 48 items passed, 891 s
            fail setup/func/SS: -0.04133 ns (at least 0), u_read_ctrl.slot_state[8]$_SDFFE_PN0P_/QN to u_read_ctrl.u_buffer.response_data[132]$_DFFE_PP_/D; 14 of 20456 endpoints miss, by 0.2238 ns in all
    PASS  corners      11 of 11 items passed, 892 s
    PASS  ir           2 of 2 items passed, 1082 s
    PASS  routing      5 of 5 items passed, 1306 s
    PASS  drc          3 of 3 items passed, 1369 s
    PASS  mutants      2 of 2 items passed, 1512 s
    PASS  rtl          7 of 7 items passed, 1763 s
    ...
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mwd (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(The clean checkout has no copy of the locked limits beside it, so lock was not compared there; the
project's copy in signoff/ is what the limits were read from.) The drc check ran the deck on 93 of
the die's 462 windows, as it reports, and left 61,733 markers in 17 rules that stock blocks break
too unjudged.

The two failures:

* **port_buffers**: the 88 transmit lanes and both forwarded clocks are driven at the pin by the
  lane's XOR2x2 alone. That was r09's choice for the transmit window (nothing in the lane's
  unshared path that the function does not need), but the architecture's lane has an output
  buffer, and sign-off asks for a buffer or pad at every switching port. This is a miss of the
  lane design, not of the flow.
* **setup, func, SS**: -41.3 ps at 14 endpoints, all from ``u_read_ctrl.slot_state`` into the
  read response buffer. The path runs through the response select's fan-out, two BUFx10 and a
  BUFx16f that the ECO round's repair_design added (``load_slew27042``), and an AO21x1 into
  20 fF (173 ps slew). The ECO's repair judged these nets on estimates (+5.4 ps after repair), and
  routed they came out slower. At FF and TT setup holds (+12.6 and +8.7 ps).

Figures (``report.json`` of the run):

================================== ====================== ======================
Figure                             r07_eco (sign-off)     r10 (sign-off)
================================== ====================== ======================
die area                           44,923 um2             43,694 um2
setup, func, SS / TT / FF          +6.4 ps (lanes aside)  -41.3 / +8.7 / +12.6 ps
hold, func, FF                     +3.6 ps                +3.9 ps
hold, shift, FF                    +1.1 ps                +1.3 ps
transmit window, SS                -11.1 / -5.7 ps        +0.9 / +3.7 ps
transmit window, FF                +0.7 ps                +12.6 / +14.5 ps
receive window, SS                 +55.3 / +12.5 ps       +56.6 / +13.2 ps
core_clk insertion / skew, SS      344.5 / 61.9 ps        335.6 / 43.2 ps
rx_fwd0 / rx_fwd1 capture, SS      112.9 / 100.7 ps       108.4 / 99.9 ps
clock pin slew, TT                 71.2 ps at 96 pins     33.0 ps, 0 pins over
signal slew, worst                 404 ps at 47 pins      256.5 ps, 0 pins over
IR drop VDD / VSS                  2.20 / 2.18%           2.15 / 2.12%
power, workload at TT              114.8 mW               114.7 mW (SRAMs 59.4 mW)
SLVT / utilization                 7.3% / 57.3%           7.3% / 59.1%
================================== ====================== ======================

The transmit and receive rows come from ``make lanes`` on sign-off's SS and FF extraction; the
clock rows from ``make clocks`` and sign-off's clocks check (port skew within limits in both
modes). The own scripts on the final database::

    lane_report: SS, 352 rows to handoff/mwd_lanes.csv, 0 out of target, 0 failures
    lane_report: FF, 352 rows to handoff/mwd_lanes.csv, 0 out of target, 0 failures
    ok   core_clk, flops and SRAM clock pins: 15157 sinks, insertion 292.4 / 309.1 / 335.6 ps (min / mean / max), skew 43.2 ps, within 350 and 80 ps
    ok   rx_fwd0, capture flops: 88 sinks, insertion 98.7 / 104.7 / 108.4 ps (min / mean / max), skew 9.7 ps, within 120 and 25 ps
    ok   rx_fwd1, capture flops: 88 sinks, insertion 91.5 / 96.4 / 99.9 ps (min / mean / max), skew 8.3 ps, within 120 and 25 ps
    ok   SLVT 8649 of 117834 cells, 7.3%, at most 32%
    utilization 59.1%: cells 17133 + taps 193 + macros 7198 = 24524 um2 of 41509 um2
    scan_shift: PASS (32 chains, 19600 flops)
    scan_shift_case: 6 passed, 0 failed

``make handoff FLOW_VARIANT=base_eco`` wrote every view (0 steps failed, 0 views missing): GDS,
LEF (checked against the database's pin order and the floorplan's), netlist, SPEF at SS and FF,
SDC for func and shift, Liberty at SS and FF (each corner in a session of its own), pin order and
bump feed points. handoff/mwd_lanes.csv and handoff/mwd_pin_order.csv are this run's.

What is left: the two failures above, each in signoff/pending with its cause and next step.
Release 1.0 is not declared.

Output buffer, first look
-------------------------

A scratch session on r10's final database put a ``BUFx4f_ASAP7_75t_SL`` between each of the 90
lane XORs (made ``x1``) and its pin, left the legalizer to place the buffers with every other cell
held, and ran ``scripts/lane_report.tcl`` at SS with placement parasitics on that database and on
the unchanged one:

====================== ====================================== ======================================
SS, placement RC       r10 unchanged                          buffer added by hand
====================== ====================================== ======================================
worst setup / hold     -0.2 / +3.5 ps                         -7.9 / -13.6 ps
rows out of target     1 of 352                               161 of 352
====================== ====================================== ======================================

The legalizer moved the buffers up to 14.1 um from their gates (the lane rows are full), so each
lane got a different pin wire. The buffer has to be part of the lane row that the flow places,
with the same position in every lane and in the clock lanes; this look only shows that adding it
afterwards does not work. (With placement parasitics the unchanged database is 1.1 ps worse than
with the extraction, as at r09.)

Second ECO round, trial
-----------------------

On r10's result, a second round read sign-off's SS extraction (``make -o finish eco
FLOW_VARIANT=base_eco ECO_VARIANT=base_eco2 ECO_SPEF=build/signoff_full/parasitics/SS.spef
CORES=7``, by hand, so outside the reproducible run)::

    eco: before repair
    worst slack max -41.33
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0094] Found 24 endpoints with setup violations.
    [INFO RSZ-0051] Resized 26 instances: 0 up, 0 up match, 0 down, 26 VT
    [INFO RSZ-0033] No hold violations found.
    eco: 27 cells added or resized, 58 nets to route again
    worst slack max 5.00

With sign-off's extraction the round saw the same -41.3 ps, and it closed it with 26 threshold
voltage swaps and one slew buffer, which change no wire. Its routing's first try stopped in the
second pass with DRT-1231 on another scan-enable pin of an unchanged flop
(``u_read_ctrl.u_buffer.line_high[43]/SE``, net ``net20670``), and ``scripts/eco_route.sh`` started
the second try with that net unrouted, which routed with no violation. Sign-off's slack check alone
on that database (``signoff run signoff/mwd.toml -j 14 --only slack -D variant=base_eco2``, its own
extraction)::

    PASS  slack        48 of 48 items passed, 372 s
    figures: period_ns=1 setup_slack_ns=0.000866 hold_slack_ns=0.001336
    SIGNOFF PARTIAL mwd (not signed off): 1 passed; not run: ...

So the second round closes setup (+0.9 ps) and hold (+1.3 ps) in both modes at every corner. The
other checks were not run on it, and it was made by hand, so it is not a sign-off.

Two things follow for the next run. A swap to another threshold voltage keeps the cell's outline
and pins, so the ECO round need not reroute the nets of such cells, and then needs no detailed
routing at all when only swaps are made. And the round should read an extraction of the kind that
sign-off uses, or be run twice, so that the nets it changes are judged routed.
