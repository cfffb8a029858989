# Clock structure of mwd ahead of the tree builder
# core_clk gets a root buffer at its pin, so that the port net keeps only the roots of the main tree
# and of the transmit branch. The branch is a hand-placed chain of buffers from the pin to one
# driver per transmit group beside its DDR cells. Each receive clock gets a capture buffer for the
# 88 flops at its pins, and a second buffer for the rest of its domain, which the tree builder
# takes from there. The tree builder is given only the nets named here (CTS_ARGS).

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc ::make_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  # Supplies now, because global_connect passes over dont_touch cells later.
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $inst
}

proc ::output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc ::centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Moves a point out of any macro with its halo, along x towards the east.
proc ::clear_of_macros {x y} {
  set halo [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      set x [expr {[$box xMax] + $halo}]
    }
  }
  return [list $x $y]
}

set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set root_x [expr {[$core xMin] + 2 * $dbu}]

# transmit branch loads
# Every DDR select input (the AO222 and its inverter) of group g is on core_clk after global
# placement, because the flow removed the branch root buffer of the netlist.
set branch_loads {0 {} 1 {}}
set branch_cells {0 {} 1 {}}
foreach bterm [$block getBTerms] {
  if {![regexp {^(?:mtx([01])_|tx_fwd([01])$)} [$bterm getName] -> data_group clock_group]} continue
  set group "$data_group$clock_group"
  set select [[::net_driver [$bterm getNet]] getInst]
  if {[string match BUF* [[$select getMaster] getName]]} {
    set select [[::net_driver [[$select findITerm A] getNet]] getInst]
  }
  set inverter [[::net_driver [[$select findITerm B1] getNet]] getInst]
  dict lappend branch_loads $group [$select findITerm A1] [$inverter findITerm A]
  dict lappend branch_cells $group $select
}

# core_clk root
set core_root [::make_buffer u_core_clk_root BUFx16f_ASAP7_75t_L $root_x $port_y $port_net]
set test_root [::make_buffer u_test_clk_root BUFx12f_ASAP7_75t_L $root_x $port_y $port_net]
set core_net [::output_net $core_root]
$core_net rename core_clk_root
set kept {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $core_root || $inst eq $test_root} continue
  # The test inputs of the clock muxes get their own buffer, which keeps the pin's net short.
  if {[string match {u_*_clock_mux.u_mux} [$inst getName]]} {
    $iterm disconnect
    $iterm connect [::output_net $test_root]
    continue
  }
  if {[lsearch -exact [concat [dict get $branch_loads 0] [dict get $branch_loads 1]] $iterm] >= 0} continue
  $iterm disconnect
  $iterm connect $core_net
}

# transmit branch trunk
# Repeaters about 90 um apart carry the branch along the centre band to the east strip.
set step [expr {90 * $dbu}]
set split_x [expr {[$core xMax] - 18 * $dbu}]
set previous_net $port_net
set index 0
for {set x $root_x} {$x < $split_x} {set x [expr {$x + $step}]} {
  lassign [::clear_of_macros $x $port_y] bx by
  set repeater [::make_buffer u_tx_branch_$index BUFx16f_ASAP7_75t_SL $bx $by $previous_net]
  set previous_net [::output_net $repeater]
  incr index
}
set trunk_net $previous_net

# group drivers
foreach group {0 1} {
  lassign [::centre [dict get $branch_cells $group]] cell_x cell_y
  set net $trunk_net
  set distance [expr {abs($cell_y - $port_y)}]
  set hops [expr {int($distance / $step)}]
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set y [expr {$port_y + ($cell_y - $port_y) * $hop / ($hops + 1.0)}]
    set repeater [::make_buffer u_tx_branch_g${group}_$hop BUFx16f_ASAP7_75t_SL $split_x $y $net]
    set net [::output_net $repeater]
  }
  set driver [::make_buffer u_tx_branch_g${group} BUFx24_ASAP7_75t_SL [expr {$cell_x - 4 * $dbu}] $cell_y $net]
  set group_net [::output_net $driver]
  foreach iterm [dict get $branch_loads $group] {
    $iterm disconnect
    $iterm connect $group_net
  }
}
# The group nets stay free, because the tree builder's inverter pass reconnects the select inverters.
foreach inst [$block getInsts] {
  if {[string match u_tx_branch* [$inst getName]]} {
    $inst setDoNotTouch 1
    if {![regexp {_g[01]$} [$inst getName]]} {
      [::output_net $inst] setDoNotTouch 1
    }
  }
}
puts "clock_structure: transmit branch of $index trunk repeaters and two group drivers"

# receive clocks
foreach group {0 1} {
  set mux [$block findInst u_rx${group}_clock_mux.u_mux]
  set domain_net [::output_net $mux]
  set capture_pins {}
  set mux_box [$mux getBBox]
  foreach iterm [$domain_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $mux} continue
    if {[lsearch -exact $::capture_flops $inst] >= 0} {
      lappend capture_pins $iterm
    }
  }
  if {[llength $capture_pins] != 88} {
    error "clock_structure: rx_fwd$group reaches [llength $capture_pins] capture flops, not 88"
  }
  lassign [::centre [lmap iterm $capture_pins {$iterm getInst}]] cell_x cell_y
  $mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
  set capture [::make_buffer u_rx${group}_capture BUFx24_ASAP7_75t_SL [expr {$cell_x - 6 * $dbu}] $cell_y $domain_net]
  set rest [::make_buffer u_rx${group}_domain BUFx12f_ASAP7_75t_L [$mux_box xMin] [$mux_box yMin] $domain_net]
  [::output_net $rest] rename rx${group}_domain_clk
  foreach iterm [$domain_net getITerms] {
    set inst [$iterm getInst]
    if {$inst in [list $mux $capture $rest]} continue
    $iterm disconnect
    if {[lsearch -exact $capture_pins $iterm] >= 0} {
      $iterm connect [::output_net $capture]
    } else {
      $iterm connect [::output_net $rest]
    }
  }
  $capture setDoNotTouch 1
  [::output_net $capture] setDoNotTouch 1
}

# cfg_clk root net, named for the tree builder
[::output_net [$block findInst u_cfg_clock_mux.u_mux]] rename cfg_clk_root
