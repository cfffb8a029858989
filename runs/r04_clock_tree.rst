First clock tree
================

r04 is the first run past placement. It was made from commit e365361 (RTL of 827f726) with
``make place cts`` at 8 threads, and is the database that the first routing and sign-off run
use. It brought the east-edge and clock scripts of the flow into use:

* ``flow/east_edge.tcl`` fixes the 90 transmit lane cells and the 176 receive capture flops beside
  their pins, takes out the port buffers on the transmit lanes and puts one ``BUFx4f`` after every
  lane multiplexer, so that the forwarded clock pins (10 fF) and the data pins (5 fF) load the
  AO222 alike.
* ``flow/clock_structure.tcl`` gives ``core_clk`` a root buffer at its pin, builds the transmit
  branch by hand (three ``BUFx16f`` repeaters about 90 um apart and one ``BUFx24`` driver per
  group), and splits each ``rx_fwd`` clock behind its test mux into a capture net for the 88 capture
  flops and a domain net that the tree builder takes.
* ``flow/cts_before.tcl`` and ``flow/cts_after.tcl`` take the 13 SRAM clock pins off the tree and
  hang each on the nearest leaf of the register tree, read the SDC again with the tree built, bring
  ``cfg_clk`` to the mean arrival of ``core_clk`` and repair.

Placement
---------

``make timing`` on the placed database, SS, ideal clocks::

    setup WNS -2.9 ps, TNS -37.4 ps
    hold WNS 12.8 ps, TNS 0.0 ps

The misses are receive capture flops, timed against an ideal ``rx_fwd`` edge. The write counters
of r03 now pass (``write_accept_following[9]`` +11 ps).

Clock tree
----------

The tree builder reported 15,044 sinks on ``core_clk_root``, 2,118 on each receive domain net and
88 on ``cfg_clk_root``. From the flow's log::

    cts_after: core_clk mean arrival 313.8 ps, cfg_clk 302.1 ps after 7 delay buffers
    [INFO RSZ-0032] Inserted 5763 hold buffers.
    tns max -52.78
    worst slack max -28.69
    worst slack min -6.29

The bank SRAMs sit in rows at the north and south core edges, and their clock pins ended 28 to
48 um from the nearest leaf driver. The two read scoreboard SRAMs and the header SRAM found a leaf
within 6 um.

Timing with one corner loaded, placement parasitics, the tree built (own script, build/cts_dev):

================================ ============ ============ ==========================================
Check                            SS           FF           Where
================================ ============ ============ ==========================================
setup, core_clk                  -4.8 ps      met          ``u_ingress.write_accept_following[9]``
setup, transmit lanes            -25.6 ps     -5.1 ps      data lanes falling at a rising branch edge
hold, transmit lanes             -32.3 ps     -11.5 ps     data lanes rising at a falling branch edge
receive capture, setup / hold    +69.7 / +13.4 met         ``u_deserializer0/1``
hold, shift, SI links            n/a          -160.5 ps    chain links from ``core_clk`` flops into
                                                           the receive domains (1,018 endpoints)
hold, shift, transmit pins       n/a          -21.9 ps     lane pins switch with the branch, before
                                                           the mean ``core_clk`` arrival
================================ ============ ============ ==========================================

Diagnosis
---------

The transmit branch is 254 ps from the ``core_clk`` pin to ``tx_fwd1`` at SS, so the 5% derate
alone takes 25 ps of the 35 ps window. On top of that the AO222 switches a lane at different
times by direction: a data lane that falls at a rising branch edge goes through the select
inverter and the slow falling arc of the AO222, and one that rises at a falling edge goes through
the inverter and the fast rising arc, while the forwarded clock always takes the direct arcs.
The lanes sit 25 ps before to 29 ps after their clock. The window cannot be met with this lane
cell and this branch, so the transmit lane cell is being studied again (open).

The scan chains were stitched by location only, so they crossed between the ``core_clk`` tree and
the receive trees about a thousand times. In shift the receive flops take ``core_clk`` through
their test muxes and a long test net, about 180 ps later than the core tree at FF, and every link
from a core flop into a receive flop misses hold. The SI checks were also still timed in the
functional mode, where ``scan_en`` is low, because the scan cells' Liberty checks carry no
condition that the case analysis reaches. ``scan_en`` itself was left unbuffered (19,501 loads),
because repair_design skips a net that the SDC holds constant, and global routing stalled on it.

Fixes that followed
-------------------

* The constraints switch off the SI checks in func and the D checks in shift on the scan cells,
  and hold both resets in shift (commit cc78dc1).
* The chains now take the clock domains one after another (cfg, receive capture and domain of
  each group, core), so that only a few links cross between trees (commit 1c1204a, from r05 on).
* ``scan_en`` is freed before repair_design (``flow/resize_before.tcl``) and gets a buffer tree
  (from r05 on). For r04 the same repair was run by hand on the clock tree database, which put
  941 buffers on ``scan_en``, before global routing was started again.

Routing and sign-off
--------------------

Global routing (16 minutes, 8 threads) ended with no overflow on any layer (M2 42%, M3 47%, M4
34%, M5 24%, M6 20%, M7 3%) and the flow's timing at -3.0 ps setup and -1.7 ps hold. Detailed
routing took 1 h 25 min at 8 threads with a peak of 41.5 GB, and went from 44,898 violations after
the first pass to 0 after the seventh::

    [INFO DRT-0199]   Number of violations = 44898.
    [INFO DRT-0199]   Number of violations = 8006.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The final report first stopped on the grid analysis (``PSM-0021``, no resistance on M8 and M9);
``flow/final_report_before.tcl`` now gives them the extraction rules' values. Two faults of the
flow's own making were mended by hand on the final database before sign-off, and are fixed in the
scripts for the next run: 178 nets added by ``flow/east_edge.tcl`` had the names of their buffers,
which Yosys and the SPEF readers refuse (renamed ``*_net``), and 14 supply pins of the hand-built
clock buffers were on no net, because global_connect passes over dont_touch cells.

``signoff run signoff/mwd.toml`` ran in a copy of the project at commit e365361 with the
constraints of commit cc78dc1, because the RTL changed after this run was synthesized. It took
46 minutes at 6 threads and ended ``SIGNOFF FAIL`` with 20 checks passed (placement, size,
design, equiv, rtl, bench, coverage, mutants, gatesim, lvs, drc, routing, macros, power,
parasitics, corners, constrained, exceptions, sdc, goals). The failures:

============= ==================================================== ==========================================
Check         Worst figure                                         Cause
============= ==================================================== ==========================================
slack         transmit lanes at SS -33.0 ps setup, -35.6 ps hold   lane cell (see above)
slack         setup func SS -44.8 ps, 37 endpoints                 ``u_scoreboard.mirror_pointer[3]`` QN
                                                                   drives 24 fF at 311 ps slew
slack         hold shift SS -185 ps, 758 endpoints                 chain links between trees (fixed r05)
slack         transmit pins in shift, -75 ps at SS                 lanes switch with the branch
slack         hold func FF -1.3 ps, 2 endpoints                    SRAM write data pins
clocks        receive capture flops 140 ps from their domain's     capture tree 107 to 125 ps, rest of the
              mean (at most 50 ps)                                 domain 253 ps mean
clocks        clock slew 90.7 ps at TT (at most 60), 37 pins       ``u_csr.age_count`` leaf
electrical    slew 407 ps at the receive test clock muxes          ``test_mode`` unbuffered (fixed for r05
                                                                   on: ``flow/resize_before.tcl``)
structure,    unused AXI4-Lite bits not listed; cfg and core       configuration (fixed in
crossings     crossings not declared related; reset entry for      ``signoff/mwd.toml``)
              shift mode
grid, ir      14 supply pins on no net                             mended on the database, see above
============= ==================================================== ==========================================

The project's own scripts on the same database (extracted parasitics from the sign-off run):

======================================= ===================== ===================== =============
Figure                                  SS                    FF                    Target
======================================= ===================== ===================== =============
transmit lanes, worst margin            -33.0 ps              -17.3 ps              >= 0
transmit lane to clock skew             -9.7 to +10.5 ps      -7.6 to +9.8 ps       +-35 ps
receive lanes, worst setup / hold       +45.4 / +16.7 ps      +77.0 / +47.5 ps      >= 0
core_clk flops, insertion max / skew    333 / 56 ps           216 / 51 ps           350 / 80 ps
core_clk with SRAM pins                 365 / 88 ps           245 / 80 ps           350 / 80 ps
rx_fwd0 capture, insertion / skew       125 / 17 ps           75 / 14 ps            120 / 25 ps
rx_fwd1 capture, insertion / skew       99 / 10 ps            62 / 10 ps            120 / 25 ps
cfg_clk mean against core_clk           -12.8 ps              -17.6 ps
SLVT share                              8.8%                                        <= 32%
utilization                             57.3%                                       52% at the floorplan
scan shift, 32 chains                   pass (19,500 flops)
======================================= ===================== ===================== =============

Power at the workload is 114 mW (an estimate, the SRAM views are typical only). Static IR was not
judged in this run, because of the unconnected supply pins.
