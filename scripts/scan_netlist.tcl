# Netlist and scan chain trace of an mwd database for the shift simulation
# openroad -no_init -exit scripts/scan_netlist.tcl, with MWD_DB and MWD_SCAN_DIR set (MWD_SCAN_CASE to break a chain first)

set database build/flow/results/asap7/mwd/base/6_final.odb
if {[info exists ::env(MWD_DB)]} {
  set database $::env(MWD_DB)
}
set folder build/scan
if {[info exists ::env(MWD_SCAN_DIR)]} {
  set folder $::env(MWD_SCAN_DIR)
}
if {![file exists $database]} {
  puts "scan_netlist: FAIL no database $database"
  exit 1
}
file mkdir $folder
set table_file [file join $folder scan_chains.csv]
set netlist_file [file join $folder mwd.v]

# A failed trace must not leave the table of an earlier run behind for the simulation.
file delete -force $table_file $netlist_file

read_db $database
set block [ord::get_db_block]

proc clean {name} {
  return [string map {\\ {}} $name]
}
proc scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# scan loads of a net, through buffers and inverters
# Each load is a list of the flop or port reached, and the buffers and inverters passed on the way.
proc scan_loads {net buffers inverters} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[scan_flop $inst]} {
      if {$pin eq "SI"} {
        lappend found [list $inst $buffers $inverters]
      }
      continue
    }
    if {[regexp {^(BUF|HB[0-9])} $master_name]} {
      set step {1 0}
    } elseif {[regexp {^(INV|CKINV)} $master_name]} {
      set step {0 1}
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet] \
          [expr {$buffers + [lindex $step 0]}] [expr {$inverters + [lindex $step 1]}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [clean [$bterm getName]]]} {
      lappend found [list [clean [$bterm getName]] $buffers $inverters]
    }
  }
  return $found
}

# one chain from scan_in to wherever it ends
# The result holds the flops in shift order, the buffers and inverters on the way, and the end:
# the scan_out port reached, or the reason the chain stops.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set result [dict create flops {} buffers 0 inverters 0 end ""]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    dict set result end "scan_in\[$chain\] drives nothing"
    return $result
  }
  set visited {}
  set loads [scan_loads [$port getNet] 0 0]
  while {1} {
    set count [llength [dict get $result flops]]
    if {[llength $loads] != 1} {
      dict set result end "splits or stops after $count flops ([llength $loads] scan loads)"
      return $result
    }
    lassign [lindex $loads 0] next buffers inverters
    dict incr result buffers $buffers
    dict incr result inverters $inverters
    if {[string match scan_out* $next]} {
      dict set result end $next
      return $result
    }
    if {[dict exists $visited $next]} {
      dict set result end "reaches [clean [$next getName]] again after $count flops"
      return $result
    }
    dict set visited $next 1
    dict lappend result flops $next
    set output [$next findITerm QN]
    if {[$output getNet] eq "NULL"} {
      dict set result end "stops at the open QN of [clean [$next getName]]"
      return $result
    }
    set loads [scan_loads [$output getNet] 0 0]
  }
}

# bad-input case: a fragment that breaks the database before the trace
if {[info exists ::env(MWD_SCAN_CASE)] && $::env(MWD_SCAN_CASE) ne ""} {
  puts "scan_netlist: applying $::env(MWD_SCAN_CASE)"
  source $::env(MWD_SCAN_CASE)
}

# trace every chain
set chains 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [clean [$bterm getName]] -> index]} {
    set chains [expr {max($chains, $index + 1)}]
  }
}
set failures {}
if {$chains == 0} {
  lappend failures "the block has no scan_in port"
}
set on_chain {}
set rows {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set trace [trace_chain $chain]
  set flops [dict get $trace flops]
  foreach inst $flops {
    dict set on_chain $inst 1
  }
  set end [dict get $trace end]
  if {$end ne "scan_out\[$chain\]"} {
    if {[string match scan_out* $end]} {
      set end "ends on $end"
    }
    lappend failures "chain $chain $end"
    continue
  }
  set falling 0
  foreach inst $flops {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      incr falling
    }
  }
  # every SDF stage has QN only, so each flop inverts as well as each inverter
  set inverting [expr {([llength $flops] + [dict get $trace inverters]) % 2}]
  lappend rows [list $chain [llength $flops] $falling [dict get $trace buffers] [dict get $trace inverters] \
    $inverting [clean [[lindex $flops 0] getName]] [clean [[lindex $flops end] getName]]]
  if {[llength $flops] == 0} {
    lappend failures "chain $chain has no flop"
  }
}

set scan_flops 0
set unchained {}
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} continue
  incr scan_flops
  if {![dict exists $on_chain $inst]} {
    lappend unchained [clean [$inst getName]]
  }
}
if {[llength $unchained]} {
  lappend failures "[llength $unchained] scan flops are on no chain, among them [join [lrange $unchained 0 4] ", "]"
}

foreach row $rows {
  puts [format "chain %2d: %4d flops, %3d falling edge, %d buffers, %d inverters, %s" \
    {*}[lrange $row 0 4] [expr {[lindex $row 5] ? "inverting" : "not inverting"}]]
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "scan_netlist: FAIL ([llength $failures] faults in the chains of $database)"
  exit 1
}

# chain table
set table [open $table_file w]
puts $table "# generated by scripts/scan_netlist.tcl from $database"
puts $table "chain,flops,falling_edge,buffers,inverters,inverting,first,last"
foreach row $rows {
  puts $table [join $row ,]
}
close $table

# netlist without the physical-only cells (taps, fillers, decaps), which have no signal pins
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

# Nets and instances share one name space in Verilog, but the flow names some buffers after their
# output net (input424_delay), so those buffers are renamed here. The database file is not written.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} continue
  set suffix 1
  while {[$block findNet "${name}_cell$suffix"] ne "NULL" || [$block findInst "${name}_cell$suffix"] ne "NULL"} {
    incr suffix
  }
  $inst rename "${name}_cell$suffix"
  incr renamed
}
if {$renamed} {
  puts "scan_netlist: $renamed instances renamed apart from their nets"
}
write_verilog -remove_cells $physical $netlist_file

set total 0
foreach row $rows {
  incr total [lindex $row 1]
}
puts "scan_netlist: $chains chains, $total of $scan_flops scan flops, $netlist_file"
