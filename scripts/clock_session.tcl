# Loads one corner of an mwd database with propagated clocks, for scripts/lane_report.tcl and scripts/clock_report.tcl

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc stop {message} {
  puts "FAIL $message"
  exit 1
}
proc ui {seconds} {
  return [sta::time_sta_ui $seconds]
}

# inputs
foreach variable {FLOW_HOME MWD_DB MWD_SDC MWD_CORNER} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
}
foreach variable {MWD_DB MWD_SDC} {
  if {![file exists $::env($variable)]} {
    stop "$variable names no file: $::env($variable)"
  }
}
set corner $::env(MWD_CORNER)
if {$corner ni {SS FF}} {
  stop "MWD_CORNER is $corner, not SS or FF"
}

# Placement estimates are for development only, so they must be asked for by name.
if {[info exists ::env(MWD_SPEF)] && $::env(MWD_SPEF) ne ""} {
  if {![file exists $::env(MWD_SPEF)]} {
    stop "MWD_SPEF names no file: $::env(MWD_SPEF)"
  }
  set parasitics "SPEF $::env(MWD_SPEF)"
} elseif {[info exists ::env(MWD_PLACEMENT_PARASITICS)] && $::env(MWD_PLACEMENT_PARASITICS) eq "1"} {
  set parasitics "placement estimates (development only, not for hand-off)"
} else {
  stop "no MWD_SPEF given; set MWD_PLACEMENT_PARASITICS=1 to accept placement estimates in development"
}

# libraries of the corner, as in scripts/report_timing.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib] 0]
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(MWD_DB)

# A bad-input case edits the database here, before any timing.
if {[info exists ::env(MWD_CASE)] && $::env(MWD_CASE) ne ""} {
  if {![file exists $::env(MWD_CASE)]} {
    stop "MWD_CASE names no file: $::env(MWD_CASE)"
  }
  puts "case $::env(MWD_CASE)"
  source $::env(MWD_CASE)
}

# The SDC places the port budgets at the mean clock arrival, so a SPEF goes in before it. The
# estimates need the clock nets, so they come after it, as in the flow.
if {[string match SPEF* $parasitics]} {
  read_spef $::env(MWD_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(MWD_SDC)
if {![string match SPEF* $parasitics]} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# netlist walks through buffers
proc other_pins {pin} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}
proc is_buffer {inst} {
  set cell [$inst liberty_cell]
  return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}
proc signal_pin {inst load} {
  set pins [$inst pin_iterator]
  set found ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_pwr_gnd] && [$pin is_load] == $load} {
      set found $pin
    }
  }
  $pins finish
  return $found
}

# the cell that drives a pin's net, past buffers
proc driver_cell {pin} {
  while {1} {
    set drivers {}
    foreach other [other_pins $pin] {
      if {[$other is_driver]} {
        lappend drivers $other
      }
    }
    if {[llength $drivers] != 1 || [[lindex $drivers 0] is_top_level_port]} {
      return ""
    }
    set inst [[lindex $drivers 0] instance]
    if {![is_buffer $inst]} {
      return $inst
    }
    set pin [signal_pin $inst 1]
    if {$pin eq ""} {
      return ""
    }
  }
}

# A lane cell ends either in an AO222 whose select is the transmit branch or in an XOR of two lane
# flops that the branch clocks.
proc lane_cell {port} {
  set cell [driver_cell [sta::get_port_pin $port]]
  if {$cell eq "" || ![regexp {^(AO222|XOR2|XNOR2)} [get_name [$cell liberty_cell]]]} {
    return ""
  }
  return $cell
}

# the flops whose D an input port reaches through buffers alone
set registers {}
foreach inst [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $inst] 1
}
proc capture_flops {port} {
  set found {}
  set pending [list [sta::get_port_pin $port]]
  while {[llength $pending]} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach other [other_pins $pin] {
      if {![$other is_load] || [$other is_top_level_port]} continue
      set inst [$other instance]
      if {[is_buffer $inst]} {
        lappend pending [signal_pin $inst 0]
      } elseif {[dict exists $::registers [get_full_name $inst]] && [$other port_name] eq "D"} {
        lappend found $inst
      }
    }
  }
  return $found
}

# the 44 lanes of a group in one direction
proc group_lanes {prefix group} {
  set lanes [lsort -dictionary [lmap port [get_ports -quiet "${prefix}${group}_*"] {get_full_name $port}]]
  if {[llength $lanes] != 44} {
    fail "[llength $lanes] ports match ${prefix}${group}_*, not 44"
  }
  return $lanes
}
