Closure run on the freeze outline
=================================

r09 is one ``make signoff CORES=8 RECORD=1`` from an empty build folder at commit 1e9dead, with no
step by hand: the flow to GDS, the ECO round, the whole sign-off run with ``--record``, and the own
scripts (per-lane report, clocks, cells, scan shift and its bad inputs). The RTL is the frozen one
of caff517.

What changed against r07
------------------------

* Outline fixed at freeze: core 204.984 x 202.5 um, die 210.168 x 207.9 um (43,694 um2), macro
  rows, pins, grid and bump feed points read from the database (144 VDD and 144 VSS feed points
  for the new grid).
* Transmit lanes: ``XOR2x2`` alone at the pin, one ``BUFx24`` per group and edge, transmit pins
  0.288 um apart, clock lanes with the data lanes' next-state gates (run record r08).
* Forwarded clock pins loaded with 5 fF like their lanes.
* Receive clock muxes placed beside their pins.
* repair_design with 20% slew and 10% capacitance margins at placement, after the tree and in the
  ECO round.

Starts that did not finish
--------------------------

Two earlier starts were stopped and the build folder emptied each time. The first (commit
5a4abe5) was stopped at the floorplan to place the receive clock muxes by their pins. The second
(commit 072d449) stopped in the resize stage::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_187852_/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _012444_

The lane flops and their next-state gates had been held after scan stitching, and repair_design
cannot buffer a net with a held load. They are left free again, with only the pin gate held.

After the clock tree
--------------------

On the clock tree database (placement parasitics, ``scripts/lane_report.tcl`` at each corner),
the transmit lanes came out as below, against r07's tree and r08's best edited structure:

=========================== ============ ============ ============ ============
Group, edge at SS           r07 4_cts    r08, edited  r09 4_cts    r09 skew
                            sum / setup  sum / setup  sum / setup  range
=========================== ============ ============ ============ ============
0 rise                      1.7 / -3.8   6.1 / +1.9   9.1 / -0.1   0.1 to 4.7
0 fall                      1.4 / -5.1   6.8 / -2.7   8.9 / -0.1   1.2 to 4.6
1 rise                      2.2 / -3.2   8.2 / -0.9   9.4 / +4.0   -1.4 to 0.8
1 fall                      1.9 / -3.9   8.6 / -1.3   9.0 / +2.3   0.1 to 2.3
=========================== ============ ============ ============ ============

(sum is the smallest setup-plus-hold margin of a lane, setup the worst setup margin, in ps.) Two
lanes of group 0 were 0.1 ps short of setup at SS; every lane kept at least 12.4 ps at FF. The
flow's own figures after the tree::

    cts_after: core_clk mean arrival 312.4 ps, cfg_clk 337.4 ps after 8 delay buffers
    shift_hold: 43 buffers inserted
    worst slack min 9.60

Routed, with the flow's extraction
----------------------------------

Detailed routing took 80 minutes (43.1 GB) and ended with no violation (44,836 after the first
pass). Global routing had no overflow (M7 at 4.2%). On the routed database with the flow's own
SPEF, before the ECO round, every transmit lane is within its window at both corners::

    transmit group 0 rise worst setup margin 0.7 ps, worst hold margin 4.0 ps, skew -0.3 to 3.3 ps
    transmit group 0 fall worst setup margin 0.8 ps, worst hold margin 4.3 ps, skew -0.4 to 3.5 ps
    transmit group 1 rise worst setup margin 3.3 ps, worst hold margin 3.4 ps, skew -1.6 to 1.4 ps
    transmit group 1 fall worst setup margin 1.3 ps, worst hold margin 4.6 ps, skew -0.1 to 3.1 ps
    lane_report: SS, 352 rows, 0 out of target, 0 failures

and at least 12.5 ps at FF. The ECO round read that extraction with both corners::

    eco: before repair
    worst slack max -35.14
    worst slack min -0.68
    [INFO RSZ-0034] Found 31 slew violations.
    [INFO RSZ-0038] Inserted 40 buffers in 31 nets.
    [INFO RSZ-0051] Resized 32 instances: 5 up, 0 up match, 0 down, 27 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco: 71 cells added or resized, 152 nets to route again

The setup misses were core paths into ``u_scoreboard.wr_cpl_status`` and the read response buffer
(-35.1 ps worst, 14 endpoints), and the hold miss an SRAM address pin (-0.7 ps).

The own scripts on the routed database (variant base, flow extraction, before the ECO round):

* ``make lanes``: 352 rows at each corner, none out of target. Transmit worst +0.7 ps setup and
  +3.4 ps hold at SS, +12.5 ps and +14.6 ps at FF; receive +57.2 / +14.5 ps at SS. The file is
  committed as ``handoff/mwd_lanes.csv``.
* ``make clocks``: 3 passed at each corner. core_clk with the SRAM pins 291.7 to 337.6 ps, skew
  45.9 ps at SS; rx_fwd0 capture 99.1 to 108.8 ps, rx_fwd1 91.4 to 99.1 ps; the transmit lane flops
  313.2 to 317.5 ps (rise) and 325.4 to 330.0 ps (fall).
* ``make cells``: SLVT 7.3% (8,575 of 117,784 cells), utilization 59.1%.

======================================== ====================== ======================
Figure                                   r07_eco (sign-off)     r09 (flow extraction)
======================================== ====================== ======================
die area                                 44,923 um2             43,694 um2
transmit window, worst setup / hold, SS  -11.1 / -5.7 ps        +0.7 / +3.4 ps
transmit window, worst, FF               +0.7 ps                +12.5 ps
core_clk insertion / skew, SS            344.5 / 61.9 ps        337.6 / 45.9 ps
rx_fwd0 capture insertion, SS            112.9 ps               108.8 ps
utilization                              57.3%                  59.1%
======================================== ====================== ======================

The two columns come from different extractions, so the comparison shows direction only.

ECO round
---------

The first ECO round stopped in detailed routing, ten minutes in::

    [ERROR DRT-1231] Pin u_ingress.main_beat\[296\]$_DFFE_PP_/SE does not have access point
    Error: eco.tcl, 160 DRT-1231

That pin belongs to a cell the round did not change. Its net did change, because the round's
repair_design put 40 buffers on 31 nets for slew, among them branches of ``scan_en``. We tried
once more from the routed database (``make -o finish eco``, flow of commit c1c99f0) with the wires
of every cell in the same row and within a micron of a changed one destroyed as well (625 more
nets). Detailed routing stopped again, on the same pin, 20% into its first pass::

    [ERROR DRT-1231] Pin u_ingress.main_beat\[296\]$_DFFE_PP_/SE does not have access point
    Error: eco.tcl, 193 DRT-1231

So the pin has no access point of its own once the new cells are placed, whatever is routed
around it, and that change was taken out again. The next attempt is to keep the ECO cells one site
clear of their neighbours (placement padding during the ECO's legalization) and to find which
new cell abuts the flop. The sign-off run was not reached, so the sign-off figures of r09 do not
exist yet.

Correction (run r10): the pin's net is ``net20711``, driven by ``load_slew20720``, and neither it
nor its driver's input net has a changed cell, and no changed cell lies within 10 um of the flop; so
the ECO did not change that net, and padding the new cells would not have helped. Routing again
with that net's wires taken off did (run record r10).

Not run on r09: the sign-off run, the scan shift simulation, IR, power, and the hand-off views
other than the pin order.
