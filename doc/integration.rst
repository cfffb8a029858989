Conebill-MWD integration notes
==============================

Conebill-MWD is one hard block, ``mwd``, in ASAP7 at 1.0 GHz. Its core is
204.984 x 202.5 um in a die of 210.168 x 207.9 um, fixed at RTL freeze
(*Conebill-MWD specification*, section "Floorplan"). The chipset carries four
instances, one for each mirrored channel pair. Each instance sits between the
home agent's fabric on its west edge, a local memory controller and a set of
mirror PHY lanes on its east edge, and the control interconnect on
its south edge. The four are the same views and share nothing but the clocks,
the resets and the control bus. What is seen at the pins is in *Conebill-MWD
interface*, and the design behind it in *Conebill-MWD specification*.

Instances
---------

Every instance has its own AXI4-Lite slave port with a 12-bit address, so the
control interconnect decodes a 4 KB window for each, and its own ``irq``.
The ``ID`` register reads the same in all four. Each instance has its own
mirror link to its partner on the companion die, two lane groups in each
direction, and the four links are independent. One may fail, retrain or run
with mirroring off while the others carry traffic.

The views assume the fabric on the west and the controller and PHY on the
east. An instance may be flipped about its horizontal axis (MX), which puts
mirror group 0 in the lower half of the east edge. The PHY wiring must then
follow, because the groups are not interchangeable (group 0 carries beat 0 and
the first header half).

Pins
----

Every signal pin is on the west, east or south edge, and the north edge has
none.

======= ===== ============================================================ ====== ======
Edge    Pins  Interfaces, from the south-west corner along the edge        Layer  Second
======= ===== ============================================================ ====== ======
west    724   ``core_rst_n``, fabric read, ``core_clk`` at the middle,      M4     M6
              fabric write
east    907   mirror receive group 1, mirror transmit group 1, local        M4     M6
              memory controller in the middle, mirror transmit group 0,
              mirror receive group 0
south   175   ``cfg_rst_n`` and the configuration port with ``cfg_clk`` in  M5     M7
              its middle, west of the bank 1 row, then scan and test east
              of it
======= ===== ============================================================ ====== ======

The second layers are held in reserve and carry no pins. Each transmit group
sits next to the local port and its receive group outside it, and each
forwarded clock is in the middle of its own lanes.

Pin order file
~~~~~~~~~~~~~~

The position of each pin is in the hand-off pin order,
``handoff/mwd_pin_order.csv``, which is the file to use for the fabric,
controller and PHY floorplans. It is written from the final routed database by
``make handoff-pin-order`` and committed, and ``make handoff`` writes the same
file into the hand-off folder and holds the LEF to it. Its first line names the
database it came from, the second is the header, and then there is one line per
signal pin, ordered by edge (west, east, south) and then by position.

============= =============================================================
Column        Content
============= =============================================================
pin           port name, with the bit in brackets (``mtx0_data[21]``)
interface     one of the interfaces in the table below
direction     ``in`` or ``out``, as seen from the block
edge          ``west``, ``east`` or ``south``
layer         metal layer of the pin shape
position_um   centre of the pin along its edge, in um from the block's
              lower left corner (the LEF origin): y on the west and east
              edges, x on the south edge
width_um      size of the pin shape along the edge
depth_um      size of the pin shape into the block
============= =============================================================

=========================== ===== ======== ==================================================
Interface                   Pins  Edge     Ports
=========================== ===== ======== ==================================================
fabric write                361   west     ``wr_req_*``, ``wr_cpl_*``
fabric read                 361   west     ``rd_req_*``, ``rd_rsp_*``
local memory controller     727   east     ``lp_*``
mirror transmit group 0     45    east     ``mtx0_data``, ``mtx0_cmd``, ``tx_fwd0``
mirror transmit group 1     45    east     ``mtx1_data``, ``mtx1_cmd``, ``tx_fwd1``
mirror receive group 0      45    east     ``mrx0_data``, ``mrx0_cmd``, ``rx_fwd0``
mirror receive group 1      45    east     ``mrx1_data``, ``mrx1_cmd``, ``rx_fwd1``
configuration               107   south    ``s_axil_*``, ``irq``
clocks                      2     west,    ``core_clk`` (west), ``cfg_clk`` (south)
                                  south
resets                      2     west,    ``core_rst_n`` (west), ``cfg_rst_n`` (south)
                                  south
scan and test               66    south    ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=========================== ===== ======== ==================================================

The forwarded clocks are listed with the lanes of their group, because the PHY
owner wires them together. The script that writes the file fails on a pin that
matches no interface or more than one. A port added later therefore cannot
appear with a blank interface. For example, the lines for the group 0 forwarded clock
and its neighbour read, in the release run r14::

   mtx0_data[21],mirror transmit group 0,out,east,M4,166.476,0.024,0.240
   tx_fwd0,mirror transmit group 0,out,east,M4,166.764,0.024,0.240

The positions change with the outline, and no floorplan should copy them from
here or from an earlier run. The floorplan script keeps a separate order
(``flow/pin_order.csv``, pin, edge, layer and position), which is the plan, and
the hand-off check holds the LEF to both files.

Clocks
------

================ ============ ===============================================================
Clock            Frequency    Source and relation
================ ============ ===============================================================
``core_clk``     1.0 GHz      chipset tree, west pin
``cfg_clk``      500 MHz      same source, 2:1 synchronous with ``core_clk``, rising edges
                              aligned at the pins within 40 ps either way, south pin
``tx_fwd0/1``    1.0 GHz      generated inside from ``core_clk`` and sent with each transmit
                              group, edge aligned with its lanes
``rx_fwd0/1``    1.0 GHz      from the companion die, unknown phase, asynchronous to
                              ``core_clk`` and to each other, and may drift
================ ============ ===============================================================

``core_clk`` and ``cfg_clk`` are timed as one synchronous pair with no
synchronizer between them, and the block balances its ``cfg_clk`` tree to the
mean arrival of ``core_clk``. The chip must therefore deliver the two with
their rising edges aligned at the block pins, ``cfg_clk`` at most 40 ps before
or after ``core_clk``, because any skew between the pins comes out of the
paths between the two domains. The block's func constraints budget exactly
this skew on those paths, for setup and hold, and sign-off meets it at SS and
FF. The hand-off Liberty views keep only port arcs, so the chip cannot check
these paths itself, and a larger skew can lose register writes (an early
``cfg_clk`` lets the core side take the write strobe at the edge at which it
rises). Inside the block the
``core_clk`` insertion is at most 350 ps and its skew at most 80 ps, SRAM
clock pins included.

The forwarded clocks leave through the same lane cell as the data lanes: two
lane flops on a branch from ``core_clk``, an XOR gate and an output buffer
(``BUFx6f``, SLVT) that drives the pin. Every lane, the forwarded clocks
included, has the same cells in the same row beside its pin, and the flops of
each group and edge hang on one driver of the branch. The clock lane sends 1 in the
first unit interval of each cycle and 0 in the second. ``tx_fwdN`` is
therefore high while the first unit interval is on the lanes and low during
the second.
Because a forwarded clock and its lanes go through the same cells, their
relation at the pins does not depend on the ``core_clk`` insertion.

``rx_fwd0`` and ``rx_fwd1`` need no relation to anything, because they reach
the core only through the elastic buffers. A stopped ``rx_fwd`` clock is
reported as a link failure (cause silence). In scan shift
(``test_mode`` = 1) every clock inside is ``core_clk`` at 100 MHz, and
``cfg_clk``, ``rx_fwd0`` and ``rx_fwd1`` are not used.

Resets
------

Both resets are active low and asynchronous to the block, which synchronizes
each into its own domain. They can be asserted in any order and at any time.

============== ======================= ============================================================
Reset          Minimum length          Alone, it
============== ======================= ============================================================
``core_rst_n`` 16 ``core_clk`` cycles  clears the write buffer, scoreboard, read control, mirror
               with the clocks running link and the ``core_clk`` registers (CONTROL among them),
                                       drops every request in flight and retrains the link.
                                       Completions and read responses in flight are lost.
``cfg_rst_n``  8 ``cfg_clk`` cycles    clears the AXI4-Lite port, IRQ_ENABLE, AGE_PERIOD and the
               with the clocks running ``irq`` register. Traffic, CONTROL, CE_THRESHOLD,
                                       IRQ_STATUS and the counters are not affected.
============== ======================= ============================================================

``core_rst_n`` reaches the logic through a four-stage synchronizer. The west
and local ports can still transfer up to the fourth ``core_clk`` edge after the
pin falls, and they take their first transfer at the sixth edge after it
rises. AXI4-Lite writes offered while the core is in reset wait on the bus
and take effect after it. The ``rx_fwd`` domains are reset asynchronously by ``core_rst_n``, so
their clocks need not run during the reset. The exact edges are in
*Conebill-MWD interface*, section "Resets".

The chip must route the same ``core_rst_n`` to the block and to its local
memory controller, because the controller must drop the block's outstanding
requests when it is asserted. The mirror link retrains after every core reset,
so the companion die needs no reset from this side.

A bring-up sequence for each instance:

#. Hold both resets for their minimum lengths with ``core_clk`` and
   ``cfg_clk`` running.
#. Release them. The west and local ports take nothing before the sixth
   ``core_clk`` edge after ``core_rst_n`` rises, and AXI4-Lite writes wait
   until the core reset has ended.
#. Wait for ``STATUS.link_up``. Training takes at most 4,096 cycles, else
   ``LINK_FAIL_CAUSE.training`` is set.
#. Set ``CONTROL.mirror_enable``, copy the memory to the mirror, then set
   ``CONTROL.mirror_in_sync`` so that reads may use the mirror.

Corrected-error interrupt
-------------------------

Release 1.1 adds an interrupt for corrected errors at ingress, so that
software no longer needs to poll INGRESS_CORRECTED. It is set when the count
crosses CE_THRESHOLD (0x03C) from below, and it is bit 3 of IRQ_STATUS and
IRQ_ENABLE. A threshold of 0, the reset value, turns it off, so a driver
written for release 1.0 sees no change. The rules are in *Conebill-MWD
interface*, section "Corrected-error threshold". For a driver:

#. Write CE_THRESHOLD in one write with byte strobes 1 and 0 set, write 1 to
   IRQ_STATUS[3], clear INGRESS_CORRECTED, then set IRQ_ENABLE[3].
#. On the interrupt, read INGRESS_CORRECTED if needed, write 1 to
   IRQ_STATUS[3] and then clear INGRESS_CORRECTED. In the other order a
   crossing between the two writes is lost.
#. To change the threshold, write it and then clear the counter as in step 2.
   Lowering it to or below the present count sets nothing until the counter
   is cleared.

A write of 1 to IRQ_ENABLE[3] that reads back as 0 means release 1.0, where
CE_THRESHOLD answers SLVERR. A core reset clears the threshold, so a driver
must program it again after one.

Port budgets
------------

The synchronous ports split each period between the block and its neighbour.
The budgets below are what the neighbour may use outside the block, for its
register, its wire and the wire to the pin. They are counted from the mean
clock arrival at the block's port registers, not from its clock pin. The
chip's tree must therefore be balanced to the block's clock sinks.

===================== ======= ========== =================== ======================================
Ports                 Edge    Clock      Outside the block   Inside the block
===================== ======= ========== =================== ======================================
fabric write and read west    core_clk   450 ps of 1,000 ps  port registers beside their pins in
                                                             the west strip
local memory          east    core_clk   400 ps of 1,000 ps  port registers at the middle of the
controller                                                   east edge
configuration         south   cfg_clk    1.0 ns of 2.0 ns    the other half of the period
===================== ======= ========== =================== ======================================

The block keeps the rest of each period, less 30 ps of uncertainty, for its
input buffer, wire and first register, or for its last register and output
wire. The Liberty views time every port arc from the clock pin at SS and FF,
so they are the figures to use at chip level. The mirror lanes have windows
instead of budgets (next section).

The block was timed with these loads and drivers at its pins:

======================================= ===========================================
Pins                                    Assumption
======================================= ===========================================
mirror transmit lanes and ``tx_fwd0/1`` 5 fF, the PHY input beside the pin
every other output                      10 fF
every input, clocks included            driven by a ``BUFx4_ASAP7_75t_R``
======================================= ===========================================

The forwarded clock pins carry the same 5 fF as their lanes, because both go to
the same PHY driver type. Each transmit pin is driven by its lane's output
buffer, and a heavier load there shifts the lane edges directly. A heavier load
or a weaker driver than in the table must be timed again with the block's
Liberty views.

Mirror link windows
-------------------

Both windows are at the block pins. What the PHY and the wiring to it add is
the PHY owner's.

Transmit
~~~~~~~~

Each lane of a group changes within 35 ps of its group's forwarded clock, at
both edges. For example, if ``tx_fwd0`` rises at time *t* at its pin, each
``mtx0_data`` and ``mtx0_cmd`` pin switches between *t* - 35 ps and
*t* + 35 ps, and the same holds at the falling edge. The first unit interval of
a cycle is on the lanes while ``tx_fwdN`` is high and the second while it is
low. The check compares lane and clock at the same edge, with 8 ps of
uncertainty on each side. The per-lane report (``handoff/mwd_lanes.csv``) gives
the margin of each lane at SS and FF.

Receive
~~~~~~~

Each lane of a group must be valid from 110 ps before to 110 ps after each
edge of its ``rx_fwdN`` at the block pins (centre aligned). The unit interval
sampled at a rising edge is the first of a cycle, and the one at the following
falling edge the second. The block captures each lane in flops placed at its
pin, on a short separate tree (at most 120 ps insertion and 25 ps skew), so
the PHY needs to know nothing about the block's clocks.

Requirements on the controllers
-------------------------------

The block relies on rules that both controllers must keep. They are given in
full in *Conebill-MWD interface*, sections "Integration requirements" and "Link
bring-up, credits and failure".

The local memory controller must:

* return a read accepted after the last beat of a write to the same line with
  that write's data, or a later write's,
* commit each write exactly once, after both beats, returning ``lp_wr_id``
  unchanged,
* when ``core_rst_n`` is asserted, drop every request from the block that is
  outstanding or that it takes up to the fourth ``core_clk`` edge after, and
  send no commit or read data for it afterwards.

The mirror controller must:

* process frames in order, and return a read sent after a write to the same
  line with that write's data, or a later write's,
* acknowledge each write exactly once with the link identifier unchanged, and
  echo each read's epoch and index with its data,
* train after every link reset, and after a core reset of the block discard
  everything it received before the new training,
* return credits only for frames it has consumed, with an initial grant of at
  most 15, and, while the block waits for credits, never go two age periods
  without returning one,
* answer every write and read frame within one age period (``AGE_PERIOD``,
  4,096 core cycles at its reset value).

Two consequences follow for the mirror controller's design. Credits bound the
frames in flight to 15, so to keep one write every 4 cycles a credit must come
back within about 60 core cycles of its frame leaving the block, counting both
link crossings. And the link is marked failed when a mirror write or read sees
two age sweeps without an answer, so the controller's worst answer time must
stay well inside one age period. The age counts from the frame's departure,
so a controller that returns credits slowly only lowers the rate. The wait for
a credit has an age rule of its own: when requests wait for a credit and none
has arrived, nor a wait begun, at three age sweeps in a row, the link is
marked failed with cause ``age``, at the latest four age periods after the
later of the last credit's arrival and the start of the wait. That catches a
companion die
that fails while it owes the block every credit, and it leaves a controller
whose credits never stop for more than three age periods, while the block
waits for them, free to return them as slowly as it needs. The rule above
asks for two, which leaves one age period of margin.

Power plan
----------

The block's grid runs from M9 down to the standard cell rails: rails on M1 and
M2 at the 0.54 um row pitch, straps on M5 and M6 every 5.4 um, and the top grid
on M8 and M9 every 21.6 um. M7 carries only short risers under the M9 straps.
The macros' supply pins are M4 stripes across their width, tied down from the
M5 straps that cross them. The LEF's supply pins are the M9 straps, and each
layer up to M9 is one obstruction over the block. The chip reaches the
supplies from above M9 and routes no signal across the block.

The block is fed from bump sites directly over it on M9. Its static IR drop is
computed with feed points at those sites, which the hand-off folder holds
(``bumps.toml``), and the figures below hold for those sites only.

================================ ===== ============ ==========
Power at full rate, plan         Count Each         Total
================================ ===== ============ ==========
``fakeram_256x64``               9     2.0 mW       18.0 mW
``fakeram7_256x32``              2     1.2 mW       2.4 mW
``fakeram7_64x28``               2     0.5 mW       1.0 mW
standard cells (planned size)                       about 29 mW
block                                               about 50 mW
================================ ===== ============ ==========

The plan was made for 50,000 cells, and the frozen netlist has about twice
that. The workload run on the routed layout of the release run r14 gave 114.8 mW at
TT, 59.4 mW of it in the SRAMs, well above the plan, and the chip's power
budget should start from the measured figures. Both are estimates (see below).

The block's static IR drop, counted from its M9 feed points, is held to 2.5% of
the supply on each rail, which is 17.5 mV at the typical 0.7 V. The release
run r14 used 2.15% on VDD (15.0 mV, at the read control SRAMs in the centre) and 2.12%
on VSS. The drops of the levels add. The block's
2.5% starts at the bumps above it, so the chip's own budget for static drop
must leave 2.5% for the block, and whatever it gives the package, the bumps and
any chip-level grid is counted on top. A chip that places the block away from
its bumps, or feeds it through a chip-level grid, must count that grid's drop
in its own share.

Hand-off views
--------------

``make handoff FLOW_VARIANT=<run>`` writes all views from the final database
of a run into ``build/handoff`` with a manifest, and fails if any step does.
The pin order and the per-lane report are also committed in ``handoff/``.

==================================== ==========================================
View                                 Use
==================================== ==========================================
GDS                                  the layout, for the chip's assembly
LEF                                  abstract with the signal pins, the M9
                                     supply pins and one obstruction over the
                                     block up to M9
Liberty, SS and FF                   timing of the block at its pins
netlist (Verilog)                    the final netlist, for chip-level
                                     simulation and equivalence
SPEF, SS and FF                      extracted parasitics of the routed block
SDC, ``func`` and ``shift``          the block's constraints by mode
pin order                            pin positions and interfaces for the
                                     neighbouring floorplans
per-lane report                      transmit skew and receive margins of all
                                     176 mirror lanes at SS and FF
bump feed points                     the M9 feed points of the IR analysis
==================================== ==========================================

Limits of the views
-------------------

The SRAM macros have typical Liberty views only. Every macro instance is
derated by 10% at both corners, and any figure that rests on them is an
estimate: the timing of paths through the macros, the ``core_clk`` insertion
and skew with the SRAM clock pins, the SRAM power and with it the block's power
and IR drop.

Nothing beyond the block pins was modelled. The PHY, the package and the chip
wiring enter only through the loads and drivers above and the windows at the
pins, and the IR figure covers the block's grid from its feed points down.
There is no Liberty view at TT.

The release run r14 (the hand-off views of this section), ``make signoff``
from a clean checkout of commit 9e07edd, passed sign-off on every check, both
modes at SS and FF included; the figures above are that run's. The transmit
window is met at SS with +0.61 ps of setup and +2.8 ps of hold at the pins,
and at FF with +11.8 and +13.3 ps. The window is judged at the block's pins:
skew that the chip wiring adds between a lane and its forwarded clock beyond
the pins is not in these figures.
The status of the final run, with each open item and its figure, is in the
project overview (*Conebill-MWD*, section "What is closed and what is open").
