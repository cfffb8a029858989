# Bad input for scripts/cell_report.tcl: every LVT cell not held dont_touch swapped for its SLVT twin
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  # cells held dont_touch (the transmit branch) cannot change master
  if {![$inst isDoNotTouch] && [regsub {_75t_L$} [[$inst getMaster] getName] _75t_SL twin]} {
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
}
puts "case: $swapped LVT cells swapped for SLVT"
