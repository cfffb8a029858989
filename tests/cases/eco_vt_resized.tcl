# Bad input for the swap check of flow/eco_vt.tcl: one BUFx2 becomes a BUFx4f SL (another size, which
# would need new wires), and one INVx1 moves by a site.
set block [ord::get_db_block]
set resized 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^BUFx2_ASAP7_75t_(L|R|SL)$} $name] && ![$inst isDoNotTouch]} {
    $inst swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
    set resized 1
    break
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[string match INVx1_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
    set moved 1
    break
  }
}
if {!$resized || !$moved} {
  error "case: no BUFx2 to resize or INVx1 to move"
}
