# Holds the abstract LEF of mwd to the committed pin order and the die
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
set order {}
set listing [open $::env(MWD_PIN_ORDER)]
while {[gets $listing line] >= 0} {
  if {[string match #* $line] || [string match pin,* $line] || $line eq ""} continue
  set fields [split $line ,]
  if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
    fail "pin order line not understood: $line"
    continue
  }
  dict set order [lindex $fields 0] [lrange $fields 1 3]
}
close $listing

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
  lassign [dict get $order $name] edge layer position
  dict unset order $name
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
  if {$found_layer ne $layer} {
    fail "$name is on $found_layer, the pin order says $layer"
  } elseif {!$on_edge} {
    fail "$name at ($x1 $y1 $x2 $y2) does not touch the $edge edge"
  } elseif {abs($found - $position) > 0.002} {
    fail [format "%s is at %.3f on the %s edge, the pin order says %s" $name $found $edge $position]
  } else {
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
