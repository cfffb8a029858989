# Inputs, libraries and output checks shared by the hand-off view scripts

set started [clock milliseconds]
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform $::env(FLOW_HOME)/platforms/asap7
set handoff [expr {[info exists ::env(MWD_HANDOFF)] ? $::env(MWD_HANDOFF) : "build/handoff"}]
set database [expr {[info exists ::env(MWD_DB)] ? $::env(MWD_DB) : "build/flow/results/asap7/mwd/base/6_final.odb"}]
file mkdir $handoff

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc require {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "$path is missing or empty"
  }
  return $path
}

proc setting {name choices} {
  if {![info exists ::env($name)] || $::env($name) ni $choices} {
    stop "$name must be one of $choices"
  }
  return $::env($name)
}

# standard cells of one corner, and the SRAM macros, which have a typical view only
proc read_corner {corner {scene ""}} {
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt {L R SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$option [require $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib.gz]
    }
    read_liberty {*}$option [require $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
    read_liberty {*}$option [require $::platform/lib/NLDM/$macro.lib]
  }
}

# Parasitics of a corner come from its hand-off SPEF. Placement estimates are for development on an
# unrouted database only, and every view made with them says so in its header.
proc parasitics_of {corner} {
  set spef $::handoff/mwd_$corner.spef
  if {[info exists ::env(MWD_ESTIMATE_PARASITICS)] && $::env(MWD_ESTIMATE_PARASITICS)} {
    return estimate
  }
  return [require $spef]
}

# Every driver with a load must be annotated. Drivers without one (dummy clock loads, unused ports
# and unused macro outputs) have nothing to annotate.
proc read_parasitics {spef args} {
  read_spef {*}$args $spef
  with_output_to_variable listing {
    report_parasitic_annotation -report_unannotated
  }
  set missing {}
  foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set block [ord::get_db_block]
    set slash [string last / $name]
    set port [$block findBTerm $name]
    set inst [expr {$slash < 0 ? "NULL" : [$block findInst [string range $name 0 [expr {$slash - 1}]]]}]
    if {$port ne "NULL"} {
      set net [$port getNet]
    } elseif {$inst ne "NULL" && [set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]] ne "NULL"} {
      set net [$iterm getNet]
    } else {
      stop "the annotation report names $name, which is no pin or port"
    }
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > 0} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    stop "$spef leaves [llength $missing] driven nets unannotated, among them [lrange $missing 0 4]"
  }
}

# The header line goes on top of the written file, in the comment syntax of its format.
proc finish_view {path comment} {
  require $path
  set temporary $path.header
  set output [open $temporary w]
  puts $output $comment
  set input [open $path]
  fconfigure $input -translation binary
  fconfigure $output -translation binary
  fcopy $input $output
  close $input
  close $output
  file rename -force $temporary $path
  puts [format "wrote %s (%d bytes) in %.0f s" $path [file size $path] \
          [expr {([clock milliseconds] - $::started) / 1000.0}]]
}
