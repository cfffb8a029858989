# ECO 1 repair session, one mode at a time (func, then shift)
# Reads the grafted database with the swap round's extraction for the nets that kept their pins and
# global route estimates for the rest. Every cell of release 1.0 is dont_touch and locked, so repair can
# only add buffers and size the ECO's own cells. Nets whose pins changed lose their wires and get
# new guides; detailed routing is the next session's (scripts/eco_route.sh).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach variable {MWD_ECO_INPUT MWD_ECO_SPEF MWD_ECO_OUTPUT MWD_ECO_MODE MWD_ECO_SDC MWD_ECO_BASE
                  MWD_ECO_SETUP_MARGIN MWD_ECO_HOLD_MARGIN} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "eco1_repair: $variable is not set"
  }
}
set mode $::env(MWD_ECO_MODE)
read_db $::env(MWD_ECO_INPUT)
set ::clock_tree_built 1
source $::env(MWD_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# release 1.0's cells and the pins of its nets (flow/eco1_base.tcl)
set stream [open $::env(MWD_ECO_BASE)]
set base_cells {}
set base_nets {}
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell {dict set base_cells [lindex $fields 1] [lrange $fields 2 end]}
    net {dict set base_nets [lindex $fields 1] [lrange $fields 2 end]}
  }
}
close $stream
puts "eco1_repair: release 1.0 has [dict size $base_cells] cells and [dict size $base_nets] nets"

proc ::net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# parasitics
# The extraction serves the nets that kept their pins. The incremental router estimates the nets that
# the graft and the repair change, once they are on its list.
if {$::env(MWD_ECO_SPEF) ne "none"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(MWD_ECO_SPEF)
  }
}

# The graft changed nets in another session, and the incremental router of a new session has no
# routes, so it takes up none of them (run r16: 0 of the graft's 406 nets got a guide, and detailed
# routing left them unrouted). Each net whose pins differ from release 1.0's loses its wire and its
# old guides, and a global route of the nets without wires gives each a guide for its pins; the
# incremental router then serves the repair.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $base_nets $name] && [dict get $base_nets $name] eq [::net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  incr touched
}
puts "eco1_repair: $touched nets differ from release 1.0's"
global_route
global_route -start_incremental

# hold release 1.0's cells
set kept {}
set held_before {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    lappend kept $inst
    dict set held_before [$inst getName] [$inst isDoNotTouch]
    $inst setDoNotTouch 1
  }
}
puts "eco1_repair: [llength $kept] cells of release 1.0 held"

set_propagated_clock [all_clocks]
if {$mode eq "func"} {
  # As in flow/eco.tcl: with both corners loaded the forwarded clocks' latency mixes them. No lane
  # cell changes, and make lanes and sign-off judge the lanes one corner at a time.
  set_false_path -to [get_ports {mtx0_* mtx1_* tx_fwd0 tx_fwd1}]
}
puts "eco1_repair: $mode mode before repair"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# repair
# A margin of "none" leaves setup or hold alone, for a start database that is not closed (a trial
# on the flow's routed database before release 1.0's own ECO rounds, whose misses sit at cells that
# are held here).
if {$mode eq "func"} {
  repair_design
  if {$::env(MWD_ECO_SETUP_MARGIN) ne "none"} {
    repair_timing -setup -setup_margin $::env(MWD_ECO_SETUP_MARGIN) -skip_last_gasp
  }
}
# Hold repair only inserts buffers, and a hold buffer often goes in front of a held cell's pin (a
# read data flop behind the new gates, the old successor of a scan link), so the hold is lifted for
# this step. The legalization below still keeps every cell of release 1.0 where it is.
if {$::env(MWD_ECO_HOLD_MARGIN) ne "none"} {
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  repair_timing -hold -hold_margin $::env(MWD_ECO_HOLD_MARGIN)
}

# legalize the ECO's cells only
set locations {}
foreach inst $kept {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement
set moved 0
foreach inst $kept {
  lassign [dict get $locations [$inst getName]] location master status
  $inst setPlacementStatus $status
  $inst setDoNotTouch [dict get $held_before [$inst getName]]
  if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
    puts "eco1_repair: [$inst getName] moved or changed"
    incr moved
  }
}
if {$moved > 0} {
  error "eco1_repair: $moved cells of release 1.0 moved or changed"
}

# nets to route again: every net whose pins differ from release 1.0's
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $base_nets $name] && [dict get $base_nets $name] eq [::net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    incr added
  }
}
puts "eco1_repair: $mode mode, $added cells added in all, wires taken off $rerouted more nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_${mode}_congestion.rpt

# Detailed routing routes only nets with guides, so every net of two or more pins needs a wire or a
# guide here.
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "eco1_repair: [llength $unguided] nets have neither wires nor guides: [lrange $unguided 0 9]"
}
puts "eco1_repair: every net of two or more pins has a wire or a guide"

puts "eco1_repair: $mode mode after repair, estimates on the changed nets"
report_worst_slack -max
report_worst_slack -min
global_connect
write_db $::env(MWD_ECO_OUTPUT)
