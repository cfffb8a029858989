# Bad input for scripts/clock_report.tcl: the clock buffer that drives the capture flop of mrx0_data[5] moved to the west edge of the core
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
  if {[string match {u_mirror_rx.u_deserializer0.first_data\[5\]*} [string map {\\ {}} [$inst getName]]]} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "case: no capture flop u_mirror_rx.u_deserializer0.first_data\[5\]"
}
set driver ""
foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq ""} {
  error "case: the clock net of [$flop getName] has no driving cell"
}
puts "case: moving [$driver getName] ([[$driver getMaster] getName])"
$driver setPlacementStatus PLACED
$driver setLocation [expr {[[$block getCoreArea] xMin] + 5 * [$block getDbUnitsPerMicron]}] [lindex [$driver getLocation] 1]
