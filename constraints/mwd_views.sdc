# Conebill-MWD functional mode for the timing models (ps, fF)
# write_timing_model puts the delay of the clock port's driving cell into every arc, so the
# functional constraints are read with set_driving_cell as a no-op and the model takes the slew at
# each port from the top level.
rename set_driving_cell mwd_views_set_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [info script]] mwd_func.sdc]
} finally {
  rename set_driving_cell {}
  rename mwd_views_set_driving_cell set_driving_cell
}

# forwarded transmit clocks
# As generated clocks on output ports they come out of the model as arcs related to the port itself,
# which Liberty readers drop. Without them tx_fwd0 and tx_fwd1 get core_clk arcs like their lanes,
# and the top level defines the forwarded clocks at these pins.
delete_generated_clock [get_clocks {tx_fwd0 tx_fwd1}]
