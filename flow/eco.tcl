# ECO round on the routed database
# Timing is read with the sign-off extraction at both corners, repaired in place, and only the nets
# whose cells were added, resized or moved are routed again. Run by `make eco`, which writes the
# result as the fill stage of a new flow variant.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach variable {MWD_ECO_SPEF MWD_ECO_OUTPUT} {
  if {![info exists ::env($variable)] || ![file exists [file dirname $::env($variable)]]} {
    error "eco: $variable is not set or its folder is missing"
  }
}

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
# The kit has one set of extraction rules, so the one SPEF serves both corners. It is read after
# the placement estimate, which stays the source for the nets that the repair makes or changes.
global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(MWD_ECO_SPEF)
}
set_propagated_clock [all_clocks]
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# repair
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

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
global_route -end_incremental

puts "eco: after repair, before routing"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# detailed routing and fill
if {[info exists ::env(MWD_ECO_SKIP_ROUTE)] && $::env(MWD_ECO_SKIP_ROUTE) eq "1"} {
  puts "eco: detailed routing skipped (MWD_ECO_SKIP_ROUTE=1); the database is not routed"
} else {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
}
global_connect
write_db $::env(MWD_ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(MWD_ECO_OUTPUT)].sdc
