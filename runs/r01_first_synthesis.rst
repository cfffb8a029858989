First synthesis at full size
============================

The whole RTL was synthesized with the flow's settings (slow corner, LVT RVT SLVT, no adder map,
``-noabc``, ABC target 900 ps) at the default receive elastic depth of 8. The size check of the
sign-off tool counted the netlist as follows::

    pass cells: 1.0805e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    figures: synth_cells=1.1868e+05 logic_cells=1.0805e+05 registers=19245

So the design came out at 108,047 logic cells, about 2.2 times the 50,000 that the plan assumed, with
14,981 um2 of standard cells. One step of elastic depth moves about 900 cells, so no depth comes near
50,000, and we took the smallest one, 6. A count of generic gates per unit (Yosys with the hierarchy
kept) shows where the excess is:

=================================== ================ ==============
Unit                                Generic gates    Planned cells
=================================== ================ ==============
``mwd_scoreboard``                  27,600           7,000
``mwd_read_ctrl`` with its parts    21,300           11,800
elastic buffers and ``mwd_mirror_rx`` 13,050         13,000
``mwd_mirror_tx``                   5,800            5,000
``mwd_local_port``                  2,600            3,000
``mwd_ingress``                     2,300            4,500
``mwd_csr``                         2,200            3,000
=================================== ================ ==============

The outline was fixed from this run: (14,981 + 7,198) / 0.52 = 42,652 um2, a core of 206.5 by
206.8 um on the site grid, with its top edge on the M4 track grid so that the north SRAM row sits
flush. Synthesis took 4.2 minutes. Not checked here: the count at depth 6, which needs the RTL
default to change.
