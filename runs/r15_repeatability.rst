Run r15: release 1.0 rebuilt, stage times, memory and repeatability
====================================================================

r15 rebuilds release 1.0 on this host (AMD EPYC, 15 cores, 48 GB) with ``make signoff CORES=8`` on
a clean checkout of c675678, pinned to cores 0 to 7, started at 07:03. Its purpose was the
database for the ECO 1 stage, the stage times and memory of this host, and the first stage at
which two runs of the same commit part. A second checkout of the same commit at another path,
pinned to cores 8 to 14, ran the flow up to the clock tree beside it (run r15-path).

Detailed routing was killed by the kernel
-----------------------------------------

At 08:36, 33 minutes into detailed routing, the kernel ended the router::

    Out of memory: Killed process 29718 (openroad.bin) total-vm:42084632kB, anon-rss:41289056kB

The router at 8 threads had reached 41.3 GB, and the bench builds of the ECO work beside it (one
C++ compile takes about 4 GB) took the rest of the 48 GB. The other host's run peaked at 41.9 GB
in the same step. So detailed routing at 8 threads needs about 42 GB, nothing that needs more than
a few GB may run beside it, and more router threads do not fit this machine. The thread count
stays at 8 for every detailed routing (the flow's, the first ECO round's and ECO 1's), and
``make signoff`` runs no detailed routing beside another one. The routing was started again at
08:39 from the global route database (``make finish``, the same checkout and build folder), with
nothing heavy beside it.

The stage times, with r14's (release 1.0, its own host) and those of the Xeon host's run of
release 1.0 (2.0 GHz, 15 cores, 48 GB), in minutes:

=============================== ===== ===== ====== ============
Stage                           r15   r14   Xeon   r15 peak GB
=============================== ===== ===== ====== ============
synthesis                       4     4     5      0.9
floorplan, placement            13    10    21     2.2
clock tree, shift-mode hold     21    17    29     2.7
global route                    19    14    25     3.9
detailed route                  98    76    177    43.3
fill, final report, GDS         8     6     11     4.3
=============================== ===== ===== ====== ============

r15's detailed routing is its second attempt (08:39 to 10:17), alone on the machine, with 44,882,
8,153, 6,527, 316, 6, 2, 2 and 0 violations after its passes (the Xeon run: 44,755, 8,018,
6,549, 304, 41, 12, 3, 3 and 0). The GDS merge of the final report takes 25 s, so leaving out the
GDS of the databases that a later round replaces saves little; the extraction in the final report
(7 minutes) is read by the next round and stays.

Global route took 19 minutes here against 14 in r14 because the ECO's bench and equivalence runs
shared the machine.

Two runs part in the database's internal order
----------------------------------------------

The MD5 sums of the databases do not show whether two runs made the same design. Global placement
(``3_3_place_gp.odb``) came out with three different sums in three runs on this host, r15 and
twice r15-path, while the DEF written from each of the three was the same file. The databases
hold the same cells, nets and places in another internal order: the ids of the receive lane delay
buffers, the scan output buffers and some transmit branch cells differ. The cause is in
``flow/east_edge.tcl``, which removes the lane inverters left without loads in the order of
``lsort -unique`` over their object handles. A handle's text holds the object's memory address,
so the order, and with it the ids that the next new instances take over, follows the address
layout of the session, which changes from run to run. At the clock tree (``4_1_cts.odb``) the DEFs
of r15 and r15-path still differ only in the order of the pins listed on the supply nets.

The synthesized netlist differs between checkouts in its source attributes, which carry the path
of the checkout. Without them the netlists of r15 and r15-path are the same, and so are
``1_synth.odb`` and ``2_1_floorplan.odb``.

Where two hosts part
--------------------

The other host's ``1_2_yosys.v`` and ``3_place.odb`` sums differ from r15's, but so do two runs
on this host, so the sums cannot place the difference. Its detailed routing counted 44,755
violations after the first pass, and r15's 44,882, the same in both of r15's attempts from one
global route database. So the two hosts' designs differ in content at the latest by the end of
the first routing pass, and they are equal in content on this host up to the clock tree. Whether
the internal order alone leads a later step (global or detailed routing, which walk the database
in its order) to another result was not shown: no DEF of the other host's stages is at hand, and
a second full routing here would need the machine to itself for 80 minutes.

The spread of the main margins between the three runs, on the routed database before release
1.0's ECO rounds (per-lane report with the flow's extraction; worst slack as the first ECO round
reads it):

============================================== =============== =============== ===============
Margin                                         r14             Xeon            r15
============================================== =============== =============== ===============
transmit setup at SS, group 0 rise / fall      +1.3 / +1.5 ps  +1.3 / +1.4 ps  +1.3 / +1.5 ps
transmit setup at SS, group 1 rise / fall      +0.6 / +1.1 ps  +0.6 / +1.3 ps  +0.6 / +1.0 ps
transmit hold at SS, worst                     +2.8 ps         +2.8 ps         +2.8 ps
transmit setup / hold at FF, worst             +11.8 / +13.3   +11.8 / +13.3   +11.7 / +13.2
receive setup / hold at SS, worst              not recorded    +61.0 / +15.0   +60.3 / +15.4
worst setup / hold, func, first round's read   -34.23 / -1.40  -39.10 / -0.18  -31.02 / -0.52
============================================== =============== =============== ===============

r15's last row is read in the ECO 1 trial's first repair session, on the same database with the
ECO's cells added in ``u_csr`` (runs/r15_eco1_trial.rst). The transmit window moves by up to 0.3
ps between runs and the core setup by about 8 ps, so a window met with +0.6 ps can land on either
side of the limit in another run, and it stays listed as a weakness (review row L-34) until a
release run on a second host is signed off.

From this run on, ``scripts/run_record.sh`` lists each database's sum as a file and, with
``MWD_RECORD_DEF=1``, as DEF, and the detailed router's violations after every pass, so that two
runs can be compared by content.
