Second placement
================

The RTL fixes that r02 called for went in before this run: the scoreboard picks its next dispatch a
cycle ahead and drives every bank SRAM address from a register, ingress stalls on a registered bank
busy, the receive side registers the popped elastic entry before the CRC and frame checks, the
transmitter builds each lane's bit pair a cycle ahead, the CRC is a balanced tree, and read control
registers its fanned-out controls. The receive elastic depth is 6. The flow and its settings are
those of r02.

Timing at SS in func, with placement parasitics, ideal clocks, 5% OCV and 30 ps setup uncertainty,
from ``make timing``::

    setup WNS -24.7 ps, TNS -162.1 ps
    hold WNS 12.8 ps, TNS 0.0 ps

and in shift::

    setup WNS 1564.8 ps, TNS 0.0 ps
    hold WNS 12.8 ps, TNS 0.0 ps

============================= ============ ============ ==================
Figure                        r02          r03          Target
============================= ============ ============ ==================
setup WNS, func, SS           -423 ps      -24.7 ps     -50 ps at placement
setup TNS, func, SS           -748 ns      -0.16 ns
failing endpoints             4,536        31 listed
hold WNS (ideal clocks)       +14.7 ps     +12.8 ps     0
setup WNS, shift, SS          (D paths)    +1,565 ps    0
placed utilization            57.5%        54%          52% at the floorplan
cells in the netlist          118,677      109,780
============================= ============ ============ ==================

Of the failing endpoints that the report lists, 27 are receive capture flops
(``u_deserializer0/1.first_*`` and ``second_*``). In the run before the final write-path fix the
worst of them read::

    390.0  890.0 ^ input external delay
      3.7  893.7 ^ mrx0_cmd[6] (in)
     48.0  941.7 ^ input430/Y (BUFx2_ASAP7_75t_L)
     13.1  954.8 ^ u_mirror_rx.u_deserializer0.first_cmd[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                             -25.7   slack (VIOLATED)

These paths count their 390 ps input delay from an ideal rx_fwd edge, while the capture flops will
see the forwarded clock about 100 ps later once its tree is built. The plan expects exactly this
(the data path from the pin must track the clock insertion), so they are left to the clock tree
stage, where the per-lane report will judge them. The other four are the top bits of two 10-bit
write counters: ``u_ingress.write_accept_following[9]`` (-24.7 ps, behind ``wr_req_valid``) and
``u_local_port.local_write_count[9]`` (-5.2 ps, behind ``lp_wr_ready``). Both count from a port
input, and their carry chain can be precomputed in the RTL.

The run was made from commit ae2c996 with ``make place timing`` at 6 threads. The bench on that
commit passes 17 of 17 items (cycles per write 4.00, latencies 6 and 7). Not checked here: the FF corner, congestion
after global routing, the clock tree and everything after it.
