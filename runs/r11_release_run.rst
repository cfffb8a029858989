Lane output buffer and the swap round
=====================================

r11 is one ``make signoff CORES=8 RECORD=1`` on a clean checkout with an empty build folder, and
no step by hand: the flow to GDS, the first ECO round, the second ECO round (threshold voltage
swaps), the whole sign-off run with ``--record``, and the own scripts. Against r10 it changes two
things, each aimed at one of r10's two sign-off failures: every transmit lane has an output buffer
again (port_buffers, review L-23), and a second ECO round repairs setup on the routed result of the
first with its final extraction (setup at SS, review L-24). The RTL is the frozen one of caff517.

The checkout
------------

The run started from commit 02b04a7 at 00:50. Two faults found by trials beside it were fixed
while it ran, and the checkout was moved forward to the fix each time, before the stage that reads
the changed files:

* at 01:28, during global routing, to 71eefdf: the swap round must leave flops and the clock
  network alone (review L-26). Only ``flow/eco_vt.tcl``, a case target of the Makefile, a bad
  input and documents changed.
* at 01:59, during detailed routing, to 0f2f541: the per-lane report checks the output buffers
  (review L-29). Only ``scripts/lane_report.tcl``, comment lines of ``flow/east_edge.tcl`` (read in
  placement, before the move), a case target, a bad input and documents changed.

So every file that a stage read has the content it has in 0f2f541, apart from comment lines in
``flow/east_edge.tcl``.

Trials beside the run
---------------------

**Trial r11-cts** ran the flow of 02b04a7's lane to the clock tree (``make cts CORES=8``, its own
build folder) and judged the lanes on placement parasitics, with the same scripts on r10's clock
tree database for comparison (transmit lanes, worst of each group and edge):

============================== ============================ ============================
Transmit lanes, SS             r10's clock tree database    trial r11-cts (with buffer)
============================== ============================ ============================
smallest setup + hold sum      8.9 ps                       5.1 ps
worst setup / hold, group 0    -0.1 / +5.1 ps               +0.8 / +0.4 ps
worst setup / hold, group 1    +2.3 / +3.5 ps               +2.2 / +1.7 ps
rows out of the window         2 of 176                     0 of 176
FF, worst setup / hold         +12.4 / +14.8 ps             +12.7 / +12.5 ps
============================== ============================ ============================

The buffer costs about 4 ps of every lane's sum, because its derate and capacitance range count
twice, on the data lane and on the clock lane. The specification's window budget was derived again
from the paths of this trial. The receive lanes and the rx capture clocks did not change (rx_fwd0
102.1 ps mean insertion, 8.1 ps skew at SS). ``make timing-cases`` on this database rejected its five
bad inputs, and the output buffer check its own (one buffer made a ``BUFx4f``).

**Swap round trials on r10's database.** ``flow/eco_vt.tcl`` read r10's routed result after its
ECO round with that round's final extraction, which equals sign-off's (the two SPEF files of r10
differ in their date line only):

* The resizer's own move (``repair_timing -sequence vt_swap``) ended in a segmentation fault
  (review L-28), so the round makes its swaps itself.
* The first version swapped every cell of the worst path, clock buffers and the launch flop
  included: 50 swaps, setup +8.5 ps in its estimate, but sign-off's slack check failed hold in
  the shift mode at FF by 1.5 ps (review L-26).
* With flops and the clock network left alone, 8 swaps took setup at SS from -41.3 to +5.0 ps,
  and sign-off's slack check passed on the result (setup +5.0 ps at SS, hold +3.9 ps in func and
  +1.3 ps in shift at FF).
* ``make eco-vt-case`` rejected a resized and a moved cell.

**Trial r11-tap** tried to cure the lane miss found below at its cause: the scan link buffer of
each lane flop was fixed in the free sites nearest to its flop's row instead of being put on the
flop's own spot for the legalizer. On its clock tree database the links still lay 8 um from their
flops at the median (r11: 8 um, longest 14 um against 19 um), and 8 transmit rows were out of the
window at SS on placement parasitics (worst hold -0.3 ps at group 0's falling edge), so the change
was not kept (review L-31).

**Trial r11-link**, made after the run had ended, puts the two scan link buffers of every lane in
the lane's own row instead: ``flow/east_edge.tcl`` makes them, places them beside their flops in the
order output buffer, XOR, rising flop, its link, falling flop, its link, and holds them at
``BUFx2``, and ``flow/scan_stitch.tcl`` only connects their outputs. On its clock tree database
every link is 0.27 um from its flop, and on placement parasitics:

============================== ============================ ============================
Transmit lanes, SS             trial r11-cts                trial r11-link
============================== ============================ ============================
setup + hold sum, per lane     5.1 to 6.6 ps                6.2 to 7.6 ps
worst setup / hold, group 0    +0.8 / +0.4 ps               +0.3 / +1.9 ps
worst setup / hold, group 1    +2.2 / +1.7 ps               +1.3 / +2.7 ps
rows out of the window         0 of 176                     0 of 176
FF, worst setup / hold         +12.7 / +12.5 ps             +11.9 / +13.7 ps
============================== ============================ ============================

The change is in the flow from the commit after r11's record on. It has not been routed or signed
off: the next ``make signoff`` judges it.

The run
-------

Started at 00:50 and ended at 04:45 (3 h 55 min), on cores 0 to 7 at 8 threads, beside the trials
above on cores 8 to 14.

============================= =========== ======================================================
Stage                         minutes     note
============================= =========== ======================================================
synthesis                     3
floorplan, placement          9
clock tree, shift-mode hold   12 + 3      43 shift hold buffers
global route                  11          no overflow
detailed route                73          0 violations, 42.9 GB
final report, GDS             6
ECO repair                    4           32 slew nets / 38 buffers, 42 resized (41 VT), 11 hold buffers
ECO detailed route            5 + 34      try 1 stopped on DRT-1231 (a scan-enable pin of an
                                          unchanged flop), try 2 routed; 0 violations
ECO final report, GDS         5
swap round                    3           0 swaps: setup +5.9 ps at SS before it
swap round final report, GDS  6
sign-off run                  37          ``signoff run signoff/mwd.toml -j 8 --record``
own scripts                   14          lanes, clocks, cells, scan shift and its bad inputs
============================= =========== ======================================================

The first ECO round read the flow's extraction::

    eco: before repair
    worst slack max -27.07
    worst slack min -2.34
    [INFO RSZ-0034] Found 32 slew violations.
    [INFO RSZ-0038] Inserted 38 buffers in 32 nets.
    [INFO RSZ-0051] Resized 42 instances: 1 up, 0 up match, 0 down, 41 VT
    [INFO RSZ-0032] Inserted 11 hold buffers.
    eco: 91 cells added or resized, 192 nets to route again
    worst slack max 5.53
    worst slack min 3.33

and the swap round its routed result with that result's own extraction::

    eco_vt: before the swaps
    worst slack max 5.90
    worst slack min 3.33
    eco_vt: 0 cells swapped to another threshold voltage, no wire changed

Transmit lanes on the routed database
-------------------------------------

The per-lane report on the flow's routed database, before the ECO rounds (which leave the lane cells
alone), already showed the miss::

    FAIL mtx0_cmd[1] rise edge outside its window at SS: setup -0.9 ps, hold 4.9 ps
    FAIL mtx0_data[30] rise edge outside its window at SS: setup -0.7 ps, hold 4.8 ps
    transmit group 0 rise worst setup margin -0.9 ps, worst hold margin 1.0 ps, skew -1.5 to 2.9 ps
    transmit group 0 fall worst setup margin 0.4 ps, worst hold margin 0.3 ps, skew -2.3 to 1.6 ps
    transmit group 1 rise worst setup margin 0.1 ps, worst hold margin 1.6 ps, skew -0.8 to 2.1 ps
    transmit group 1 fall worst setup margin 1.4 ps, worst hold margin 2.2 ps, skew -1.1 to 1.6 ps

Each lane's setup and hold margins add up to 4.0 to 6.6 ps at SS on the routed extraction (5.1 ps
at the least on placement parasitics), so about 1 ps of the sum went in routing. The lanes of group
0's rising edge sort by the load on their rising flop's ``QN`` net: 4.4 fF gave +4.0 ps of setup
margin, 6.9 fF -0.9 ps. The three heaviest nets are those of ``mtx0_data[30]``, ``mtx0_cmd[1]``
and ``mtx0_data[33]``. The scan link buffers of the first two lie 19 and 15 um from their flops,
where the legalizer put them (3 to 19 um over all 180 lane flops, 8 um at the median). Over all 180
lane flops of the final database, the wire capacitance of the ``QN`` net in sign-off's SPEF (1.4 to
4.0 fF) follows the distance to the flop's scan link buffer with a correlation of 0.87. The six
heaviest nets include the worst lane of three of the four group edges (``mtx0_cmd[1]``,
``mtx0_data[10]`` falling, ``mtx1_data[26]``) and ``mtx0_data[30]``, and the three lightest (3 to
4 um links) belong to lanes with 4.0 to 4.3 ps of setup margin. At FF every lane kept at least
11.3 ps.

Sign-off
--------

Verdict and check lines (the order is the order in which the checks ended)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (not applicable: no locked limits beside this checkout; wording shortened here)
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  grid         7 of 7 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  crossings    8 of 8 items passed, 182 s
    PASS  coverage     3 of 3 items passed, 187 s
    PASS  bench        18 of 18 items passed, 212 s
    PASS  lvs          7 of 7 items passed, 390 s
    FAIL  electrical   13 of 14 items passed, 756 s
            fail pending/port_buffers: nothing fails under the pending row mwd:electrical:port_buffers: remove the row
    PASS  parasitics   3 of 3 items passed, 758 s
    PASS  macros       15 of 15 items passed, 758 s
    FAIL  slack        47 of 49 items passed, 762 s
            fail output_setup/func/SS: -0.000914 ns (at least 0), u_mirror_tx.g_cmd[1].u_lane0.rise_q$_DFF_P_/QN to mtx0_cmd[1]; 2 of 879 endpoints miss, by 0.001594 ns in all
            fail pending/setup/func/SS: nothing fails under the pending row mwd:slack:setup/func/SS: remove the row
    PASS  corners      11 of 11 items passed, 763 s
    PASS  power        6 of 6 items passed, 851 s
    PASS  gatesim      24 of 24 items passed, 1144 s
    PASS  ir           2 of 2 items passed, 1163 s
    PASS  routing      5 of 5 items passed, 1359 s
    PASS  drc          3 of 3 items passed, 1534 s
    PASS  mutants      2 of 2 items passed, 1668 s
    PASS  rtl          7 of 7 items passed, 1865 s
    PASS  constrained  19 of 19 items passed, 2164 s
    PASS  clocks       13 of 13 items passed, 2165 s
    PASS  exceptions   3 of 3 items passed, 2165 s
    PASS  sdc          23 of 23 items passed, 2166 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mwd (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clean checkout has no copy of the locked limits beside it, so lock was not compared there; the
project's copy in signoff/ is what the limits were read from. The drc check ran the deck on 93 of
the die's 462 windows, as it reports, and left 60,250 markers in 17 rules that stock blocks break
too unjudged.

Both of r10's failures are gone. Every port has a buffer, and core setup holds at SS (+4.7 ps). Their
rows were still in the run's pending list, and sign-off fails a pending row under which nothing
fails; they are removed. The one real failure is the transmit window at SS above (the rows of
``mtx0_cmd[1]`` and ``mtx0_data[30]``), now the only row of signoff/pending. Since the verdict is
FAIL, release 1.0 is not declared.

Figures (``report.json`` of the run and the own scripts):

================================== ============================= =============================
Figure                             r10 (sign-off)                r11 (sign-off)
================================== ============================= =============================
setup, func, SS / TT / FF (core)   -41.3 / +8.7 / +12.6 ps       +4.7 / +68.6 / +75.1 ps
transmit lanes, SS setup / hold    +0.9 / +3.7 ps                -0.9 / +0.25 ps (2 rows out)
transmit lanes, FF setup / hold    +12.6 / +14.5 ps              +11.3 / +13.2 ps
hold, func / shift, FF             +3.9 / +1.3 ps                +3.3 / +3.3 ps
receive window, SS setup / hold    +56.6 / +13.2 ps              +57.1 / +21.5 ps
core_clk insertion / skew, SS      335.6 / 43.2 ps               335.9 / 43.5 ps
rx_fwd0 / rx_fwd1 insertion, SS    108.4 / 99.9 ps               114.6 / 94.2 ps
clock pin slew, TT                 33.0 ps                       34.7 ps
signal slew, worst                 256.5 ps                      263.7 ps
port buffers                       90 ports without              every port
IR drop VDD / VSS                  2.15 / 2.12%                  2.15 / 2.12%
power, workload at TT              114.7 mW                      114.7 mW
SLVT share, utilization            7.3%, 59.1%                   7.4%, 59.1%
scan shift                         32 chains pass                32 chains pass
================================== ============================= =============================

Hand-off
--------

``make handoff FLOW_VARIANT=base_eco_vt`` and ``make handoff-pin-order FLOW_VARIANT=base_eco_vt``
followed on the same checkout (0 steps failed, 0 views missing). The per-lane report and the pin
order in handoff/ and the picture in runs/ are r11's. They come from a database that is not signed
off.
