# East edge cells of mwd, after global placement
# The transmit lane cells and the receive capture flops are fixed beside their pins, so that every
# lane has the same short wire. The port buffers that the flow put on those lanes are taken out
# again, and every lane gets the same output buffer in its row instead.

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

# The rightmost free spot for a width in the row nearest to y, or in the rows beside it, as {row_y x}.
# With edge_weight above 0, a spot away from the east edge costs that many times its distance.
proc ::free_spot {width y {edge_weight 0} {reach 12}} {
  set edge [[[ord::get_db_block] getCoreArea] xMax]
  set rows [lsort -integer [dict keys $::row_next]]
  set best ""
  foreach row_y $rows {
    set distance [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$distance > $reach * $::row_height} continue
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
    set cost [expr {$distance + 2 * ([dict get $::row_next $row_y] - $x - $width) + $edge_weight * ($edge - $x - $width)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row_y $x]
    }
  }
  return [lrange $best 1 2]
}

# Places cells side by side at the free spot for all of them, the first one rightmost. An item
# {spot NAME MASTER} keeps a spot of that master's width, recorded in ::spots as {x y orient}.
proc ::place_east {insts y {edge_weight 0} {reach 12}} {
  set width 0
  foreach inst $insts {
    if {[lindex $inst 0] eq "spot"} {
      incr width [[lindex $inst 2] getWidth]
    } else {
      incr width [[$inst getMaster] getWidth]
    }
  }
  lassign [::free_spot $width $y $edge_weight $reach] row_y x
  set x [expr {$x + $width}]
  foreach inst $insts {
    if {[lindex $inst 0] eq "spot"} {
      set x [expr {$x - [[lindex $inst 2] getWidth]}]
      dict set ::spots [lindex $inst 1] [list $x $row_y [dict get $::row_orient $row_y]]
      continue
    }
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    $inst setOrient [dict get $::row_orient $row_y]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
  }
  dict set ::row_next $row_y $x
}
set ::spots {}

# transmit lanes
# Each lane pin is the XOR of a rising-edge and a falling-edge flop on the transmit branch. Synthesis
# reads each flop through an inverter after its QN output. The XOR is moved onto both QN outputs,
# which leaves its function as it was and takes an inverter out of the 35 ps window.
proc ::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "east_edge: no master $name"
  }
  return $master
}

# The flop behind a net, through inverters and buffers, as {flop inverted}, or "" for any other cell.
proc ::lane_flop {net} {
  set inverted 0
  while {1} {
    set driver [::net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list $inst $inverted]
    }
    set master_name [[$inst getMaster] getName]
    if {[string match INV* $master_name]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master_name]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc ::connect_supplies {inst} {
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    $iterm connect [[ord::get_db_block] findNet $supply]
    $iterm setSpecial
  }
}

proc ::combinational_driver {iterm} {
  set driver [::net_driver [$iterm getNet]]
  if {$driver eq "" || [[[$driver getInst] getMaster] isSequential]} {
    return ""
  }
  return [$driver getInst]
}

set ::lane_buffer_master BUFx6f_ASAP7_75t_SL
set ::transmit_flops {0 {} 1 {}}
set ::transmit_lane_cells {}
set ::transmit_lanes {}
set lanes {}
set unloaded {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(?:mtx([01])_|tx_fwd([01])$)} [$bterm getName] -> data_group clock_group]} continue
  set driver [::net_driver [$bterm getNet]]
  while {[::is_port_buffer [$driver getInst]] || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    ::bypass_buffer [$driver getInst]
    set driver [::net_driver [$bterm getNet]]
  }
  set gate [$driver getInst]
  if {![string match XOR2* [[$gate getMaster] getName]]} {
    error "east_edge: [$bterm getName] is driven by [$gate getName], not a lane XOR"
  }

  set flops {}
  set inverted 0
  foreach input {A B} {
    set found [::lane_flop [[$gate findITerm $input] getNet]]
    if {$found eq "" || ![regexp {^(?:SDF|DFF)([HL])} [[[lindex $found 0] getMaster] getName] -> edge]} {
      error "east_edge: input $input of [$gate getName] at [$bterm getName] does not come from a lane flop"
    }
    dict set flops $edge [lindex $found 0]
    set inverted [expr {$inverted ^ [lindex $found 1]}]
    lappend unloaded [::combinational_driver [$gate findITerm $input]]
  }
  if {[dict size $flops] != 2} {
    error "east_edge: [$bterm getName] is not the XOR of a rising-edge and a falling-edge flop"
  }
  set rise [dict get $flops H]
  set fall [dict get $flops L]
  # The rise flop goes on input B: of the lane cells tried on the slow corner's views, this one left
  # the most window at both edges (trials of run r08).
  foreach {input flop} [list A $fall B $rise] {
    [$gate findITerm $input] disconnect
    [$gate findITerm $input] connect [[$flop findITerm QN] getNet]
  }
  $gate swapMaster [::master [expr {$inverted ? "XNOR2x2_ASAP7_75t_SL" : "XOR2x2_ASAP7_75t_SL"}]]
  # The output buffer: the same cell in every lane, the clock lanes included, between the gate and
  # the pin. With it the gate drives about 1.2 fF instead of the pin's 5 fF, which keeps the spread
  # of its four arcs (about 12 ps at SS either way) and makes it about 8 ps faster, so the lane gains
  # about 9 ps of path that it does not share with its clock (BUFx6f at SS: 18.5 ps rising, 16.5
  # falling).
  set buffer [odb::dbInst_create $block [::master $::lane_buffer_master] "[$gate getName]_out"]
  set inner [odb::dbNet_create $block "[$gate getName]_y"]
  [$gate findITerm Y] disconnect
  [$gate findITerm Y] connect $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect [$bterm getNet]
  ::connect_supplies $buffer

  # scan link buffers
  # Each lane flop's scan link leaves through a BUFx2 in the lane's row, made here so that it sits
  # beside its flop; flow/scan_stitch.tcl connects its output. Left to the legalizer, these buffers
  # ended 3 to 19 um from their flops in run r11, and the QN loads of the lanes spread with them.
  set links {}
  foreach flop [list $rise $fall] {
    set link [odb::dbInst_create $block [::master BUFx2_ASAP7_75t_R] "[$flop getName]_scan"]
    [$link findITerm A] connect [[$flop findITerm QN] getNet]
    ::connect_supplies $link
    lappend links $link
  }
  $rise swapMaster [::master SDFHx4_ASAP7_75t_SL]
  $fall swapMaster [::master SDFLx4_ASAP7_75t_SL]

  # the gates in front of the two flops, and on a data lane the core_clk flop of the second UI
  set nearby {}
  foreach flop [list $rise $fall] {
    set input [::combinational_driver [$flop findITerm D]]
    if {$input ne ""} {
      lappend nearby $input
    }
  }
  # The gates in front of the flops load the same QN nets as the pin XOR, so they are kept small.
  foreach input $nearby {
    if {[regexp {^(XOR2|XNOR2)x} [[$input getMaster] getName] -> function]} {
      $input swapMaster [::master ${function}x1_ASAP7_75t_SL]
    }
  }
  # On a data lane each of these gates also reads the other flop's QN, and goes into the lane's row
  # (below). A clock lane gets its two gates from flow/lane_loads.tcl, in spots kept for them in its
  # row.
  set row_gates {}
  if {$data_group ne ""} {
    foreach {flop other} [list $rise $fall $fall $rise] {
      set input [::combinational_driver [$flop findITerm D]]
      set reads_other 0
      if {$input ne ""} {
        foreach iterm [$input getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] eq [[$other findITerm QN] getNet]} {
            set reads_other 1
          }
        }
      }
      if {!$reads_other || ![regexp {^(XOR2|XNOR2)x1_} [[$input getMaster] getName]]} {
        error "east_edge: [$bterm getName] has no XOR2x1 or XNOR2x1 in front of [$flop getName] on the other flop's QN"
      }
      lappend row_gates $input
    }
    foreach input $row_gates {
      set nearby [lsearch -all -inline -not -exact $nearby $input]
    }
  }
  set fall_input [::combinational_driver [$fall findITerm D]]
  if {$data_group ne "" && $fall_input ne ""} {
    foreach iterm [$fall_input getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set found [::lane_flop [$iterm getNet]]
      if {$found ne "" && [lindex $found 0] ni [list $rise $fall]} {
        lappend nearby [lindex $found 0]
      }
    }
  }

  dict lappend ::transmit_flops "$data_group$clock_group" $rise $fall
  lappend ::transmit_lane_cells $rise $fall
  foreach inst $nearby {
    if {![[$inst getMaster] isSequential]} {
      lappend ::transmit_lane_cells $inst
    }
  }
  foreach inst $row_gates {
    lappend ::transmit_lane_cells $inst
  }
  lappend lanes [list [::port_y $bterm] [expr {$clock_group ne ""}] $buffer $gate $rise $fall $links $nearby $row_gates]
  lappend ::transmit_lanes [list [expr {$clock_group ne ""}] $gate $rise $fall]
}

# Each lane, the forwarded clocks' included, is the same row of eight cells at its pin: the output
# buffer, the pin gate, the rise flop and its scan link buffer, the gates in front of the fall flop and
# of the rise flop, the fall flop and its scan link buffer. So both QN nets of every lane reach the
# same cells at the same distances. Up to run r12 these gates were placed one by one in the nearest
# free spot (a clock lane's by the legalizer), 0.9 to 9.3 um from their flops, and the lanes whose QN
# nets spanned the most (7.4 to 11 um, against 5.3 um at the median) were the late ones.
# Every lane takes a row of its own at the edge, up to 20 rows from its pin. A clock lane's two gates
# are made later (flow/lane_loads.tcl), in spots kept for them in ::spots.
set gate_master [::master XOR2x1_ASAP7_75t_SL]
foreach lane [lsort -integer -index 0 $lanes] {
  lassign $lane y clock_lane buffer gate rise fall links nearby row_gates
  lassign $links rise_link fall_link
  if {$clock_lane} {
    set row_gates [list [list spot "[$gate getName]_rise_d" $gate_master] [list spot "[$gate getName]_fall_d" $gate_master]]
  }
  lassign $row_gates rise_input fall_input
  ::place_east [list $buffer $gate $rise $rise_link $fall_input $rise_input $fall $fall_link] $y 8 20
  foreach inst $nearby {
    ::place_east [list $inst] $y
  }
  # The flops stay free, because the scan chains and the branch are connected to them later.
  $gate setDoNotTouch 1
  $buffer setDoNotTouch 1
  $rise_link setDoNotTouch 1
  $fall_link setDoNotTouch 1
}

# inverters that fed only the lane XORs
set removed 0
foreach inst [lsort -unique $unloaded] {
  if {$inst eq ""} continue
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "east_edge: [llength $lanes] transmit lane cells placed at their pins, $removed inverters left without loads removed"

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
