# ECO round on the routed database, second session: detailed routing and fill
# Reads the database that flow/eco.tcl repaired (its changed nets have guides but no wires), takes
# the wires off the nets listed in MWD_ECO_REROUTE as well, routes and fills. scripts/eco_route.sh
# runs it again with a longer list when the router stops on a pin without access point (DRT-1231).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
foreach variable {MWD_ECO_INPUT MWD_ECO_REROUTE MWD_ECO_OUTPUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "eco_route: $variable is not set"
  }
}
read_db $::env(MWD_ECO_INPUT)
set block [ord::get_db_block]

# nets to route again besides the repaired ones: one instance pin a line (instance/pin, names as
# the database holds them)
set stream [open $::env(MWD_ECO_REROUTE)]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set destroyed 0
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set cut [string last "/" $line]
  set inst [$block findInst [string range $line 0 [expr {$cut - 1}]]]
  if {$cut < 1 || $inst eq "NULL"} {
    error "eco_route: no instance for pin $line"
  }
  set pin [string range $line [expr {$cut + 1}] end]
  if {$pin eq "*"} {
    # every signal pin of the instance
    set iterms {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend iterms $iterm
      }
    }
  } else {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      error "eco_route: no signal net on pin $line"
    }
    set iterms [list $iterm]
  }
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    puts "eco_route: net [$net getName] of $line routed again"
  }
}
puts "eco_route: wires taken off $destroyed more nets"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco_route: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(MWD_ECO_OUTPUT)
