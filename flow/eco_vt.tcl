# ECO round of threshold voltage swaps on the routed database
# The ECO rounds with routing (flow/eco.tcl) repair on the flow's extraction, with estimates for the
# nets they change. This round reads the routed result of the last of them (the design-rule round)
# with sign-off's extraction of it, and
# repairs setup by threshold voltage swaps alone. A swap keeps the cell's size and pins, so no wire
# changes and the extraction stays valid; the database is written as the fill stage of a new flow
# variant, which then needs only its final report and GDS. Run by `make eco-vt`.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach variable {MWD_ECO_INPUT MWD_ECO_SPEF MWD_ECO_OUTPUT MWD_ECO_SETUP_MARGIN MWD_ECO_HOLD_MARGIN} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "eco_vt: $variable is not set"
  }
}
read_db $::env(MWD_ECO_INPUT)
set ::clock_tree_built 1
source $::env(MWD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The kit has one set of extraction rules, so the one SPEF serves both corners.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(MWD_ECO_SPEF)
}
set_propagated_clock [all_clocks]
# As in flow/eco.tcl: with both corners loaded the forwarded clocks' latency mixes them, and the lane
# cells are fixed and judged one corner at a time by make lanes and sign-off.
set_false_path -to [get_ports {mtx0_* mtx1_* tx_fwd0 tx_fwd1}]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}
puts "eco_vt: before the swaps"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end

# The resizer's own threshold voltage move alone (repair_timing -sequence vt_swap) stopped with a
# segmentation fault on run r10's database, and its other moves change cell sizes. The swaps are
# therefore made here: the worst path is taken, each cell on it that has a faster twin of the same
# size goes to the fastest threshold voltage, and the timing is read again, until the worst setup
# slack meets the margin or the worst path has no cell left to swap. Flops and the clock network keep
# their cells: a faster flop launches its scan link sooner, and a faster clock buffer moves the
# arrival at every flop below it. On a trial on run r10's database, swaps of both broke hold in the
# shift mode at FF (-1.5 ps), which this session does not time.
# ::twin gives a data cell's twin of the same size at threshold voltage TO, or "" if the cell is
# held, a flop, not at one of the voltages FROM, or has no such twin.
proc ::twin {inst from to} {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master isSequential]
      || ![regexp {^(.*)_(L|R|SL)$} [$master getName] -> base vt] || [lsearch -exact $from $vt] < 0} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_$to]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}
proc ::faster_twin {inst} {
  return [::twin $inst {L R} SL]
}
set margin $::env(MWD_ECO_SETUP_MARGIN)
set rounds 0
while {1} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} break
  set end [lindex $ends 0]
  set slack [sta::time_sta_ui [$end slack]]
  if {$slack >= $margin} break
  set swapped 0
  foreach pin [[$end path] pins] {
    # The path runs from the clock source: cells of the clock network keep their cell.
    if {[sta::is_clock $pin]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || $inst eq ""} continue
    set twin [::faster_twin $inst]
    if {$twin ne ""} {
      $inst swapMaster $twin
      incr swapped
    }
  }
  incr rounds
  puts "eco_vt: round $rounds, worst slack [format %.2f $slack] ps at [get_full_name [$end pin]], $swapped cells swapped"
  if {$swapped == 0 || $rounds >= 200} break
}

# Hold, by swaps the other way. The first round's hold repair rests on placement estimates for the
# nets that it changes, and on run r13's routed result two SRAM address pins it had left at +3.3 ps
# read -0.3 ps at FF (one LVT buffer drives both). Each data cell on a path under the hold margin
# that has a slower twin of the same size goes to the slowest threshold voltage, unless that takes
# the worst setup slack below the setup margin (and below what it was); then the swap is undone.
# Flops and the clock network keep their cells, as above.
proc ::slower_twin {inst} {
  return [::twin $inst {L SL} R]
}
set hold_margin $::env(MWD_ECO_HOLD_MARGIN)
set tried {}
set hold_rounds 0
while {1} {
  set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin]
  if {[llength $ends] == 0} break
  # The paths go stale once a cell is swapped and timing is updated, so their cells are read first.
  set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
  set count [llength $ends]
  set candidates {}
  foreach end $ends {
    set endpoint [get_full_name [$end pin]]
    foreach pin [[$end path] pins] {
      if {[sta::is_clock $pin]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq ""} continue
      set name [$inst getName]
      if {[dict exists $tried $name]} continue
      dict set tried $name 1
      lappend candidates [list $inst $endpoint]
    }
  }
  set swapped 0
  foreach candidate $candidates {
    lassign $candidate inst endpoint
    set twin [::slower_twin $inst]
    if {$twin eq ""} continue
    set name [$inst getName]
    set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set slew_before [sta::max_slew_check_slack]
    set master [$inst getMaster]
    $inst swapMaster $twin
    set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set slew_after [sta::max_slew_check_slack]
    if {$setup_after < $margin && $setup_after < $setup_before} {
      $inst swapMaster $master
      puts "eco_vt: hold, $name kept at [$master getName]: setup would go to [format %.2f $setup_after] ps"
    } elseif {$slew_after < 0 && $slew_after < $slew_before} {
      # A slower driver gives its net a slower edge: a swap may not break the slew limit.
      $inst swapMaster $master
      puts "eco_vt: hold, $name kept at [$master getName]: a pin would go over its slew limit"
    } else {
      puts "eco_vt: hold, $name from [$master getName] to [$twin getName] for $endpoint"
      incr swapped
    }
  }
  incr hold_rounds
  puts "eco_vt: hold round $hold_rounds, $count endpoints under [format %.1f $hold_margin] ps, worst [format %.2f $worst] ps, $swapped cells swapped"
  if {$swapped == 0 || $hold_rounds >= 20} break
}

# bad input for the check below (make eco-vt-case): a script that changes the database here
if {[info exists ::env(MWD_CASE)] && $::env(MWD_CASE) ne ""} {
  puts "eco_vt: case $::env(MWD_CASE)"
  source $::env(MWD_CASE)
}

# Every change must be a swap of a cell to its twin of another threshold voltage: same size, same
# place, same pin shapes. Anything else would need new wires, and this round routes nothing.
proc ::pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set swaps 0
set wrong {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend wrong "$name was added"
    continue
  }
  lassign [dict get $before $name] master location orient
  if {[$inst getMaster] eq $master} {
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend wrong "$name was moved"
    }
    continue
  }
  set old [$master getName]
  set new [[$inst getMaster] getName]
  if {![regexp {^(.*)_(L|R|SL)$} $old -> old_base] || ![regexp {^(.*)_(L|R|SL)$} $new -> new_base]
      || $old_base ne $new_base || [$master getWidth] != [[$inst getMaster] getWidth]
      || [$master getHeight] != [[$inst getMaster] getHeight]
      || [::pin_shapes $master] ne [::pin_shapes [$inst getMaster]]
      || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend wrong "$name changed from $old to $new"
    continue
  }
  incr swaps
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    lappend wrong "$name was removed"
  }
}
if {[llength $wrong] > 0} {
  foreach line [lrange $wrong 0 19] {
    puts "eco_vt: $line"
  }
  error "eco_vt: [llength $wrong] changes other than threshold voltage swaps"
}
puts "eco_vt: $swaps cells swapped to another threshold voltage, no wire changed"

puts "eco_vt: after the swaps"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -format end
write_db $::env(MWD_ECO_OUTPUT)
