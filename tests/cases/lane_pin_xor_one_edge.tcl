# Bad input for scripts/lane_report.tcl: both inputs of the pin XOR of mtx0_data[3] on the net of its first input, so that no falling-edge lane flop feeds it
set block [ord::get_db_block]
set xor ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "u_mirror_tx.g_data\[3\].u_lane0.u_pin"} {
    set xor $inst
  }
}
if {$xor eq ""} {
  error "case: no pin XOR u_mirror_tx.g_data\[3\].u_lane0.u_pin"
}
set net [[$xor findITerm A] getNet]
set input [$xor findITerm B]
puts "case: [$xor getName] B moved from [[$input getNet] getName] to [$net getName]"
# east_edge.tcl marks the lane cells dont_touch
$xor setDoNotTouch 0
$input disconnect
$input connect $net
