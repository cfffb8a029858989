First full pass with the toggle lane cell
==========================================

r07 takes the frozen RTL (commit caff517, toggle transmit lane cell) from synthesis to GDS with
``make finish FLOW_VARIANT=r07`` at 8 threads, using the flow of commit 541c4a3. One ECO round,
``make eco FLOW_VARIANT=r07`` (flow of c6ff57e), wrote variant r07_eco, which is the database that
the sign-off run and the own scripts judged. Flow times: synthesis 3 min, placement 13 min, clock
tree 11 min, shift hold 5 min, global route 18 min, detailed route 74 min (42.1 GB), final report
and GDS 11 min; ECO round 31 min of detailed routing (45.0 GB peak).

What the flow does new in this run:

* The clock tree stage ends with ``flow/shift_hold.tcl`` in a session of its own with the shift
  constraints at both corners. It put 43 buffers at the chain heads and links of the receive
  domains (shift hold -134.0 ps to +8.2 ps with placement parasitics)::

      shift_hold: before repair
      worst slack min -133.97
      shift_hold: 43 buffers inserted
      worst slack min 8.20

* Each SRAM clock pin has its own buffer on the parent net of the nearest leaf, each receive group
  two capture drivers, and ``test_mode`` a buffer at the pin and one at each test clock mux.
* Global routing had no overflow (M7 at 5.3% of its capacity), and detailed routing went from
  45,640 violations after the first pass to none after nine optimization passes.

ECO round
---------

The ECO session reads the flow's extraction at both corners with the functional constraints. Its
first run crashed in repair_timing: with two corners loaded, the forwarded clocks mixed the corners
and showed about 200 ps of false misses on the transmit lanes (review row L-13). With the transmit
ports left out of the repair, and the SPEF read before incremental global routing started::

    eco: supply grid rebuilt, M1 to M6 unchanged
    eco: before repair
    worst slack max -10.95
    worst slack min 2.52
    [INFO RSZ-0051] Resized 12 instances: 1 up, 0 up match, 0 down, 11 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco: 13 cells added or resized, 39 nets to route again

The grid was rebuilt with M8 and M9 at 5.4 um (from 10.8), and the check of signal shapes against
it found none (``collisions: 0 signal shapes on M5 to M7``). The router took the whole die again
(334 violations after the first pass, 30, 29, then none). The lane scan links of
``flow/scan_stitch.tcl`` had nets named like their buffers, which sign-off's equivalence check could
not read, so the 270 such nets of the fill-stage database were renamed with the code that the ECO
stage now carries, and the final report and GDS were made again.

Results
-------

``signoff run signoff/mwd.toml -j 8 -D variant=r07_eco --out build/signoff_full`` took 45 minutes.
Its verdict and check lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   7 of 13 items passed
    FAIL  slack        45 of 52 items passed
    PASS  corners      11 of 11 items passed
    FAIL  ir           2 of 3 items passed
    PASS  macros       15 of 15 items passed
    PASS  routing      5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  constrained  19 of 19 items passed
    FAIL  clocks       11 of 14 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       16 of 19 items passed
    SIGNOFF FAIL mwd (not signed off): 24 passed; failed: ir, slack, clocks, record; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

ir and slack failed only because their pending rows from r04 had nothing left under them: IR came
to 2.20% on VDD and 2.18% on VSS (worst at the read scoreboard SRAMs), and setup, hold and the
shift mode pass everywhere except at the transmit pins. The pending list now holds the misses
that remain, and runs/signoff.csv was renewed from a second run with ``--record`` on the same
database (checks bench, size, placement, routing, power, slack, exceptions, sdc, constrained).

============================== ============================== ==============================
Figure                         r04                            r07 after its ECO round
============================== ============================== ==============================
setup, func, SS                -44.8 ps (37 endpoints)        +6.4 ps (transmit pins aside)
hold, func, FF                 -1.3 ps                        +3.6 ps
hold, shift                    -185 ps (758 endpoints)        +1.1 ps (FF)
transmit window, SS / FF       -33.0 / -17.3 ps               -11.1 / +0.7 ps
receive window, SS             +45.4 / +16.7 ps               +55.3 / +12.5 ps
core_clk insertion / skew, SS  365 / 88 ps                    344.5 / 61.9 ps
rx capture insertion, SS       125 ps                         112.9 ps
port skew, receive capture     140 ps (limit 50)              listed as clocked apart
clock slew, TT                 90.7 ps at 37 pins             71.2 ps at 96 pins
signal slew                    407 ps (test clock muxes)      404 ps at 47 pins
IR drop VDD / VSS              5.11 / 3.66%                   2.20 / 2.18%
power                          114.4 mW                       114.8 mW
============================== ============================== ==============================

Own scripts on the same database with the sign-off extraction (``make lanes clocks cells
scan-shift-case FLOW_VARIANT=r07_eco SPEF=build/signoff_full/parasitics/SS.spef``)::

    transmit group 1 rise worst setup margin -11.1 ps, worst hold margin 3.2 ps, skew 3.4 to 10.2 ps
    lane_report: SS, 352 rows to handoff/mwd_lanes.csv, 176 out of target, 176 failures
    lane_report: FF, 352 rows to handoff/mwd_lanes.csv, 0 out of target, 0 failures
    ok   core_clk, flops and SRAM clock pins: 15157 sinks, insertion 282.6 / 304.7 / 344.5 ps, skew 61.9 ps
    ok   rx_fwd0, capture flops: 88 sinks, insertion 101.6 / 108.7 / 112.9 ps, skew 11.3 ps
    ok   rx_fwd1, capture flops: 88 sinks, insertion 91.4 / 96.5 / 100.7 ps, skew 9.3 ps
    ok   SLVT 8606 of 117743 cells, 7.3%, at most 32%
    scan_shift: PASS (32 chains, 19600 flops)
    scan_shift_case: 6 passed, 0 failed

What is left: the transmit window at SS (review row L-14), the clock slew at TT on the transmit
branch group nets, where one BUFx24 drives 90 lane flops, and the slew of 47 signal pins, which
the ECO round did not repair because it ran repair_timing only. The hand-off views were written
from this database afterwards (``make handoff FLOW_VARIANT=r07_eco``: 0 steps failed, 0 views
missing).
