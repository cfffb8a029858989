Release 1.4: the release run r20
================================

r20 was the release run of Conebill-MWD 1.4: ``make signoff CORES=8 RECORD=1`` on a clean checkout
of commit 377afc7 with an empty build folder, started at 06:45 on 2026-12-29 on the AMD EPYC host
(15 cores, 48 GB), at 8 threads. Release 1.4 is release 1.3's RTL with the training rule of review
row P-7, the credit-wait rule of row P-8, and the clock nets above the tree's leaves routed on M6
and M7 (``MIN_CLK_ROUTING_LAYER = M6``).

Where it ended
--------------

The run was stopped with the working session that started it, in the clock tree stage. Its last
reading, at 07:21, found the tree database and the shift-mode hold database written
(``4_cts.odb`` and ``4_2_shift_hold.odb``), with global route not yet begun. The checkout and the
build folder lay on the host's cache, which the next session did not get back, so no database, log
or report of r20 is left.

============================ ========================================================
Stage                        outcome
============================ ========================================================
synthesis to placement       ended, figures lost with the build folder
clock tree, shift-mode hold  ended by 07:21, figures lost
global route and later       not run
sign-off and own scripts     not run
============================ ========================================================

Nothing of release 1.4's layout was checked: not the routed ``core_clk`` tree that the M6 change
was made for, not timing, slew or hold, and not sign-off. Release 1.4's RTL then met a case that it
does not handle (review row P-9), so the next layout is of release 1.5, which holds 1.4's changes.
