# Conebill-MWD scan shift at 100 MHz (ps, fF)
source /opt/signoff/sdc.tcl

set shift_period 10000

# core_clk
# In shift the test clock muxes hand core_clk to every domain, so it is the only clock.
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test pins
# test_mode is high in shift, so cfg_clk, rx_fwd0 and rx_fwd1 are replaced by core_clk at their muxes.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high in shift, so every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]
# For the same reason the scan cells' checks on D, which shift never selects, are disabled.
set_disable_timing -from CLK -to D [get_lib_cells */SDF*]
# Both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]
# The timer does not resolve an AO22 mux from its select alone, so the functional input of each
# clock mux is cut where test_mode high deselects it.
set_disable_timing -from A2 -to Y [get_cells {u_cfg_clock_mux.u_mux u_rx0_clock_mux.u_mux u_rx1_clock_mux.u_mux}]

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

# every other port
set_input_delay {*}[at_mean_arrival core_clk] -max 3000 [all_inputs -no_clocks]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [all_inputs -no_clocks]
set_output_delay {*}[at_mean_arrival core_clk] -max 3000 [all_outputs]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [all_outputs]
