# Shift-mode hold repair of the clock tree database
# The flow times the functional SDC only. Scan links that cross between clock trees are false or
# bounded there, but in shift every domain takes core_clk through its test mux, so those links need
# hold buffers of their own. This session reads the shift SDC alone, at both corners.

foreach variable {FLOW_HOME MWD_INPUT MWD_OUTPUT MWD_SHIFT_SDC MWD_DONT_USE MWD_HOLD_MARGIN} {
  if {![info exists ::env($variable)]} {
    puts "shift_hold: $variable is not set"
    exit 1
  }
}

# libraries at both corners
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach {corner name} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${name}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${name}_nldm_*.lib] 0]
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $::env(MWD_INPUT)
set ::clock_tree_built 1
source $::env(MWD_SHIFT_SDC)

# parasitics as the clock tree stage estimates them
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_dont_use $::env(MWD_DONT_USE)

puts "shift_hold: before repair"
report_worst_slack -min
report_tns -min

# hold buffers
# repair_timing stalled on the chain heads and links into the receive domains (it kept adding
# buffers elsewhere with the worst endpoint unchanged at -79 ps on trial r06), so each endpoint
# under the margin gets one buffer at its pin per round until it is clear.
set margin $::env(MWD_HOLD_MARGIN)
set buffer_cell BUFx2_ASAP7_75t_R
set inserted 0
set skipped {}
for {set round 1} {$round <= 16} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} {
      lappend skipped [get_full_name $pin]
      continue
    }
    lappend pins $pin
  }
  if {[llength $pins] == 0} break
  set count 0
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[$net isDoNotTouch]} {
      lappend skipped [get_full_name $pin]
      continue
    }
    # A held transmit lane flop keeps its cell, and only its scan input moves to the new buffer.
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name shift_hold_${round}_$count \
      -net_name shift_hold_net_${round}_$count
    $inst setDoNotTouch $held
    incr count
  }
  incr inserted $count
  puts "shift_hold: round $round, $count buffers"
  if {$count == 0} break
  estimate_parasitics -placement
}
puts "shift_hold: $inserted buffers inserted"
foreach name [lsort -unique $skipped] {
  puts "shift_hold: left alone: $name"
}
detailed_placement
check_placement
estimate_parasitics -placement

puts "shift_hold: after repair"
report_worst_slack -min
report_worst_slack -max
report_tns -min
report_check_types -max_slew -max_capacitance -violators
write_db $::env(MWD_OUTPUT)
