# Bad input for scripts/lane_report.tcl: the output buffer of mtx1_cmd[2] made a BUFx4f SL
set block [ord::get_db_block]
set net [[$block findBTerm {mtx1_cmd[2]}] getNet]
set resized 0
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] eq "OUTPUT" && [string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
    incr resized
  }
}
if {$resized != 1} {
  error "case: no output buffer at mtx1_cmd\[2\]"
}
