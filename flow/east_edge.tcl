# East edge cells of mwd, after global placement
# The transmit lane cells and the receive capture flops are fixed beside their pins, so that every
# lane has the same short wire. The port buffers that the flow put on those lanes are taken out
# again, because a buffer per lane only adds delay and mismatch to the 35 ps window.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc ::port_y {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Connects every pin of the buffer's output net to its input net, and removes the buffer.
proc ::bypass_buffer {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  set moved {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend moved $iterm
    }
  }
  set bterms [$output_net getBTerms]
  foreach iterm $moved {
    $iterm disconnect
  }
  odb::dbInst_destroy $buffer
  if {[llength $bterms] > 0} {
    # The port keeps its net name, so the input side is moved onto it.
    foreach iterm [$input_net getITerms] {
      $iterm disconnect
      $iterm connect $output_net
    }
    foreach iterm $moved {
      $iterm connect $output_net
    }
    odb::dbNet_destroy $input_net
  } else {
    foreach iterm $moved {
      $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
  }
}

proc ::is_port_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && [regexp {^(input|output)[0-9]+$} [$inst getName]]}]
}

# free sites along the east edge
# Rows are filled from the right, left of the end caps. Only fixed cells (end caps and taps) block a
# site, because the cells that global placement left there are moved by legalization.
set edge_width [expr {int(25.0 * $dbu)}]
set edge_x [$core xMax]
set ::row_next {}
set ::row_blocked {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set ::row_next [$box yMin] [$box xMax]
  dict set ::row_blocked [$box yMin] {}
  dict set ::row_orient [$box yMin] [$row getOrient]
}
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::row_origin [[lindex [$block getRows] 0] getBBox]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  if {[$box xMax] < $edge_x - $edge_width} continue
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
    if {[dict exists $::row_blocked $y]} {
      dict lappend ::row_blocked $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Places a cell at the rightmost free spot of the row nearest to y, or of the rows beside it.
proc ::place_east {inst y} {
  set width [[$inst getMaster] getWidth]
  set rows [lsort -integer [dict keys $::row_next]]
  set best ""
  foreach row_y $rows {
    set distance [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$distance > 12 * $::row_height} continue
    set x [expr {[dict get $::row_next $row_y] - $width}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span [dict get $::row_blocked $row_y] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set x [expr {$low - $width}]
          set moved 1
        }
      }
    }
    set x [expr {[$::row_origin xMin] + (($x - [$::row_origin xMin]) / $::site_width) * $::site_width}]
    set cost [expr {$distance + 2 * ([dict get $::row_next $row_y] - $x - $width)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row_y $x]
    }
  }
  lassign $best cost row_y x
  $inst setOrient [dict get $::row_orient $row_y]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  dict set ::row_next $row_y $x
}

# transmit lanes
# Each lane pin is driven by the AO222 of its DDR cell. The select inverter sits beside it.
set lanes {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(mtx[01]_|tx_fwd[01]$)} [$bterm getName]]} continue
  set driver [::net_driver [$bterm getNet]]
  if {[::is_port_buffer [$driver getInst]]} {
    ::bypass_buffer [$driver getInst]
    set driver [::net_driver [$bterm getNet]]
  }
  set select [$driver getInst]
  if {![string match AO222* [[$select getMaster] getName]]} {
    error "east_edge: [$bterm getName] is driven by [$select getName], not a DDR select"
  }
  set inverter [[::net_driver [[$select findITerm B1] getNet]] getInst]
  lappend lanes [list [::port_y $bterm] $select $inverter]
}
# The AO222 is weak, and the forwarded clock pins carry twice the load of a data lane. A buffer
# per lane, the clock lanes included, keeps the pin load out of the select delay.
foreach lane [lsort -integer -index 0 $lanes] {
  lassign $lane y select inverter
  $select swapMaster [[ord::get_db] findMaster AO222x2_ASAP7_75t_SL]
  $inverter swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_SL]
  set pin_net [[$select findITerm Y] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] "[$select getName]_out"]
  set select_net [odb::dbNet_create $block "[$select getName]_lane"]
  [$select findITerm Y] disconnect
  [$select findITerm Y] connect $select_net
  [$buffer findITerm A] connect $select_net
  [$buffer findITerm Y] connect $pin_net
  ::place_east $buffer $y
  ::place_east $select $y
  ::place_east $inverter $y
}
puts "east_edge: [llength $lanes] transmit lane cells placed at their pins"

# receive capture flops
set ::capture_flops {}
foreach bterm [$block getBTerms] {
  if {![regexp {^mrx[01]_} [$bterm getName]]} continue
  # The data path must track the capture clock insertion, so each lane keeps its port buffer and
  # gets a second one, both beside the flops.
  set delays {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[::is_port_buffer $inst]} {
      set lane_net [[$inst findITerm Y] getNet]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "[$inst getName]_delay"]
      set delay_net [odb::dbNet_create $block "[$inst getName]_delay_net"]
      foreach load [$lane_net getITerms] {
        if {[$load getInst] eq $inst} continue
        $load disconnect
        $load connect $delay_net
      }
      [$delay findITerm A] connect $lane_net
      [$delay findITerm Y] connect $delay_net
      set delays [list $inst $delay]
    }
  }
  if {[llength $delays] != 2} {
    error "east_edge: [$bterm getName] has no port buffer"
  }
  set flops {}
  foreach iterm [[[[lindex $delays 1] findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq [lindex $delays 1]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} {
      error "east_edge: [$bterm getName] reaches [$inst getName] before a capture flop"
    }
    lappend flops $inst
  }
  if {[llength $flops] != 2} {
    error "east_edge: [$bterm getName] has [llength $flops] capture flops, not two"
  }
  foreach flop $flops {
    ::place_east $flop [::port_y $bterm]
    lappend ::capture_flops $flop
  }
  foreach buffer $delays {
    ::place_east $buffer [::port_y $bterm]
  }
}
puts "east_edge: [llength $::capture_flops] receive capture flops placed at their pins"
