include = "signoff/mwd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/mwd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mwd/base/6_final.odb"
gds = "build/flow/results/asap7/mwd/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/mwd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mwd_shift.sdc"]

# The scan ports carry nothing while scan_en is low. They still get a budget, so that no path
# through them is left untimed, and it is short because the chain heads are falling-edge flops.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# SRAM macros, with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops by scan flops after the floorplan and stitches the chains after global placement; scan_out is tied low in the RTL"

# receive crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_mirror_rx.u_buffer0.write_gray", "u_mirror_rx.u_buffer1.write_gray"]
reason = "Gray-coded write pointer of each elastic buffer, into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mirror_rx.u_buffer0.release_gray", "u_mirror_rx.u_buffer1.release_gray"]
reason = "Gray-coded release pointer of each elastic buffer, back into its rx_fwd domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_mirror_rx.u_buffer0.overflow_toggle", "u_mirror_rx.u_buffer1.overflow_toggle"]
reason = "overflow toggle of each elastic buffer, into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_mirror_rx.u_buffer0.storage", "u_mirror_rx.u_buffer1.storage"]
reason = "elastic buffer entries, read only at addresses behind the synchronized write pointer"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside pins, asynchronous to every clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "held inactive while the chains shift"
