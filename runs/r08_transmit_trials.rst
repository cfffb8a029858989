Transmit lane trials on the new outline
=======================================

r08 is a trial to the clock tree (``make cts FLOW_VARIANT=r08`` at 4 threads, commit 69c7981 with
the changes of 5a4abe5 in progress) on the outline fixed at freeze. It tried a transmit lane with
its own ``BUFx2`` clock buffer between its two flops and the pin ``XOR2x2`` driving the pin
directly. The other structures below were made from its clock tree database by editing the lane
cells in a timing session (``MWD_CASE`` of ``scripts/lane_report.tcl``) and timed on placement
parasitics at SS. They decided the structure of run r09.

Cause
-----

A lane is compared with its forwarded clock at the same edge, and the timer credits the branch
down to the last pin that both share. Everything after it is derated both ways and takes the
capacitance ranges. In r07 (single ``BUFx24`` per group, ``XOR2x2`` and ``BUFx4f`` at the pin) the
unshared part was about 110 ps, and a falling-edge path read::

    45.7  68.3  854.2 v u_tx_branch_g0/Y (BUFx24_ASAP7_75t_SL)      data, late
    57.0  12.0  866.2 v ...g_cmd[0].u_lane0.fall_q$_DFF_N_/CLK
    ...
    38.3  59.3  809.3 v u_tx_branch_g0/Y (BUFx24_ASAP7_75t_SL)      clock, early
    48.3   9.4  818.7 v u_mirror_tx.u_forward0.fall_q$_DFF_N_/CLK

A lane can take any of four arcs at an edge (flop ``QN`` up or down, pin up or down), while the
clock lane's pin always rises at the rising edge and falls at the falling one. We timed the
candidate lane cells behind an ``SDFHx4``/``SDFLx4`` pair in a small netlist at SS and FF (5 fF
load, 4 fF on each ``QN``) and took for each the sum of setup and hold margin at the worse edge.
Of the cells that keep the lane's function, ``XOR2x2`` alone with the rising flop on B gave 15.0 ps
at SS (15 ps clock slew), against 14.5 ps for r07's ``XOR2x2`` and ``BUFx4f``.

Trials
------

Smallest sum of setup and hold margin over the 88 data lanes, and the worst setup and hold, at SS
on placement parasitics after the tree:

=============================================== ======== ======== ======== =============
Structure                                       Sum      Setup    Hold     Database
=============================================== ======== ======== ======== =============
one ``BUFx24`` per group, ``XOR2x2`` +          1.4 ps   -5.1 ps  +0.9 ps  r07 4_cts
``BUFx4f``
a ``BUFx2`` per lane, ``BUFx16f`` per group,    -1.7 ps  -7.4 ps  -3.1 ps  r08 4_cts
``XOR2x2`` alone
lane buffers removed, one ``BUFx16f`` per       2.3 ps   -4.9 ps  -2.4 ps  r08 4_cts,
group                                                                      edited
one ``BUFx16f`` per group and edge              5.8 ps   -2.9 ps  -0.6 ps  r08 4_cts,
                                                                           edited
one ``BUFx24`` per group and edge               6.1 ps   -2.7 ps  -0.4 ps  r08 4_cts,
                                                                           edited
same, rising flop on input A                    6.4 ps   -5.0 ps  -0.3 ps  r08 4_cts,
                                                                           edited
same, ``XOR2x2`` + ``BUFx4f``                   1.9 ps   -2.5 ps  -2.4 ps  r08 4_cts,
                                                                           edited
=============================================== ======== ======== ======== =============

The lane buffer cost more than it gave. Its own delay was about 37 ps late against 28 ps early on
the two sides of one check::

    26.6  29.3  64.6  858.1 v u_tx_branch_g0/Y (BUFx16f_ASAP7_75t_SL)
     1.6  13.6  36.8  894.8 v u_mirror_tx.g_data[5].u_lane0.u_pin_clk/Y (BUFx2_ASAP7_75t_SL)
    ...
    20.6  25.7  55.3  809.0 v u_tx_branch_g0/Y (BUFx16f_ASAP7_75t_SL)
     1.3  11.9  27.9  836.9 v u_mirror_tx.u_forward0.u_pin_clk/Y (BUFx2_ASAP7_75t_SL)
                    -7.4   slack (VIOLATED)

A driver per edge keeps both flops of every comparison on one net, so the credit reaches that
driver's output, and each driver sees 45 clock pins instead of 90. r09 takes the ``BUFx24`` per
group and edge with ``XOR2x2`` alone (rising flop on B). At FF every structure kept at least 8 ps.

Also seen
---------

* Placement on the new outline passed the floorplan check (114 passed). The tree met 313.1 ps
  mean arrival at SS; the clock report on placement parasitics gave core_clk a skew of 96.2 ps at
  SS (80 allowed, 78.8 ps on r07's tree) and rx_fwd0 capture 123.0 ps (120 allowed). These are
  estimates before routing; r07 gave 61.9 ps and 112.9 ps once routed.
* The lanes sat up to 3.4 um from their pins with transmit pins 0.192 um apart. r09 places them
  0.288 um apart.
* The flow's setup slack after the tree was -14.1 ps (both corners loaded, transmit ports
  included); shift hold went from -120.0 ps to +9.2 ps with 44 buffers.

Two more causes were found on r08's database and fixed for r09:

* The lanes' offset from the clock lane follows the loads on their ``QN`` nets. A data lane's
  ``QN`` drives the pin XOR, the scan tap and the ``XOR2x1`` in front of the other flop; the clock
  lane's drives an ``SDFHx4`` D pin or an ``INVx1`` instead, since synthesis reduced its constant
  next-state logic. ``flow/lane_loads.tcl`` gives the clock lanes the same two gates with a tied
  input.
* The receive clock mux of group 0 was placed 17 um from its pin, which put 123 ps on the rx_fwd0
  capture insertion. The mux is now placed beside its pin.

Not done: the routed window of r08, and the stand-alone model's suggestions of a clock lane trim
and a group net on M5.
