# Cells and net pins of release 1.0's final database, for the ECO 1 sessions (flow/eco1_repair.tcl)
read_db $::env(MWD_DB)
set block [ord::get_db_block]
set stream [open $::env(MWD_ECO_BASE) w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  puts $stream [join [list cell [$inst getName] [[$inst getMaster] getName]] "\t"]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  puts $stream [join [concat [list net [$net getName]] [lsort $pins]] "\t"]
}
close $stream
puts "eco1_base: [llength [$block getInsts]] instances and [llength [$block getNets]] nets written"
