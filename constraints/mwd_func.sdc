# Conebill-MWD functional mode (ps, fF)
source /opt/signoff/sdc.tcl

set core_period 1000
set cfg_period 2000
set link_period 1000

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
# cfg_clk comes from the same source as core_clk at half the rate, so the two are timed together
# with aligned rising edges and no clock groups.
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# skew between the cfg_clk and core_clk pins
# The chip may deliver either clock up to 40 ps ahead of the other at the block pins, so the paths
# between the two domains carry that skew on top of their own uncertainty, in both directions.
set cfg_core_skew 40
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {30 + $cfg_core_skew}]
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {8 + $cfg_core_skew}]
}

# forwarded transmit clocks
# Each forwarded clock is the output of a toggle lane cell on the transmit branch. Written with -edges,
# each of its edges follows the core_clk edge of the same sense, so the timer traces the lane flop
# that really makes it and credits the branch that the lanes and their clock share.
create_generated_clock -name tx_fwd0 -source [get_ports core_clk] -edges {1 2 3} [get_ports tx_fwd0]
create_generated_clock -name tx_fwd1 -source [get_ports core_clk] -edges {1 2 3} [get_ports tx_fwd1]
set_clock_uncertainty -setup 8 [get_clocks {tx_fwd0 tx_fwd1}]
set_clock_uncertainty -hold 8 [get_clocks {tx_fwd0 tx_fwd1}]

# forwarded receive clocks
create_clock -name rx_fwd0 -period $link_period [get_ports rx_fwd0]
create_clock -name rx_fwd1 -period $link_period [get_ports rx_fwd1]
set_clock_uncertainty -setup 30 [get_clocks {rx_fwd0 rx_fwd1}]
set_clock_uncertainty -hold 8 [get_clocks {rx_fwd0 rx_fwd1}]

# test pins
# test_mode is low in operation, so the test clock muxes pass cfg_clk, rx_fwd0 and rx_fwd1.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in operation, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# The scan flops' Liberty checks on SI carry no condition that this case analysis can turn off, so
# they are disabled on the scan cells, whose SI is never selected here.
set_disable_timing -from CLK -to SI [get_lib_cells */SDF*]
# The timer does not resolve an AO22 mux from its select alone, so the test input of each clock mux
# is cut where test_mode low deselects it.
set_disable_timing -from B2 -to Y [get_cells {u_cfg_clock_mux.u_mux u_rx0_clock_mux.u_mux u_rx1_clock_mux.u_mux}]

# variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM macros have a typical view only, which is used at every corner with 10% either way.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]
# The mirror lanes and the forwarded clocks leave through the same PHY driver type.
set_load 5 [get_ports {mtx0_* mtx1_* tx_fwd0 tx_fwd1}]

# fabric, west edge
set west_inputs [get_ports -filter "direction == input" {wr_req_* wr_cpl_* rd_req_* rd_rsp_*}]
set west_outputs [get_ports -filter "direction == output" {wr_req_* wr_cpl_* rd_req_* rd_rsp_*}]
set_input_delay {*}[at_mean_arrival core_clk] -max 450 $west_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $west_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 450 $west_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $west_outputs

# local memory controller, east edge
set local_inputs [get_ports -filter "direction == input" {lp_*}]
set local_outputs [get_ports -filter "direction == output" {lp_*}]
set_input_delay {*}[at_mean_arrival core_clk] -max 400 $local_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $local_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 400 $local_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $local_outputs

# AXI4-Lite and interrupt, south edge
set control_inputs [get_ports -filter "direction == input" {s_axil_*}]
set control_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay {*}[at_mean_arrival cfg_clk] -max 1000 $control_inputs
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 $control_inputs
set_output_delay {*}[at_mean_arrival cfg_clk] -max 1000 $control_outputs
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 $control_outputs

# scan ports, idle in this mode
set_input_delay {*}[at_mean_arrival core_clk] -max 100 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival core_clk] -max 100 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_out*]

# mirror transmit lanes
# Every lane is compared with its forwarded clock at the same edge, within 35 ps either side, so the
# window is set as a negative setup and a positive hold requirement on both edges.
foreach group {0 1} {
  set lanes [get_ports "mtx${group}_*"]
  set_output_delay -clock tx_fwd$group -max -35 $lanes
  set_output_delay -clock tx_fwd$group -min 35 $lanes
  set_output_delay -clock tx_fwd$group -clock_fall -max -35 -add_delay $lanes
  set_output_delay -clock tx_fwd$group -clock_fall -min 35 -add_delay $lanes
}

# DDR select paths
# The rising-edge lane flops launch the first unit interval and the falling-edge ones the second, and
# each is compared with the forwarded clock edge that the same branch edge makes, not the next one.
# Same-edge comparison of the first unit interval, group 0.
set_multicycle_path 0 -setup -rise_from [get_clocks core_clk] -rise_to [get_clocks tx_fwd0]
# Hold of the same-edge comparison, first unit interval of group 0.
set_multicycle_path -1 -hold -rise_from [get_clocks core_clk] -rise_to [get_clocks tx_fwd0]
# Same-edge comparison of the second unit interval, group 0.
set_multicycle_path 0 -setup -fall_from [get_clocks core_clk] -fall_to [get_clocks tx_fwd0]
# Hold of the same-edge comparison, second unit interval of group 0.
set_multicycle_path -1 -hold -fall_from [get_clocks core_clk] -fall_to [get_clocks tx_fwd0]
# Same-edge comparison of the first unit interval, group 1.
set_multicycle_path 0 -setup -rise_from [get_clocks core_clk] -rise_to [get_clocks tx_fwd1]
# Hold of the same-edge comparison, first unit interval of group 1.
set_multicycle_path -1 -hold -rise_from [get_clocks core_clk] -rise_to [get_clocks tx_fwd1]
# Same-edge comparison of the second unit interval, group 1.
set_multicycle_path 0 -setup -fall_from [get_clocks core_clk] -fall_to [get_clocks tx_fwd1]
# Hold of the same-edge comparison, second unit interval of group 1.
set_multicycle_path -1 -hold -fall_from [get_clocks core_clk] -fall_to [get_clocks tx_fwd1]
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  # Before the tree is built the forwarded clocks are ideal while the lanes carry their flop and XOR
  # delays, so the flow leaves the lane pins to the timing after clock tree synthesis.
  set_false_path -from [get_clocks core_clk] -to [get_ports {mtx0_* mtx1_*}]
}

# mirror receive lanes
# Data are centred on both edges of their forwarded clock at the pins, valid 110 ps either side.
foreach group {0 1} {
  set lanes [get_ports "mrx${group}_*"]
  set_input_delay -clock rx_fwd$group -max 390 $lanes
  set_input_delay -clock rx_fwd$group -min 110 $lanes
  set_input_delay -clock rx_fwd$group -clock_fall -max 390 -add_delay $lanes
  set_input_delay -clock rx_fwd$group -clock_fall -min 110 -add_delay $lanes
}

# resets
# core_rst_n is asynchronous to every clock and reaches only reset synchronizers, so its paths are
# bounded by one core period with hold cut.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# No hold check on the asynchronous core reset, which meets synchronizer first stages only.
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n is asynchronous as well and meets only the cfg_clk reset synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_ports cfg_rst_n]
# No hold check on the asynchronous cfg reset.
set_false_path -hold -from [get_ports cfg_rst_n]

# receive crossings, each bounded by one period with hold cut
set buffer0 u_mirror_rx.u_buffer0
set buffer1 u_mirror_rx.u_buffer1
# Gray write pointer of group 0 into its core_clk synchronizer.
set_max_delay -ignore_clock_latency $link_period -from [get_cells $buffer0.write_gray*] -to [get_cells $buffer0.u_write_sync.stage*]
# No hold check on the group 0 write pointer crossing.
set_false_path -hold -from [get_cells $buffer0.write_gray*] -to [get_cells $buffer0.u_write_sync.stage*]
# Gray write pointer of group 1 into its core_clk synchronizer.
set_max_delay -ignore_clock_latency $link_period -from [get_cells $buffer1.write_gray*] -to [get_cells $buffer1.u_write_sync.stage*]
# No hold check on the group 1 write pointer crossing.
set_false_path -hold -from [get_cells $buffer1.write_gray*] -to [get_cells $buffer1.u_write_sync.stage*]
# Overflow toggle of group 0 into its core_clk synchronizer.
set_max_delay -ignore_clock_latency $link_period -from [get_cells $buffer0.overflow_toggle*] -to [get_cells $buffer0.u_overflow_sync.stage*]
# No hold check on the group 0 overflow crossing.
set_false_path -hold -from [get_cells $buffer0.overflow_toggle*] -to [get_cells $buffer0.u_overflow_sync.stage*]
# Overflow toggle of group 1 into its core_clk synchronizer.
set_max_delay -ignore_clock_latency $link_period -from [get_cells $buffer1.overflow_toggle*] -to [get_cells $buffer1.u_overflow_sync.stage*]
# No hold check on the group 1 overflow crossing.
set_false_path -hold -from [get_cells $buffer1.overflow_toggle*] -to [get_cells $buffer1.u_overflow_sync.stage*]
# Gray release pointer of group 0, from core_clk into the rx_fwd0 synchronizer.
set_max_delay -ignore_clock_latency $link_period -from [get_cells $buffer0.release_gray*] -to [get_cells $buffer0.u_release_sync.stage*]
# No hold check on the group 0 release pointer crossing.
set_false_path -hold -from [get_cells $buffer0.release_gray*] -to [get_cells $buffer0.u_release_sync.stage*]
# Gray release pointer of group 1, from core_clk into the rx_fwd1 synchronizer.
set_max_delay -ignore_clock_latency $link_period -from [get_cells $buffer1.release_gray*] -to [get_cells $buffer1.u_release_sync.stage*]
# No hold check on the group 1 release pointer crossing.
set_false_path -hold -from [get_cells $buffer1.release_gray*] -to [get_cells $buffer1.u_release_sync.stage*]
# Group 0 entries are read by core_clk only behind the synchronized write pointer, so they have
# been still for at least two core cycles.
set_max_delay -ignore_clock_latency $link_period -from [get_cells $buffer0.storage*] -to [get_clocks core_clk]
# No hold check on the group 0 entries read by core_clk.
set_false_path -hold -from [get_cells $buffer0.storage*] -to [get_clocks core_clk]
# Group 1 entries, read by core_clk behind the synchronized write pointer.
set_max_delay -ignore_clock_latency $link_period -from [get_cells $buffer1.storage*] -to [get_clocks core_clk]
# No hold check on the group 1 entries read by core_clk.
set_false_path -hold -from [get_cells $buffer1.storage*] -to [get_clocks core_clk]
