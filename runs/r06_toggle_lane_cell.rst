Toggle transmit lane cell
=========================

r06 is a trial of the toggle lane cell (commit caff517) from synthesis to the clock tree, made
with ``make cts FLOW_VARIANT=r06`` at 8 threads. It replaces the AO222 cell of r04, whose lanes
missed the 35 ps window by up to 33 ps at SS because the clock was the data through the select
(review row L-7). The rest of the flow is that of r05.

Each lane is now two scan flops on the transmit branch and an XOR at the pin, and the forwarded
clocks are generated with ``-edges {1 2 3}``, so that the timer traces the lane flop that makes
each clock edge and credits the branch that the lanes share with it. Because the lane flops are
``core_clk`` registers, the branch trunk was padded with ten BUFx12f repeaters along the centre band,
which put the lane flops 317.5 ps after the pin against a register mean of 312.2 ps at SS.

Results after the tree, with placement parasitics (own scripts, one corner loaded at a time):

=========================== ================== ==================
Figure                      r04 (AO222, routed) r06 (toggle, tree)
=========================== ================== ==================
transmit window, SS         -33.0 ps           -0.5 to -2.7 ps
transmit window, FF         -17.3 ps           +10.0 to +11.3 ps
transmit pins, shift hold   -75 ps             +46 ps
scan shift, 32 chains       pass               pass
=========================== ================== ==================

The window at SS is still short by a few picoseconds on placement estimates, and r06 was neither
routed nor extracted, so these figures are not sign-off figures. The flow estimate after the tree
had one setup endpoint at -74.8 ps. The bench needed two changes for the new cell (lanes are
sampled after the edge, and resets are no longer released exactly on a falling edge), and the
four-state harness now reads the XOR cells. The lane flops have no reset, so the four-state
simulation gives them a start state; the pins do not depend on it.
