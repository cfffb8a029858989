# ECO round on a routed database, first session: repair and global routing
# Timing is read with the sign-off extraction at both corners, repaired in place, and only the nets
# whose cells were added, resized or moved lose their wires and get new guides. The same script
# serves two rounds (make eco, make eco-drv): MWD_ECO_INPUT names the routed database, and
# MWD_ECO_TIMING = 1 repairs design rules and then setup and hold, 0 design rules alone.
# scripts/eco_route.sh then routes the changed nets and writes the result as the fill stage of a
# new flow variant.

# design and the functional constraints as sign-off reads them
# The flow's own SDC leaves scan_en free and the SI checks on, for shift hold repair; here the
# repair sees the functional mode only.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach variable {MWD_ECO_INPUT MWD_ECO_SPEF MWD_ECO_OUTPUT MWD_ECO_TIMING MWD_ECO_SETUP_MARGIN MWD_ECO_HOLD_MARGIN} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "eco: $variable is not set"
  }
}
if {$::env(MWD_ECO_TIMING) ni {0 1}} {
  error "eco: MWD_ECO_TIMING is $::env(MWD_ECO_TIMING), not 0 or 1"
}
read_db $::env(MWD_ECO_INPUT)
set ::clock_tree_built 1
source $::env(MWD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# supply grid
# The grid is built again from flow/pdn.tcl, so that a change of the top straps reaches a routed
# database. Below M7 nothing may change. The M7 straps can grow to meet a new M8 strap, which
# scripts/grid_collisions.py checks against the signal wires after routing.
proc ::supply_shapes {} {
  set shapes {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {$layer in {M7 M8 M9}} continue
        lappend shapes [list $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set block [ord::get_db_block]
set kept_shapes [::supply_shapes]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
source $::env(PDN_TCL)
pdngen
if {[::supply_shapes] ne $kept_shapes} {
  error "eco: flow/pdn.tcl changes the grid below M7, which needs a new route"
}
puts "eco: supply grid rebuilt, M1 to M6 unchanged"

# state before the repair
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# parasitics
# The kit has one set of extraction rules, so the one SPEF serves both corners. Incremental global
# routing then gives the nets that the repair makes or changes their estimates and guides.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(MWD_ECO_SPEF)
}
global_route -start_incremental
set_propagated_clock [all_clocks]
# The forwarded clocks come from lane flops of core_clk, and with both corners loaded their latency
# mixes the corners (slow lanes against a fast clock, 200 ps of false misses on r07). The lane cells
# are fixed, and the lanes are judged one corner at a time by make lanes and sign-off.
set_false_path -to [get_ports {mtx0_* mtx1_* tx_fwd0 tx_fwd1}]
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# repair
# Design rules on the extraction first (signal slew and capacitance, with the flow's margins), then
# timing, unless the round repairs design rules alone.
puts "eco: design rules before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {$::env(MWD_ECO_TIMING)} {
  repair_timing -setup -setup_margin $::env(MWD_ECO_SETUP_MARGIN) -skip_last_gasp
  repair_timing -hold -hold_margin $::env(MWD_ECO_HOLD_MARGIN)
}

# legalize the new and resized cells only
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets to route again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    puts "eco: $name was removed"
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells added or resized, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# The changed nets have estimates only, so the slack after the repair is judged on the routed
# database (make signoff), not here.
puts "eco: after repair, extraction for unchanged nets"
report_worst_slack -max
report_worst_slack -min

# Detailed routing and fill are the next session's (flow/eco_route.tcl, run by scripts/eco_route.sh),
# which can run them again when a pin loses its access point.
global_connect

# net names
# A net that has the name of an instance cannot be written as Verilog (run r07's lane scan links).
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "eco: $renamed nets renamed after the instance of the same name"
write_db $::env(MWD_ECO_OUTPUT)
