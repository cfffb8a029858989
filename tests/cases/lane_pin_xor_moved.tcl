# Bad input for scripts/lane_report.tcl: the pin XOR of the toggle lane cell of mtx0_data[12] moved to the west edge of the core
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "u_mirror_tx.g_data\[12\].u_lane0.u_pin"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[[$block getCoreArea] xMin] + 5 * [$block getDbUnitsPerMicron]}] [lindex [$inst getLocation] 1]
    incr moved
  }
}
if {$moved != 1} {
  error "case: no pin XOR u_mirror_tx.g_data\[12\].u_lane0.u_pin"
}
