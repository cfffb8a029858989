First placement
===============

The netlist of r01 went through floorplan, SRAM and pin placement, scan replacement, global
placement with chain stitching, repair and detailed placement. All 19,201 plain flops became scan
flops and were stitched into 32 chains of 600 or 601. The 42 flops with an asynchronous reset (the
receive reset synchronizers, elastic write pointers and framing) have no scan twin and stay out.
The floorplan check passed on the globally placed database, with a placed utilization of 57.5%.

The first try stopped at the macro placement, because the floorplan SDC that the flow writes had
lost the receive crossing exceptions::

    set_max_delay -ignore_clock_latency\
        -from  1000.0000
    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.

The scan replacement rebuilds every flop as a new instance, and the timer drops the exceptions that
named the old ones. The replacement now clears the timer and reads the SDC again, after which the
written SDC named every register again.

Timing at SS in func, with placement parasitics, ideal clocks, 5% OCV and 30 ps setup uncertainty:

============================= ============ ==================
Figure                        Placement    Target
============================= ============ ==================
setup WNS                     -423 ps      -50 ps
setup TNS                     -748 ns
failing endpoints             4,536
hold WNS (ideal clocks)       +14.7 ps     0
============================= ============ ==================

Nearly all of the loss starts at the scoreboard's dispatch pointer, whose 256-entry select reaches
the bank SRAM addresses (-382 ps at ``addr_in``), the ingress stall muxes (-419 ps) and the
scoreboard's own entry update (-423 ps) in one cycle. The receive core side checks the CRC of a
popped elastic entry in the cycle of the read (-334 ps), which also breaks its one-period crossing
bound. These paths went back to the RTL, as the flow cannot close them.

The falling-edge flops at the chain heads missed by up to 252 ps on their SI pins, because the scan
inputs had 500 ps of the 1 ns period in func. Their func budget is now 100 ps. Before the tree is
built, the DDR select paths carry the unbuffered core_clk net as data, so both SDCs leave them to the
timing after clock tree synthesis; shift showed them at -8.3 ns before that change.

Not checked: timing at FF, routing congestion, and the shift mode after the tree.
