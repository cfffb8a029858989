# Clock insertion and skew of an mwd database at one corner
# openroad -exit scripts/clock_report.tcl, with MWD_DB, MWD_SDC, MWD_CORNER and MWD_SPEF (or MWD_PLACEMENT_PARASITICS=1) set, MWD_REPORT optional

set started [clock seconds]
source [file join [file dirname [info script]] clock_session.tcl]

set lines {}
set passes 0
proc say {prefix message} {
  lappend ::lines "$prefix $message"
  puts "$prefix $message"
}
proc fail {message} {
  incr ::failures
  say FAIL $message
}

# Insertion is taken midway between the early and the late arrival, so the 5% derate of the SDC
# drops out and the figures are those of the tree itself.
proc insertion {pin clock edge} {
  set clocks [lmap seen [get_property $pin clocks] {get_name $seen}]
  if {$clocks ne [list $clock]} {
    return "[get_full_name $pin] sees {$clocks}, not $clock alone"
  }
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return "[get_full_name $pin] has no $edge arrival"
  }
  return [expr {($early + $late) / 2 - [ui [[sta::find_clock $clock] time $edge]]}]
}

# one line of figures, held to its limits when it has any
proc figures {label clock sinks {insertion_limit ""} {skew_limit ""}} {
  set values {}
  set named {}
  set missing {}
  foreach sink $sinks {
    set value [insertion {*}[linsert $sink 1 $clock]]
    if {[string is double -strict $value]} {
      lappend values $value
      lappend named [list $value [get_full_name [lindex $sink 0]]]
    } else {
      lappend missing $value
    }
  }
  if {[llength $missing]} {
    fail "$label: [llength $missing] sinks not timed, first [lindex $missing 0]"
  }
  if {![llength $values]} {
    fail "$label: no sink with an arrival of $clock"
    return ""
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$high - $low}]
  set message [format "%s: %d sinks, insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" \
    $label [llength $values] $low $mean $high $skew]
  if {$insertion_limit eq ""} {
    say note $message
  } elseif {$high <= $insertion_limit && $skew <= $skew_limit} {
    say "ok  " "$message, within $insertion_limit and $skew_limit ps"
    incr ::passes
  } else {
    set late [llength [lmap value $values {expr {$value > $insertion_limit ? 1 : [continue]}}]]
    say FAIL "$message, limits $insertion_limit and $skew_limit ps, $late sinks later than $insertion_limit ps"
    incr ::failures
  }
  set named [lsort -real -index 0 $named]
  say "    " [format "earliest %s %.1f ps, latest %s %.1f ps" [lindex $named 0 1] [lindex $named 0 0] [lindex $named end 1] [lindex $named end 0]]
  return $mean
}

# register and SRAM clock pins of a clock, each at its active edge
proc domain_sinks {clock} {
  set falling {}
  foreach pin [all_registers -clock_pins -fall_clock $clock] {
    dict set falling [get_full_name $pin] 1
  }
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    lappend sinks [list $pin [expr {[dict exists $falling [get_full_name $pin]] ? "fall" : "rise"}]]
  }
  return $sinks
}

# core_clk and cfg_clk
set core_sinks [domain_sinks core_clk]
set flops {}
set macros {}
foreach sink $core_sinks {
  if {[string match fakeram* [get_name [[[lindex $sink 0] instance] liberty_cell]]]} {
    lappend macros $sink
  } else {
    lappend flops $sink
  }
}
if {[llength $macros] != 13} {
  fail "core_clk reaches [llength $macros] SRAM clock pins, not 13"
}
set core_mean [figures "core_clk, flops and SRAM clock pins" core_clk $core_sinks 350 80]
figures "core_clk, flops alone" core_clk $flops
figures "core_clk, SRAM clock pins alone" core_clk $macros
set cfg_mean [figures "cfg_clk, flops" cfg_clk [domain_sinks cfg_clk]]
if {$core_mean ne "" && $cfg_mean ne ""} {
  say note [format "cfg_clk mean arrival %+.1f ps from core_clk's" [expr {$cfg_mean - $core_mean}]]
}

# forwarded receive clocks: the capture flops of the group, found from the mrx ports, and the rest
foreach group {0 1} {
  set clock rx_fwd$group
  set capture {}
  foreach lane [group_lanes mrx $group] {
    foreach flop [capture_flops [get_ports $lane]] {
      dict set capture [get_full_name $flop] 1
    }
  }
  if {[dict size $capture] != 88} {
    fail "group $group has [dict size $capture] capture flops, not 88"
  }
  set near {}
  set rest {}
  foreach sink [domain_sinks $clock] {
    if {[dict exists $capture [get_full_name [[lindex $sink 0] instance]]]} {
      lappend near $sink
    } else {
      lappend rest $sink
    }
  }
  if {[llength $near] != [dict size $capture]} {
    fail "[expr {[dict size $capture] - [llength $near]}] capture flops of group $group are not clocked by $clock"
  }
  figures "$clock, capture flops" $clock $near 120 25
  figures "$clock, rest of the domain" $clock $rest
}

# transmit branch: the select pin of each of the 90 lane cells (lanes and forwarded clocks), or the
# clock pins of the lane flops that feed the XOR
set registers_by_name {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  dict set registers_by_name [get_full_name [$pin instance]] $pin
}
proc branch_pins {cell} {
  if {[string match AO222* [get_name [$cell liberty_cell]]]} {
    return [list [$cell find_pin A1]]
  }
  set found {}
  foreach input {A B} {
    set flop [driver_cell [$cell find_pin $input]]
    if {$flop ne "" && [dict exists $::registers_by_name [get_full_name $flop]]} {
      lappend found [dict get $::registers_by_name [get_full_name $flop]]
    }
  }
  return $found
}
set selects {}
set cells 0
foreach group {0 1} {
  foreach lane [concat [group_lanes mtx $group] tx_fwd$group] {
    set cell [lane_cell [get_ports $lane]]
    if {$cell eq ""} {
      fail "$lane is not driven by a DDR lane cell"
      continue
    }
    incr cells
    lappend selects {*}[branch_pins $cell]
  }
}
if {[llength $selects] != $cells && [llength $selects] != 2 * $cells} {
  fail "[llength $selects] branch pins found in $cells lane cells"
}
foreach edge {rise fall} {
  figures "transmit branch, lane cells, $edge" core_clk [lmap pin $selects {list $pin $edge}]
}

set summary "clock_report: $corner, $passes passed, $failures failed, [expr {[clock seconds] - $started}] s"
puts $summary
if {[info exists ::env(MWD_REPORT)] && $::env(MWD_REPORT) ne ""} {
  set report [open $::env(MWD_REPORT) w]
  puts $report "# generated by scripts/clock_report.tcl from $::env(MWD_DB) and $::env(MWD_SDC), $corner, $parasitics"
  puts $report [join $lines \n]
  puts $report $summary
  close $report
}
if {$failures} {
  exit 1
}
