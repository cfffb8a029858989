Trial r15-eco1: the ECO 1 stage on run r15's routed database
===============================================================

The first full pass of ``make eco1``. Its real start, release 1.0's final database after both of
release 1.0's ECO rounds, would have needed another 100 minutes of detailed routing in this
session after r15 (runs/r15_repeatability.rst), so the trial starts from r15's routed database
before those rounds (``base/6_final.odb`` with its final extraction)::

    make eco1 CORES=8 ECO1_START=<r15>/base ECO1_START_SYNTH=<r15>/base/1_synth.odb \
      ECO1_VARIANT=r15_base_eco1 ECO1_SETUP_MARGIN=none

That database misses setup by 31 ps at SS at cells that the ECO holds (release 1.0's first round
mends them in the real flow), so setup repair was left out (``none``). Everything else ran as
``make signoff`` runs it.

Graft
-----

``flow/eco1_patch.tcl`` compared the 262 registers of ``u_csr`` with the patched netlist (196,608
random next-state vectors) and found the 19 new ones and the 19 whose next state changes, as the
specification lists them. It then wrote the ECO level's synthesized netlist from r15's
``1_synth.odb`` and grafted the database, each in about 30 s::

    eco1: 340 cone gates copied for 19 new and 3 changed registers, fed by 68 register outputs and 0 ports of the database
    eco1: 45 gates added in front of the read data register
    eco1: 7 gates of the old cones removed
    eco1: leaf eco1_core_clk_leaf (BUFx12f_ASAP7_75t_L) for 18 core_clk flops, on clknet_6_0__leaf_core_clk_root ...
    eco1: leaf eco1_cfg_clk_leaf (BUFx16f_ASAP7_75t_L) for 1 cfg_clk flops, on clknet_0_cfg_clk_root ...
    eco1: 406 new cells legalized, no existing cell moved, at most 19.1 um from their targets
    eco1: scan chain 7 takes 18 core_clk_root flops between u_csr.counter\[104\]$_SDFF_PN0_ and u_csr.counter\[40\]$_SDFF_PN0_
    eco1: scan chain 0 takes 1 cfg_clk_root flops between u_csr.read_index\[0\]$_DFFE_PP_ and u_csr.irq_enable\[1\]$_SDFFE_PN0P_

Repair
------

The functional session found no slew or capacitance miss and repaired hold at the seven endpoints
of r15's own database under 3 ps (SRAM data and address pins, worst -0.52 ps, five buffers), as
release 1.0's first round does. The shift session found the case of review row E-4: the old
successor of the new scan run missed hold by 19 ps, because the new flops' leaf is lightly loaded
and its clock arrives ahead of the older leaf::

    u_csr.counter[40]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)  213.39  194.39  -18.99 (VIOLATED)

Five hold buffers mended it and one older shift link at -0.35 ps; hold was then +3.2 ps in both
modes in the flow's estimate. The first attempt of the hold repair, with release 1.0's cells held,
stopped with RSZ-3009 (a buffer in front of a held SRAM pin), so the hold step now lifts the hold:
it only inserts buffers, and the legalization that follows still keeps every old cell in place.

Routing
-------

521 nets differed from release 1.0's. The first routing try (40 minutes) stopped on the same pin
as release 1.0's first ECO round in r13 and r14::

    [ERROR DRT-1231] Pin u_read_ctrl.epoch_q\[3\]$_SDFF_PN0_/SI does not have access point

and ``scripts/eco_route.sh`` started the second try with that net's wires taken off (377
violations after its first pass against 376 in the first try). The second try was stopped at
11:48, in its second pass, so that the project's CI could run on this machine before the session
ended: detailed routing at 8 threads holds about 40 GB and nothing else of that size fits beside
it. A third try, with the pin listed from the start, began at 11:57 beside CI and was stopped at
12:10 in track assignment, when the router and CI's bench builds together left 5 GB free. The trial
therefore has no routed database, no final report or GDS, and no full sign-off run.

Checks on the repaired database
-------------------------------

Sign-off's equivalence, frozen and goal checks read the repaired database before routing
(``signoff run signoff/mwd_eco1.toml --only equiv,frozen,goals``, its variant pointing at
``6_0_eco1_repaired.odb``). The first run proved every register's next state, output, macro input
and reset, and failed one item::

    FAIL  equiv  fail clocks: 19 of 19663 registers' clocks and edges differ from the synthesised netlist

because the graft of the synthesized netlist stopped before the clock step and left the new flops
unclocked there. With each new flop there taking the clock net of a kept register of its domain
(commit 4bc410f), the check passed::

    PASS  equiv        6 of 6 items passed, 114 s

The frozen check kept pins, pin order, outline and the clock tree (21 changes, all allowed: the 19
new flops and the two new leaf buffers) and failed on placement only for the seven removed gates,
which the frozen table now lists. Its figures against the ECO's goals:

================= ======== ======
Figure            trial    goal
================= ======== ======
cells_added       416      500
cells_removed     7        300
cells_resized     0        0
cells_moved       0        0
nets_rerouted     120      1,000
================= ======== ======

``nets_rerouted`` counts the nets without their old wires on a database that is not routed yet, so
it says little. The plan's estimate of 400 to 500 gates added held with the hand edit of the read
data (45 gates in place of the whole multiplexer cone), because the crossing compare and the
threshold register's cones came to 340 gates.

Not run
-------

The routed database, and with it the per-lane report (to compare with r15's before-ECO report,
build/timing_r15), the clock report on the touched nets, scan shift of the routed database, and the
full sign-off of ``mwd_eco1``. The scan chains of the graft were traced and shifted on the clock tree
database of r15 while the graft was written (32 chains, 19,619 flops, every bit through). A trial
on r15's database before release 1.0's ECO rounds also cannot judge setup, which that database
misses by 31 ps.
