# Conebill-MWD functional ECO 1 sign-off limits: the same as the released block, from the specification
kind = "block"
kit = "asap7"

# planned 50,000 cells, and twice that as the ceiling (the first synthesis came to about 110,000)
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# macro power at full rate, for IR
[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_256x32 = 1.2
fakeram7_64x28 = 0.5

# functional clocks
[[timing.clock]]
name = ["core_clk", "rx_fwd0", "rx_fwd1"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# The forwarded clocks are only compared with their own lanes at the same edge, where jitter is common,
# so both sides take the same-edge (hold) uncertainty.
[[timing.clock]]
name = ["tx_fwd0", "tx_fwd1"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.008]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# mirror transmit: every lane within 35 ps of its forwarded clock at the pins, both edges
[[timing.port]]
name = ["mtx0_*", "mtx1_*"]
modes = ["func"]
output_ns = [0.035, -0.035]
against = "pin"
both_edges = true
load_ff = 5.0

# The forwarded clocks leave through the same PHY driver type as their lanes, so their pins carry the
# lanes' load.
[[timing.port]]
name = ["tx_fwd0", "tx_fwd1"]
modes = ["func"]
load_ff = 5.0

# mirror receive: data valid 110 ps either side of each forwarded clock edge at the pins
[[timing.port]]
name = ["mrx0_*", "mrx1_*"]
modes = ["func"]
input_ns = [0.110, 0.390]
against = "pin"
both_edges = true

# fabric, west edge
[[timing.port]]
name = ["wr_req_*", "wr_cpl_*", "rd_req_*", "rd_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# local memory controller, east edge
[[timing.port]]
name = ["lp_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# AXI4-Lite and interrupt, south edge
[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained mirrored-write rate and the two latency bounds, from the testbench
[[goal]]
figure = "bench_cycles_per_write"
max = 4.0

[[goal]]
figure = "bench_local_latency"
max = 6

[[goal]]
figure = "bench_mirror_latency"
max = 8

# outline at RTL freeze: 52% starting utilization of the frozen netlist (14,388 um2 of cells and
# 7,198 um2 of SRAM) gives a core of about 203.7 x 203.9 um and a die of about 208.9 x 209.3 um
[[goal]]
figure = "die_area_um2"
max = 43750
