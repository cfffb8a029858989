Scan chains by clock domain
===========================

r05 is the first run of the flow with the fixes that r04 called for: the RTL of commit 810077b
(mirror dispatch dropped in the cycle of a disable, reset status and last outputs), the scan chains
taken domain by domain, ``scan_en`` freed for repair_design, and the SI and D checks switched off
where the mode never selects them (commits cc78dc1 and 1c1204a). It was made with
``make cts FLOW_VARIANT=r05`` at 5 threads and global routing at 4, and stops there: its detailed
routing needs about 40 GB, which could not run beside the sign-off of r04.

The 32 chains are still balanced to within one flop (609 or 610), and the tree builder again
reported a mean ``core_clk`` arrival of 312.7 ps. Hold in shift at FF before routing, with
placement parasitics and one corner loaded (own script, build/cts_dev)::

    r04: violating hold endpoints in shift at FF: 1018
    r05: violating hold endpoints in shift at FF: 96

The 96 left are links into ``u_mirror_rx.u_buffer1`` and ``u_buffer0``, where a chain passes from
one receive tree to the next, and need the shift-mode hold repair that the flow does not do yet.
``scan_en`` got a buffer tree in placement (repair_design inserted 1,333 buffers in 200 nets at that
step), and global routing took 23 minutes with no overflow. ``test_mode`` was still left
unbuffered in this run; ``flow/resize_before.tcl`` frees it from the next run on.
