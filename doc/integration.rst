Conebill-MWD integration notes
==============================

Conebill-MWD is one hard block, ``mwd``, in ASAP7 at 1.0 GHz. Its core is
about 207 um square at the first full-size synthesis (the plan had 176 um),
and the outline is fixed at RTL freeze. The chipset carries four instances, one for each mirrored channel
pair. Each instance sits between the home agent's fabric on its west edge,
its own local memory controller and its own set of mirror PHY lanes on its
east edge, and the control interconnect on its south edge. The four are the
same views and share nothing but the clocks, the resets and the control bus.
What is seen at the pins is in *Conebill-MWD interface*, and the design
behind it in *Conebill-MWD specification*.

Instances
---------

Every instance has its own AXI4-Lite slave port with a 12-bit address, so the
control interconnect decodes a 4 KB window for each, and its own ``irq``.
The ``ID`` register reads the same in all four. Each instance has its own
mirror link to its partner on the companion die, two lane groups in each
direction, and the four links are independent: one may fail, retrain or run
with mirroring off while the others carry traffic.

The views assume the fabric on the west and the controller and PHY on the
east. An instance may be flipped about its horizontal axis (MX), which puts
mirror group 0 in the lower half of the east edge. The PHY wiring must then
follow, since the groups are not interchangeable (group 0 carries beat 0 and
the first header half).

Pins
----

============ ======= ========================================================= ====== ======
Edge         Pins    Interfaces, in order along the edge                       Layer  Second
============ ======= ========================================================= ====== ======
west         724     write request and completion, read request and response,  M4     M6
                     ``core_clk`` at the middle, ``core_rst_n``
east         907     mirror group 0 (``mtx0_*``, ``tx_fwd0``, ``mrx0_*``,      M4     M6
                     ``rx_fwd0``) in the upper half, local port (``lp_*``) in
                     the middle, mirror group 1 in the lower half
south        175     AXI4-Lite, ``irq``, ``cfg_clk`` and ``cfg_rst_n`` west of  M5     M7
                     the bank 1 macro row, scan ports and ``test_mode`` east
============ ======= ========================================================= ====== ======

The exact order and position of every pin is in the pin order file, which the
floorplan script writes and which is committed beside it. It lists each pin
with its edge, layer and position, and is the file to use for the fabric,
controller and PHY floorplans. It changes only with the floorplan script.

Clocks
------

================ ============ ===============================================================
Clock            Frequency    Relation
================ ============ ===============================================================
``core_clk``     1.0 GHz      from the chipset tree, west pin
``cfg_clk``      500 MHz      same source, 2:1 synchronous with ``core_clk``, rising edges
                              aligned, south pin
``tx_fwd0/1``    1.0 GHz      generated inside from ``core_clk``, forwarded with each
                              transmit group
``rx_fwd0/1``    1.0 GHz      from the companion die, unknown phase, asynchronous to
                              ``core_clk`` and to each other, and may drift
================ ============ ===============================================================

``core_clk`` and ``cfg_clk`` are timed as one synchronous pair with no
synchronizer between them, and the block balances its ``cfg_clk`` tree to the
mean arrival of ``core_clk``. The chip must deliver the two with their rising
edges aligned at the pins: any skew between the pins comes out of the paths
between the two domains. ``rx_fwd0`` and ``rx_fwd1`` need no relation to
anything, since they reach the core only through the elastic buffers. In scan
shift (``test_mode`` = 1) every clock inside is ``core_clk`` at 100 MHz, and
``cfg_clk``, ``rx_fwd0`` and ``rx_fwd1`` are not used.

Electrical assumptions
----------------------

The PHY drivers and receivers of the mirror link are outside the block. The
block's own mirror lanes are ordinary ASAP7 cells that drive the PHY inputs at
its boundary, and the block was timed with these loads and drivers:

======================================= ===========================================
Pins                                    Assumption
======================================= ===========================================
mirror transmit lanes and ``tx_fwd0/1`` 5 fF load (the PHY input beside the pin)
every other output                      10 fF load
every input, clocks included            driven by a ``BUFx4_ASAP7_75t_R``
======================================= ===========================================

The transmit lanes change within 35 ps of their forwarded clock at the block
pins, and the receive lanes must be valid from 110 ps before to 110 ps after
each ``rx_fwd`` edge at the block pins. Whatever the PHY and the wiring to it
add is the PHY owner's. The fabric ports have 450 ps outside the block, the
local port 400 ps and the AXI4-Lite port 1.0 ns of its 2.0 ns period, counted
from the mean clock arrival at the block's port registers. A heavier load or
a weaker driver than in the table must be timed again with the block's
Liberty view.

Requirements on the controllers
-------------------------------

The block relies on rules that both controllers must keep: read after write
to one line, one commit or acknowledge for each write with the identifier
returned unchanged, dropping or discarding everything outstanding on a core
reset, training after every link reset, and returning only credits for frames
consumed. They are listed in *Conebill-MWD interface*, section "Integration
requirements", and the link bring-up and credit rules in its section "Link
bring-up, credits and failure".

Two consequences for the mirror controller's design follow from the
specification. Credits bound the frames in flight to 15, so to keep one write
every 4 cycles a credit must come back within about 60 core cycles of its
frame leaving the block, counting both link crossings. And the link is marked
failed when a mirror write or read sees two age sweeps without an answer
(``AGE_PERIOD``, 4,096 cycles at reset), so the controller's worst answer time
must stay well inside one age period.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous to the block,
which synchronizes them. Their minimum lengths are 16 ``core_clk`` cycles and
8 ``cfg_clk`` cycles, with the clocks running. They can be asserted in any
order and at any time, and what each does alone is in *Conebill-MWD
interface*, section "Resets". The chip must route the same ``core_rst_n`` to
the block and to its local memory controller, because the controller must
drop the block's outstanding requests when it is asserted. The mirror link
retrains after every core reset, so the companion die needs no reset of its
own from this side.

A bring-up sequence for each instance:

#. Hold both resets for their minimum lengths with ``core_clk`` and
   ``cfg_clk`` running.
#. Release them. The west and local ports accept nothing for 4 cycles
   after ``core_rst_n`` rises, and AXI4-Lite writes wait until the core reset
   has ended.
#. Wait for ``STATUS.link_up`` (training takes at most 4,096 cycles, else
   ``LINK_FAIL_CAUSE.training`` is set).
#. Set ``CONTROL.mirror_enable``, copy the memory to the mirror, then set
   ``CONTROL.mirror_in_sync`` so that reads may use the mirror.

Hand-off views
--------------

==================================== ==========================================
View                                 Use
==================================== ==========================================
GDS                                  the layout, for the chip's assembly
LEF                                  abstract with pins, obstructions and the
                                     M8 and M9 supply pins
Liberty, one per corner (SS, TT, FF) timing of the block at its pins
netlist (Verilog)                    the final netlist, for chip-level
                                     simulation and equivalence
SPEF                                 extracted parasitics of the routed block
SDC                                  the block's constraints by mode (``func``,
                                     ``shift``)
pin order file                       pin positions for the neighbouring
                                     floorplans
per-lane report                      transmit skew and receive margins of all
                                     176 mirror lanes at SS and FF
==================================== ==========================================

The top Makefile runs the flow to the routed layout and GDS (``make
finish``) from a clean checkout with the installed tools, and writes the pin
order (``make pin-order``). It does not yet have a target that writes the LEF,
the Liberty views, the netlist, the SPEF and the SDCs into one hand-off
folder. That target is planned, and until it exists the views come from the
flow's result folder under ``build/flow``. The SDCs are the committed
``constraints/mwd_func.sdc`` and ``constraints/mwd_shift.sdc``, and the pin
order is the committed ``flow/pin_order.csv``.

Power and IR drop
-----------------

The block's supplies are fed from bumps over the block on M9, and its own
grid runs from M9 down to the M1 and M2 rails. The plan puts the block at
about 50 mW at full rate, of which the 13 macros are 21.4 mW. That is an
estimate for the planned 50,000 cells, and the first synthesis has about
twice as many, so the figure will rise until the workload run on the final
netlist gives the real one. Its static IR drop, counted
from the M9 feed points, is held to 2.5% of the supply on each rail, which is
17.5 mV at the typical 0.7 V.

The drops of the levels add. The block's 2.5% starts at the bumps above it,
so the chip's own budget for static drop must leave 2.5% for the block, and
whatever it gives the package, the bumps and any chip-level grid above the
block is counted on top. A chip that places the block away from its bumps, or
feeds it through a chip-level grid, must count that grid's drop in its own
share.
