Release 1.3: the release run r19 (in progress)
==============================================

r19 is the release run of Conebill-MWD 1.3: ``make signoff CORES=8 RECORD=1`` on a clean checkout of
commit 8ccb919 with an empty build folder, started at 21:17:37 on the AMD EPYC host (15 cores, 48 GB),
at 8 threads, not pinned to cores. Release 1.3 is release 1.2's RTL with the age rule for the wait
for a credit (review row P-6). This record was written while the run was routing its design-rule
round; it has no verdict yet.

Why a new layout and not an ECO
-------------------------------

The mend adds a two-bit count, two flags and a registered OR over the scoreboard's 260 entries, a few
dozen cells. As an ECO it would have needed release 1.2's database rebuilt first, since the build
folder starts empty, and ``make signoff`` would then rebuild release 1.2 and the ECO stage in every
release run. A run from RTL takes about the time of that rebuild alone and is the one ``make signoff``
from a clean checkout that release 1.2 never had.

Progress at 01:57
-----------------

build/release_run.log::

    2026-12-28 21:17:37 part started, commit 8ccb919, sources df321fe57bf9201b74342d8c3cd1bbedfca5e255, host vm, 15 cores

=================================== ======== =====================================================
Stage                               ended    note
=================================== ======== =====================================================
synthesis, floorplan, placement     21:37    111,177 cells in the synthesized netlist (r17: 111,434)
clock tree, shift-mode hold         21:58    4,745 hold buffers after the tree (r17: 4,614)
global route                        22:56    11 extra iterations to remove overflow (r17: 1), 0 overflow
detailed route                      00:16    0 violations, 80 minutes (r17: 104)
fill, final report                  00:23
first ECO round                     01:39    one DRT-1231 retry, 0 violations at the second try
design-rule round                   running  routing 40% done at 01:57
=================================== ======== =====================================================

Global route took 58 minutes against r17's 20. Its repair of the GRT parasitics found 408 setup
endpoints (worst -138.7 ps with the 15 ps margin) and 2,289 hold endpoints (worst -73.9 ps, r17:
906 and -16.5 ps), and grew the cell area by 1.5% (r17: 0.3%) in 2,635 s. For about 500 of its
iterations the worst hold check stood at -27.9 ps on a scan input in read control
(``u_read_ctrl.slot_tag[28]``, with the 10 ps margin), and it ended at -1.0 ps within the margin::

    final |  1 |  71 |  0 |  +1.5% |  -1.046 |  -1.593 | u_scoreboard.mask_mirror[243]$_SDFFE_PN0P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The cause of the larger hold repair was not found in this session.

The first ECO round read the routed database with the flow's extraction::

    eco: before repair
    worst slack max -126.61
    worst slack min -0.16
    eco: 556 cells added or resized, 1343 nets to route again
    eco: after repair, extraction for unchanged nets
    worst slack max 5.06
    worst slack min 3.03

Its routing stopped once on DRT-1231 (review L-21)::

    [ERROR DRT-1231] Pin u_scoreboard.committed_mirror\[96\]$_SDFFE_PP0P_/SI does not have access point

and the second try routed to 0 violations in 30 minutes at a peak of 42.3 GB. The design-rule round
then read, on the first round's final extraction::

    eco: before repair
    worst slack max -57.11
    worst slack min 3.05
    eco: 7 cells added or resized, 14 nets to route again

so the swap round has about 57 ps of setup to recover by threshold voltage swaps (r17's had 55.3 ps
and met it with 30 swaps).

Not yet run
-----------

The design-rule round's routing and final report, the swap round, the sign-off run and the own
scripts. If the run is stopped, ``make signoff CORES=8 RECORD=1`` in a checkout of 8ccb919 with this
build folder goes on from the last database written, as scripts/build_stamp.sh allows only for
unchanged sources.
