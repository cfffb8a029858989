# Clock lane loads matched to the data lanes
# Synthesis reduces a forwarded clock lane's next-state logic to a wire and an inverter, because
# its inputs are constant. Its QN nets then carry less than a data lane's, where each QN also drives
# the XOR2x1 in front of the other flop, and the clock lane switched about 2 ps early at SS on
# trial r08. Each clock lane gets the data lanes' two gates instead, with their free input tied so
# that the function stays as it was.
set block [ord::get_db_block]

proc ::tie_cell {master_name name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm [expr {[string match TIEHI* $master_name] ? "H" : "L"}]] connect $net
  ::connect_supplies $inst
  return [list $inst $net]
}

# the gate that drives a flop's D, and the input of it on the other flop's QN
proc ::lane_gate {flop other} {
  set gate [::combinational_driver [$flop findITerm D]]
  if {$gate eq "" || ![regexp {^(XOR2|XNOR2)x1_} [[$gate getMaster] getName]]} {
    return ""
  }
  foreach pin {A B} {
    if {[[$gate findITerm $pin] getNet] eq [[$other findITerm QN] getNet]} {
      return [list $gate $pin]
    }
  }
  return ""
}

set reference ""
foreach lane $::transmit_lanes {
  lassign $lane clock_lane gate rise fall
  if {$clock_lane} continue
  set rise_gate [::lane_gate $rise $fall]
  set fall_gate [::lane_gate $fall $rise]
  if {$rise_gate ne "" && $fall_gate ne ""} {
    set reference [list [[lindex $rise_gate 0] getMaster] [lindex $rise_gate 1] [[lindex $fall_gate 0] getMaster] [lindex $fall_gate 1]]
    break
  }
}
if {$reference eq ""} {
  error "lane_loads: no data lane with an XOR2x1 or XNOR2x1 in front of both flops"
}
lassign $reference rise_master rise_pin fall_master fall_pin

set matched 0
foreach lane $::transmit_lanes {
  lassign $lane clock_lane gate rise fall
  if {!$clock_lane} continue
  set base [$gate getName]

  # rise D = QN of the fall flop, fall D = the inverse of the rise flop's QN
  foreach {flop other master pin want_inverse suffix} [list $rise $fall $rise_master $rise_pin 0 rise_d $fall $rise $fall_master $fall_pin 1 fall_d] {
    set old_driver [::combinational_driver [$flop findITerm D]]
    set source [[$other findITerm QN] getNet]
    if {$old_driver eq ""} {
      if {[[$flop findITerm D] getNet] ne $source || $want_inverse} {
        error "lane_loads: $base has an unexpected $suffix input"
      }
    } elseif {![string match INV* [[$old_driver getMaster] getName]] || [[$old_driver findITerm A] getNet] ne $source || !$want_inverse} {
      error "lane_loads: $base has an unexpected $suffix driver [[$old_driver getMaster] getName]"
    }
    # XOR(0, x) and XNOR(1, x) pass x, XOR(1, x) and XNOR(0, x) invert it.
    set xnor [string match XNOR* [$master getName]]
    set high [expr {$want_inverse ? !$xnor : $xnor}]
    lassign [::tie_cell [expr {$high ? "TIEHIx1_ASAP7_75t_SL" : "TIELOx1_ASAP7_75t_SL"}] ${base}_${suffix}_tie] tie tie_net
    set new [odb::dbInst_create $block $master ${base}_${suffix}]
    set output [odb::dbNet_create $block ${base}_${suffix}_net]
    [$new findITerm $pin] connect $source
    [$new findITerm [expr {$pin eq "A" ? "B" : "A"}]] connect $tie_net
    [$new findITerm Y] connect $output
    ::connect_supplies $new
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $output
    if {$old_driver ne ""} {
      set old_net [[$old_driver findITerm Y] getNet]
      odb::dbInst_destroy $old_driver
      if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    # the spot that flow/east_edge.tcl kept for it in the lane's row
    if {![dict exists $::spots ${base}_${suffix}]} {
      error "lane_loads: no spot kept for ${base}_${suffix} in its lane row"
    }
    lassign [dict get $::spots ${base}_${suffix}] x y orient
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus FIRM
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend ::transmit_lane_cells $new
  }
  incr matched
}
puts "lane_loads: $matched clock lanes given the data lanes' next-state gates ([$rise_master getName] on $rise_pin, [$fall_master getName] on $fall_pin)"
