# Bad input for scripts/lane_report.tcl: the input buffer of mrx1_data[30] moved to the west edge of the core, a long wire on each side
set block [ord::get_db_block]
set port [$block findBTerm {mrx1_data[30]}]
if {$port eq "NULL"} {
  error "case: no port mrx1_data\[30\]"
}
set buffer ""
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq ""} {
  error "case: mrx1_data\[30\] meets no buffer"
}
puts "case: moving [$buffer getName] ([[$buffer getMaster] getName])"
$buffer setPlacementStatus PLACED
$buffer setLocation [expr {[[$block getCoreArea] xMin] + 5 * [$block getDbUnitsPerMicron]}] [lindex [$buffer getLocation] 1]
