# Holds a placed mwd database and the flow settings to the floorplan and scan plan
# openroad -exit scripts/check_floorplan.tcl, with MWD_DB, MWD_PIN_ORDER and MWD_CONFIG set

set failures {}
set passes 0
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc pass {message} {
  incr ::passes
  puts "ok   $message"
}
proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}
proc clean {name} {
  return [string map {\\ {}} $name]
}

# inputs
foreach variable {MWD_DB MWD_PIN_ORDER MWD_CONFIG} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL $variable names no file"
    exit 1
  }
}
read_db $::env(MWD_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# flow settings, as plain assignments in the configuration
set settings {}
set config [open $::env(MWD_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
proc setting {key} {
  if {![dict exists $::settings $key]} {
    fail "the flow sets no $key"
    return ""
  }
  return [dict get $::settings $key]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height / $core_width}]
expect {$aspect >= 0.9 && $aspect <= 1.1} [format "core aspect %.3f within 0.9 to 1.1" $aspect]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_setting [setting CORE_AREA]
set die_setting [setting DIE_AREA]
expect {[llength $core_setting] == 4 && [tcl::mathfunc::max {*}[lmap a $core_setting b $core_box {expr {abs($a - $b)}}]] < 0.001} \
  "core area is the configured $core_setting"
expect {[llength $die_setting] == 4 && [tcl::mathfunc::max {*}[lmap a $die_setting b $die_box {expr {abs($a - $b)}}]] < 0.001} \
  "die area is the configured $die_setting"

set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set synthesis_area [setting MWD_OUTLINE_CELL_AREA]
if {[string is double -strict $synthesis_area]} {
  set planned [expr {($synthesis_area + $macro_area) / 0.52}]
  expect {abs($core_area / $planned - 1.0) <= 0.02} \
    [format "core %.0f um2 is the frozen netlist (%.0f um2 of cells and %.0f of macros) at 52%%, %.0f um2" \
       $core_area $synthesis_area $macro_area $planned]
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
expect {$utilization >= 0.50 && $utilization <= 0.70} [format "placed utilization %.1f%% within 50 to 70%%" [expr {100 * $utilization}]]

# macros
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
foreach {master count} {fakeram_256x64 9 fakeram7_256x32 2 fakeram7_64x28 2} {
  expect {[dict exists $counts $master] && [dict get $counts $master] == $count} "$count instances of $master"
}
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
lassign $core_box core_left core_bottom core_right core_top
foreach inst $macros {
  set name [clean [$inst getName]]
  lassign [box_of $inst] x1 y1 x2 y2
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed"
  expect {$x1 >= $core_left && $y1 >= $core_bottom - 0.001 && $x2 <= $core_right && $y2 <= $core_top + 0.001} "$name lies in the core"
  set location [$inst getLocation]
  expect {[lindex $location 0] % [$tech getManufacturingGrid] == 0 && [lindex $location 1] % [$tech getManufacturingGrid] == 0} \
    "$name is on the manufacturing grid"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [lindex $macros $i]
    set b [lindex $macros $j]
    if {[overlap [box_of $a] [box_of $b]]} {
      fail "[clean [$a getName]] overlaps [clean [$b getName]]"
    }
  }
}

# pin sides of the bank rows: pins are on the macro's west edge in R0 and MX
proc pins_east {inst} {
  return [expr {[$inst getOrient] in {MY R180}}]
}
set halo [setting MACRO_ROWS_HALO_X]
set channel_width 8.0
foreach bank {0 1} {
  set row {}
  foreach inst $macros {
    if {[string match "*u_bank${bank}_*" [clean [$inst getName]]]} {
      lappend row [list [lindex [box_of $inst] 0] $inst]
    }
  }
  set row [lsort -real -index 0 $row]
  expect {[llength $row] == 5} "bank $bank has five macros in its row"
  foreach entry $row {
    set inst [lindex $entry 1]
    lassign [box_of $inst] x1 y1 x2 y2
    set name [clean [$inst getName]]
    if {$bank == 0} {
      expect {abs($y2 - $core_top) < 0.1 && [$inst getOrient] in {R0 MY}} "$name is flush with the north core edge, upright"
    } else {
      expect {abs($y1 - $core_bottom) < 0.1 && [$inst getOrient] in {MX R180}} "$name is flush with the south core edge, flipped"
    }
    expect {$x1 >= 28.0 && $x2 <= 137.0} "$name lies between x = 28 and 137 um"
  }
  for {set index 0} {$index < [llength $row] - 1} {incr index} {
    set left [lindex $row $index 1]
    set right [lindex $row [expr {$index + 1}] 1]
    set gap [expr {[lindex [box_of $right] 0] - [lindex [box_of $left] 2]}]
    set label "[clean [$left getName]] and [clean [$right getName]]"
    if {[pins_east $left] || ![pins_east $right]} {
      expect {$gap >= $channel_width} [format "%s leave a %.1f um pin channel" $label $gap]
    } else {
      expect {$gap >= $halo} [format "%s stand back to back %.1f um apart" $label $gap]
    }
  }
  foreach pair {{0 1} {2 3}} {
    set left [lindex $row [lindex $pair 0] 1]
    set right [lindex $row [lindex $pair 1] 1]
    expect {[pins_east $left] && ![pins_east $right] && [[$left getMaster] getName] eq "fakeram_256x64"} \
      "bank $bank data macros [lindex $pair 0] and [lindex $pair 1] are a mirrored pair facing one channel"
  }
}
set band_bottom [expr {$core_bottom + 42.0 + $halo}]
set band_top [expr {$core_top - 42.0 - $halo}]
foreach inst $macros {
  set name [clean [$inst getName]]
  if {[string match *u_bank* $name]} continue
  lassign [box_of $inst] x1 y1 x2 y2
  expect {$y1 >= $band_bottom && $y2 <= $band_top} "$name sits in the centre band"
}

# keep-outs: no row within the halo of a macro, and a soft blockage over every pin channel
foreach inst $macros {
  lassign [box_of $inst] x1 y1 x2 y2
  set keep_out [list [expr {$x1 - $halo + 0.01}] [expr {$y1 - $halo + 0.01}] [expr {$x2 + $halo - 0.01}] [expr {$y2 + $halo - 0.01}]]
  set crossing 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[overlap $keep_out [list [um [$row_box xMin]] [um [$row_box yMin]] [um [$row_box xMax]] [um [$row_box yMax]]]]} {
      incr crossing
    }
  }
  expect {$crossing == 0} "no row within $halo um of [clean [$inst getName]]"
}
set channels 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr channels
  }
}
expect {$channels >= 6} "$channels soft blockages keep the pin channels"

# pins: the committed order, and the sides and layers of the plan
set order {}
set listing [open $::env(MWD_PIN_ORDER)]
while {[gets $listing line] >= 0} {
  if {[string match #* $line] || [string match pin,* $line] || $line eq ""} continue
  set fields [split $line ,]
  if {[llength $fields] != 4} {
    fail "pin order line not understood: $line"
    continue
  }
  dict set order [lindex $fields 0] [lrange $fields 1 3]
}
close $listing
lassign $die_box die_left die_bottom die_right die_top
set placed {}
set mismatched 0
foreach bterm [$block getBTerms] {
  set name [clean [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "$name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  if {[um [$box xMin]] <= $die_left + 0.001} {
    set edge west
    set position $y
  } elseif {[um [$box xMax]] >= $die_right - 0.001} {
    set edge east
    set position $y
  } elseif {[um [$box yMin]] <= $die_bottom + 0.001} {
    set edge south
    set position $x
  } else {
    set edge north
    set position $x
  }
  dict set placed $name [list $edge $layer $position]
  if {![dict exists $order $name]} {
    fail "$name is not in the pin order"
    incr mismatched
  } else {
    lassign [dict get $order $name] listed_edge listed_layer listed_position
    if {$listed_edge ne $edge || $listed_layer ne $layer || abs($listed_position - $position) > 0.002} {
      fail "$name is at $edge $layer [format %.3f $position], the pin order says $listed_edge $listed_layer $listed_position"
      incr mismatched
    }
  }
}
expect {$mismatched == 0 && [dict size $placed] == [dict size $order]} "[dict size $placed] pins as the committed pin order"

set bank1_left 1e9
set bank1_right -1e9
foreach inst $macros {
  if {[string match *u_bank1_* [clean [$inst getName]]]} {
    lassign [box_of $inst] x1 y1 x2 y2
    set bank1_left [expr {min($bank1_left, $x1)}]
    set bank1_right [expr {max($bank1_right, $x2)}]
  }
}
set local_low 1e9
set local_high -1e9
dict for {name place} $placed {
  if {[string match lp_* $name]} {
    set local_low [expr {min($local_low, [lindex $place 2])}]
    set local_high [expr {max($local_high, [lindex $place 2])}]
  }
}
set misplaced {}
dict for {name place} $placed {
  lassign $place edge layer position
  set ok 1
  if {[regexp {^(wr_req_|wr_cpl_|rd_req_|rd_rsp_|core_clk$|core_rst_n$)} $name]} {
    set ok [expr {$edge eq "west" && $layer in {M4 M6}}]
  } elseif {[string match lp_* $name]} {
    set ok [expr {$edge eq "east" && $layer in {M4 M6}}]
  } elseif {[regexp {^(mtx0_|mrx0_|tx_fwd0$|rx_fwd0$)} $name]} {
    set ok [expr {$edge eq "east" && $layer in {M4 M6} && $position > $local_high && $position > ($die_bottom + $die_top) / 2}]
  } elseif {[regexp {^(mtx1_|mrx1_|tx_fwd1$|rx_fwd1$)} $name]} {
    set ok [expr {$edge eq "east" && $layer in {M4 M6} && $position < $local_low && $position < ($die_bottom + $die_top) / 2}]
  } elseif {[regexp {^(s_axil_|irq$|cfg_clk$|cfg_rst_n$)} $name]} {
    set ok [expr {$edge eq "south" && $layer in {M5 M7} && $position < $bank1_left}]
  } elseif {[regexp {^(scan_in|scan_out|scan_en$|test_mode$)} $name]} {
    set ok [expr {$edge eq "south" && $layer in {M5 M7} && $position > $bank1_right}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
expect {[llength $misplaced] == 0} "every pin on its planned side and layer[expr {[llength $misplaced] ? ": not [lrange $misplaced 0 9]" : ""}]"
set middle [expr {($die_bottom + $die_top) / 2}]
expect {[dict exists $placed core_clk] && abs([lindex [dict get $placed core_clk] 2] - $middle) < 1.0} "core_clk at the middle of the west edge"

# routing layers
expect {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"} "signals route on M2 to M7"
set high_pins 0
dict for {name place} $placed {
  if {[lindex $place 1] ni {M1 M2 M3 M4 M5 M6 M7}} {
    incr high_pins
  }
}
expect {$high_pins == 0} "no pin above M7"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
expect {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]} "the top grid is on M8 and M9"

# supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr floating
      }
    }
  }
}
expect {$floating == 0} "every supply pin is on its supply net ($floating are not)"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  expect {$net ne "NULL" && [llength [$net getSWires]] > 0} "$supply has a grid"
}

# scan: every flop a scan flop, 32 balanced chains
set sync_stages [setting MWD_SYNC_STAGES]
set chains [setting MWD_SCAN_CHAINS]
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Q} $master_name]} {
    lappend plain [clean [$inst getName]]
  } elseif {[regexp {^SDF[HL]} $master_name]} {
    dict set scan_flops [$inst getName] 0
  }
}
expect {[llength $plain] == 0} "no flop without scan[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"

# synchronizer first stages: the lower part of the bits of a register named stage
set stage_bits {}
foreach name [dict keys $scan_flops] {
  if {[regexp {^(.*)\.stage\[([0-9]+)\]} [clean $name] -> prefix bit]} {
    dict lappend stage_bits $prefix $bit
  }
}
set first_stages {}
dict for {prefix bits} $stage_bits {
  set width [expr {[llength $bits] / $sync_stages}]
  foreach bit $bits {
    if {$bit < $width} {
      dict set first_stages "$prefix.stage\[$bit\]" 1
    }
  }
}

# the scan inputs that a net reaches, through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDF[HL]} $master_name] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [clean [$bterm getName]]]} {
      lappend found [clean [$bterm getName]]
    }
  }
  return $found
}
set lengths {}
set broken 0
set falling_late 0
set bad_tail 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    incr broken
    continue
  }
  set loads [scan_loads [$port getNet]]
  set length 0
  set rising_seen 0
  set last ""
  while {1} {
    if {[llength $loads] != 1} {
      fail "chain $chain splits or ends after $length flops ([llength $loads] scan loads)"
      incr broken
      break
    }
    set next [lindex $loads 0]
    if {[string match scan_out* $next]} {
      if {$next ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $next"
        incr broken
      }
      break
    }
    if {![dict exists $scan_flops [$next getName]] || [dict get $scan_flops [$next getName]]} {
      fail "chain $chain reaches [clean [$next getName]] again"
      incr broken
      break
    }
    dict set scan_flops [$next getName] 1
    incr length
    if {[string match SDFL* [[$next getMaster] getName]]} {
      if {$rising_seen} {
        incr falling_late
      }
    } else {
      set rising_seen 1
    }
    set last $next
    set loads [scan_loads [[$next findITerm QN] getNet]]
  }
  lappend lengths $length
  if {$last ne "" && [regexp {^(.*\.stage\[[0-9]+\])} [clean [$last getName]] -> register]
      && [dict exists $first_stages $register]} {
    incr bad_tail
  }
}
set unchained 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr unchained
  }
}
expect {$broken == 0} "$chains chains run from scan_in to scan_out"
expect {$unchained == 0} "every scan flop is on a chain ($unchained are not)"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  expect {$spread <= 1} "chains balanced to within one flop ([tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths])"
}
expect {$falling_late == 0} "falling-edge flops lead their chains"
expect {$bad_tail == 0} "no chain ends on a synchronizer's first stage"

set scan_enable [$block findNet scan_en]
set open_enables 0
foreach name [dict keys $scan_flops] {
  set net [[[$block findInst $name] findITerm SE] getNet]
  if {$net eq "NULL"} {
    incr open_enables
  }
}
expect {$open_enables == 0} "every scan flop has its SE joined"

puts "check_floorplan: $passes passed, [llength $failures] failed"
if {[llength $failures]} {
  exit 1
}
