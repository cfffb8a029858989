include = ["signoff/mwd_eco1.limits.toml", "signoff/mwd_common.toml"]
design = "$design"

# The ECO's flow variant under build/flow and the variant of its start, release 1.0's final database
# after the swap round, as the Makefile's ECO1_VARIANT and ECO1_START. The design file names the
# patched copy (make eco1-src); the bench's bad input uses another.
[vars]
variant = "base_eco_vt_eco1"
start = "base_eco_vt"
design = "eco/mwd_eco1.json"

[files]
# release 1.0's synthesized netlist with the ECO's graft (flow/eco1_patch.tcl); the patched RTL
# synthesized anew is the graft's source
synth = "build/flow/results/asap7/mwd/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/mwd/$variant/6_final.odb"
gds = "build/flow/results/asap7/mwd/$variant/6_final.gds"

# Release 1.0 keeps its pins, outline, clock tree and placement. The new flops join the tree as
# sinks of two new leaf buffers, and the graft removes the gates of the old next-state cones of irq,
# s_axil_bresp[1] and s_axil_rresp[1].
[frozen]
start = "build/flow/results/asap7/mwd/$start/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_csr.ce_threshold*", "u_csr.ce_crossed*", "u_csr.irq_status[3]*", "u_csr.irq_enable[3]*", "eco1_*",
          "_187224_", "_187225_", "_188664_", "_188665_", "_188666_", "_188683_", "_188684_"]
reason = "the ECO's new flops and their own clock leaf buffers join the clock tree, and the graft removes the seven gates of the old cones of irq, s_axil_bresp[1] and s_axil_rresp[1], which drive nothing after it"

# the ECO's own targets (specification, "Functional ECO 1")
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000
