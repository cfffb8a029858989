# Holds the abstract LEF of mwd to a pin order (the floorplan's or the hand-off's) and the die
# openroad -no_init -exit scripts/handoff_check_lef.tcl, with MWD_LEF, MWD_PIN_ORDER and MWD_CONFIG set

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

foreach variable {MWD_LEF MWD_PIN_ORDER MWD_CONFIG} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)] || [file size $::env($variable)] == 0} {
    puts "FAIL $variable names no file"
    exit 1
  }
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
read_lef $flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(MWD_LEF)
set master [[ord::get_db] findMaster mwd]
if {$master eq "NULL"} {
  puts "FAIL $::env(MWD_LEF) has no macro mwd"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# size
set die {}
set config [open $::env(MWD_CONFIG)]
while {[gets $config line] >= 0} {
  regexp {^\s*export\s+DIE_AREA\s*[?:]?=\s*(.*?)\s*$} $line -> die
}
close $config
if {[llength $die] != 4} {
  fail "$::env(MWD_CONFIG) sets no DIE_AREA"
} else {
  lassign $die left bottom right top
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  if {abs($width - ($right - $left)) > 0.001 || abs($height - ($top - $bottom)) > 0.001} {
    fail "the macro is $width x $height um, the die [expr {$right - $left}] x [expr {$top - $bottom}] um"
  }
}
if {[$master getType] ne "BLOCK"} {
  fail "the macro is of class [$master getType], not BLOCK"
}

# pin order
# The columns are found by name, so the floorplan's file (pin, edge, layer, position_um) and the
# hand-off file (with interface, direction, width_um and depth_um as well) are read alike.
set order {}
set columns {}
set listing [open $::env(MWD_PIN_ORDER)]
while {[gets $listing line] >= 0} {
  if {[string match #* $line] || $line eq ""} continue
  set fields [split $line ,]
  if {![llength $columns]} {
    set columns $fields
    foreach column {pin edge layer position_um} {
      if {$column ni $columns} {
        fail "the pin order has no column $column in its header: $line"
        exit 1
      }
    }
    continue
  }
  if {[llength $fields] != [llength $columns]} {
    fail "pin order line not understood: $line"
    continue
  }
  set row {}
  foreach column $columns value $fields {
    dict set row $column $value
  }
  set understood 1
  foreach column {position_um width_um depth_um} {
    if {[dict exists $row $column] && ![string is double -strict [dict get $row $column]]} {
      set understood 0
    }
  }
  if {[dict exists $row interface] && [dict get $row interface] eq ""} {
    set understood 0
  }
  if {[dict exists $row direction] && [dict get $row direction] ni {in out inout}} {
    set understood 0
  }
  if {!$understood} {
    fail "pin order line not understood: $line"
    continue
  }
  set name [dict get $row pin]
  if {[dict exists $order $name]} {
    fail "$name is listed twice in the pin order"
    continue
  }
  dict set order $name $row
}
close $listing
if {![llength $columns]} {
  fail "the pin order has no header line"
  exit 1
}

# signal pins
set width [um [$master getWidth]]
set height [um [$master getHeight]]
set checked 0
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name $mterm
    continue
  }
  if {![dict exists $order $name]} {
    fail "$name is a pin of the LEF but not in the pin order"
    continue
  }
  set row [dict get $order $name]
  dict unset order $name
  set edge [dict get $row edge]
  set layer [dict get $row layer]
  set position [dict get $row position_um]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] != 1} {
    fail "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  set found_layer [[$box getTechLayer] getName]
  switch $edge {
    west {set on_edge [expr {$x1 <= 0.0005}]; set found [expr {($y1 + $y2) / 2}]}
    east {set on_edge [expr {$x2 >= $width - 0.0005}]; set found [expr {($y1 + $y2) / 2}]}
    south {set on_edge [expr {$y1 <= 0.0005}]; set found [expr {($x1 + $x2) / 2}]}
    north {set on_edge [expr {$y2 >= $height - 0.0005}]; set found [expr {($x1 + $x2) / 2}]}
    default {set on_edge 0; set found -1}
  }
  if {$edge in {west east}} {
    set size [list width_um wide [expr {$y2 - $y1}] depth_um deep [expr {$x2 - $x1}]]
  } else {
    set size [list width_um wide [expr {$x2 - $x1}] depth_um deep [expr {$y2 - $y1}]]
  }
  switch [$mterm getIoType] {
    INPUT {set direction in}
    OUTPUT {set direction out}
    INOUT {set direction inout}
    default {set direction [$mterm getIoType]}
  }
  set before $::failures
  if {$found_layer ne $layer} {
    fail "$name is on $found_layer, the pin order says $layer"
  } elseif {!$on_edge} {
    fail "$name at ($x1 $y1 $x2 $y2) does not touch the $edge edge"
  } elseif {abs($found - $position) > 0.002} {
    fail [format "%s is at %.3f on the %s edge, the pin order says %s" $name $found $edge $position]
  }
  foreach {column word value} $size {
    if {[dict exists $row $column] && abs($value - [dict get $row $column]) > 0.002} {
      fail [format "%s is %.3f um %s, the pin order says %s" $name $value $word [dict get $row $column]]
    }
  }
  if {[dict exists $row direction] && [dict get $row direction] ne $direction} {
    fail "$name has the direction $direction, the pin order says [dict get $row direction]"
  }
  if {$::failures == $before} {
    incr checked
  }
}
dict for {name place} $order {
  fail "$name of the pin order is no pin of the LEF"
}

# supply pins, as the grid's M9 straps
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    fail "the LEF has no $name pin"
    continue
  }
  set mterm [dict get $supplies $name]
  set straps 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        incr straps
      }
    }
  }
  if {[$mterm getSigType] ne $use || $straps == 0} {
    fail "$name is [$mterm getSigType] with $straps shapes on M9"
  }
}

puts "handoff_check_lef: $checked signal pins on their edge and layer, $failures failed"
exit [expr {$failures > 0}]
