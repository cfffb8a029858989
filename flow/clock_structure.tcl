# Clock structure of mwd ahead of the tree builder
# core_clk gets a root buffer at its pin, so that the port net keeps only the roots of the main tree
# and of the transmit branch. The branch is a hand-placed chain of buffers from the pin to one
# driver per transmit group beside its lane flops. Each receive clock gets a capture buffer for the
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
# The lane flops of both groups are on the core_clk pin after global placement, because the flow
# removed the branch root buffer of the netlist. flow/east_edge.tcl found them at their pins.
set branch_loads {}
set branch_cells {0 {} 1 {}}
dict for {group flops} $::transmit_flops {
  foreach flop $flops {
    set edge [expr {[string match SDFL* [[$flop getMaster] getName]] ? "fall" : "rise"}]
    dict lappend branch_loads $group$edge [$flop findITerm CLK]
    dict lappend branch_cells $group $flop
  }
}
foreach group {0 1} {
  foreach edge {rise fall} {
    if {![dict exists $branch_loads $group$edge] || [llength [dict get $branch_loads $group$edge]] != 45} {
      error "clock_structure: transmit group $group has no 45 lane flops on the $edge edge"
    }
  }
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
  if {[lsearch -exact [concat {*}[dict values $branch_loads]] $iterm] >= 0} continue
  $iterm disconnect
  $iterm connect $core_net
}

# transmit branch trunk
# The lane flops are core_clk registers, so the branch is padded to about the mean arrival of the
# main tree, which keeps them inside its skew. Ten L-VT repeaters spread evenly along the centre band
# give that delay (317.5 ps against a register mean of 312.2 ps at SS after the tree of run r06).
set trunk_length 10
set split_x [expr {[$core xMax] - 18 * $dbu}]
set spacing [expr {($split_x - $root_x) / double($trunk_length - 1)}]
set previous_net $port_net
for {set index 0} {$index < $trunk_length} {incr index} {
  lassign [::clear_of_macros [expr {$root_x + $index * $spacing}] $port_y] bx by
  set repeater [::make_buffer u_tx_branch_$index BUFx12f_ASAP7_75t_L $bx $by $previous_net]
  set previous_net [::output_net $repeater]
}
set trunk_net $previous_net

# group drivers
set step [expr {90 * $dbu}]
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
  # Each group has one driver for its 45 rising-edge lane flops and one for its 45 falling-edge
  # ones, side by side on the same net. A lane is only ever compared with its forwarded clock at
  # the same edge, so both flops of that comparison hang on one driver and the timer credits the
  # whole branch down to its output. Each driver also sees half the load of the whole group.
  set x [expr {$cell_x - 4 * $dbu}]
  foreach edge {rise fall} name [list u_tx_branch_g${group} u_tx_branch_g${group}_fall] {
    set driver [::make_buffer $name BUFx24_ASAP7_75t_SL $x $cell_y $net]
    set group_net [::output_net $driver]
    foreach iterm [dict get $branch_loads $group$edge] {
      $iterm disconnect
      $iterm connect $group_net
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match u_tx_branch* [$inst getName]]} {
    ::connect_supplies $inst
    $inst setDoNotTouch 1
    [::output_net $inst] setDoNotTouch 1
  }
}
puts "clock_structure: transmit branch of $trunk_length trunk repeaters and two drivers in each group for [llength [concat {*}[dict values $branch_loads]]] lane flops"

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
  $mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
  # The mux goes beside its pin, inland of the capture column. Left to global placement it landed
  # 17 um from the pin on trial r08, and the capture insertion rose from 104 to 123 ps at SS
  # (120 allowed).
  set port_box [[$block findBTerm rx_fwd$group] getBBox]
  lassign [::centre [lmap iterm $capture_pins {$iterm getInst}]] capture_x capture_y
  $mux setLocation [expr {int($capture_x - 6 * $dbu)}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  $mux setPlacementStatus PLACED
  set mux_box [$mux getBBox]
  # The 88 capture flops stand in a column about 100 um long beside their pins. One driver for the
  # whole column reached them in 107 to 125 ps at SS in run r04 (at most 120 allowed), so each half of
  # the column, taken in y order, gets a driver of its own at its centre.
  set ordered [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}
  }}} $capture_pins]
  set halves [list [lrange $ordered 0 43] [lrange $ordered 44 end]]
  set capture_drivers {}
  foreach half {0 1} {
    lassign [::centre [lmap iterm [lindex $halves $half] {$iterm getInst}]] cell_x cell_y
    set name [expr {$half == 0 ? "u_rx${group}_capture" : "u_rx${group}_capture_1"}]
    lappend capture_drivers [::make_buffer $name BUFx24_ASAP7_75t_SL [expr {$cell_x - 6 * $dbu}] $cell_y $domain_net]
  }
  set rest [::make_buffer u_rx${group}_domain BUFx12f_ASAP7_75t_L [$mux_box xMin] [$mux_box yMin] $domain_net]
  [::output_net $rest] rename rx${group}_domain_clk
  foreach iterm [$domain_net getITerms] {
    set inst [$iterm getInst]
    if {$inst in [concat [list $mux $rest] $capture_drivers]} continue
    $iterm disconnect
    set half [expr {[lsearch -exact [lindex $halves 0] $iterm] >= 0 ? 0 : [lsearch -exact [lindex $halves 1] $iterm] >= 0 ? 1 : -1}]
    if {$half >= 0} {
      $iterm connect [::output_net [lindex $capture_drivers $half]]
    } else {
      $iterm connect [::output_net $rest]
    }
  }
  foreach capture $capture_drivers {
    ::connect_supplies $capture
    $capture setDoNotTouch 1
    [::output_net $capture] setDoNotTouch 1
  }
}

# test_mode
# test_mode selects the three test clock muxes, which stand far apart (cfg_clk on the west edge,
# the receive clocks on the east). The port net is under case analysis in the functional SDC, so
# the flow's port buffering passes it over; in run r04 the unbuffered net reached the receive muxes
# at 407 ps of slew at SS (320 allowed). A buffer at the pin feeds one buffer beside each mux.
set test_port [$block findBTerm test_mode]
set test_net [$test_port getNet]
set test_box [[lindex [$test_port getBPins] 0] getBBox]
set test_loads {}
foreach iterm [$test_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend test_loads $iterm
  }
}
lassign [::clear_of_macros [expr {max([$test_box xMin], [$core xMin] + 2 * $dbu)}] [$test_box yMin]] tx ty
set tx [expr {min($tx, [$core xMax] - 4 * $dbu)}]
set ty [expr {min(max($ty, [$core yMin] + 2 * $dbu), [$core yMax] - 4 * $dbu)}]
set test_buffer [::make_buffer u_test_mode_port BUFx4f_ASAP7_75t_R $tx $ty $test_net]
[::output_net $test_buffer] setSigType SIGNAL
[::output_net $test_buffer] rename test_mode_buffered
set muxes {}
foreach iterm $test_loads {
  if {![regexp {^(u_[a-z0-9]+_clock_mux)\.} [[$iterm getInst] getName] -> mux]} {
    error "clock_structure: test_mode reaches [[$iterm getInst] getName], not a test clock mux"
  }
  dict lappend muxes $mux $iterm
}
dict for {mux iterms} $muxes {
  set mux_box [[$block findInst $mux.u_mux] getBBox]
  set local [::make_buffer u_test_mode_$mux BUFx2_ASAP7_75t_R [$mux_box xMin] [$mux_box yMax] [::output_net $test_buffer]]
  [::output_net $local] setSigType SIGNAL
  [::output_net $local] rename test_mode_$mux
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect [::output_net $local]
  }
}
puts "clock_structure: test_mode buffered at its pin and at [dict size $muxes] test clock muxes"

# cfg_clk root net, named for the tree builder
[::output_net [$block findInst u_cfg_clock_mux.u_mux]] rename cfg_clk_root
