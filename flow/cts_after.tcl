# After the tree builder: SRAM clock pins, port budgets against the tree, cfg_clk balance, repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# register tree leaves
# A leaf is a tree buffer under core_clk_root that drives a flop.
set leaves {}
set pending [list [$block findNet core_clk_root]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      if {[lsearch -exact $leaves $net] < 0} {
        lappend leaves $net
      }
    } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
}

# SRAM clock pins
# Each SRAM clock pin gets a buffer of its own, a copy of the nearest leaf's driver on the same
# parent net, placed beside the pin. The pin then sees the arrival of a leaf without adding its
# load and wire to one: hung on a leaf in run r04, the SRAM pins came 33 ps after the flops (365 ps
# insertion, 350 allowed) and that leaf broke the clock slew limit at TT.
set added_sram_buffers 0
foreach pin $::sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach net $leaves {
    set driver [[::net_driver $net] getInst]
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  set leaf_driver [lindex $best 1]
  set parent [[$leaf_driver findITerm A] getNet]
  set macro [$pin getInst]
  set macro_box [$macro getBBox]
  set master [$leaf_driver getMaster]
  # beside the macro edge that holds the pin
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set bx [expr {[$macro_box xMin] - 3 * $dbu - [$master getWidth]}]
  } else {
    set bx [expr {[$macro_box xMax] + 3 * $dbu}]
  }
  set name "u_sram_clk_$added_sram_buffers"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [$block findNet $supply]
  }
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  incr added_sram_buffers
  puts [format "cts_after: %s clock by %s (%s) from %s, %.1f um from %s" [$macro getName] $name [$master getName] \
          [$parent getName] [expr {[lindex $best 0] / double($dbu)}] [$leaf_driver getName]]
}

# constraints with the tree built
# The port budgets count from the mean clock arrival, so the SDC is read again now.
set ::clock_tree_built 1
source $::env(MWD_SDC)
# Shift paths take hold repair here too, so scan_en and the scan inputs' checks are left free in
# the flow.
unset_case_analysis [get_ports scan_en]
unset_disable_timing -from CLK -to SI [get_lib_cells */SDF*]
estimate_parasitics -placement

# cfg_clk balance
# cfg_clk has its own small tree, so it arrives early against core_clk. Buffers at its root bring its
# mean arrival to within one buffer of core_clk's.
set core_mean [mean_clock_arrival core_clk slow]
set cfg_mean [mean_clock_arrival cfg_clk slow]
set root_net [$block findNet cfg_clk_root]
set added 0
while {$core_mean - $cfg_mean > 12 && $added < 12} {
  set driver [[::net_driver $root_net] getInst]
  lassign [$driver getLocation] dx dy
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] u_cfg_clk_delay_$added]
  set net [odb::dbNet_create $block cfg_clk_delay_$added]
  $net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} continue
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$dx + $added * 2 * $dbu}] $dy
  $buffer setPlacementStatus PLACED
  set root_net $net
  incr added
  estimate_parasitics -placement
  set cfg_mean [mean_clock_arrival cfg_clk slow]
}
puts [format "cts_after: core_clk mean arrival %.1f ps, cfg_clk %.1f ps after %d delay buffers" $core_mean $cfg_mean $added]

# repair
# Design rules first, since the tree and the SRAM clock buffers move cells and lengthen nets.
detailed_placement
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
