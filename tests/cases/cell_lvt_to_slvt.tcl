# Bad input for scripts/cell_report.tcl: every LVT cell swapped for its SLVT twin
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {_75t_L$} [[$inst getMaster] getName] _75t_SL twin]} {
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
}
puts "case: $swapped LVT cells swapped for SLVT"
