# Functional ECO 1 grafted onto a placed, clocked or routed mwd database
# openroad -no_init -exit flow/eco1_patch.tcl, with MWD_DB, MWD_ECO_NETLIST and MWD_OUTPUT set

foreach variable {MWD_DB MWD_ECO_NETLIST MWD_OUTPUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "eco1: $variable is not set"
  }
}
set start [clock seconds]
set prefix eco1_
# With MWD_ECO_NETLIST_OUT the input is release 1.0's synthesized netlist (1_synth.odb), and the
# session stops after the edit (see "synthesized netlist of the ECO level" below).
set netlist_only [expr {[info exists ::env(MWD_ECO_NETLIST_OUT)] && $::env(MWD_ECO_NETLIST_OUT) ne ""}]
set scope u_csr.

read_db $::env(MWD_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc clean {name} {
  return [string map {\\ {}} $name]
}
# The database escapes the brackets of flattened names, the netlist does not.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc sequential {master} {
  set name [$master getName]
  if {![info exists ::sequential_master($name)]} {
    set ::sequential_master($name) [expr {[$master isBlock] || [regexp {^(S?DF|DHL|DLL|ICG)} $name]}]
  }
  return $::sequential_master($name)
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Every existing net whose pins change is listed for the routing that follows.
set ::touched_nets {}
proc touch {net} {
  if {![info exists ::new_net($net)]} {
    dict set ::touched_nets [$net getName] 1
  }
}
# Some flow nets and cells are dont_touch, which the database enforces on every connection.
proc attach {iterm net} {
  set objects [list [$iterm getInst] $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend objects [$iterm getNet]
  }
  set locks [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  foreach object $objects lock $locks {
    $object setDoNotTouch $lock
  }
}
proc create_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco1: net $name exists already"
  }
  set ::new_net($net) 1
  return $net
}
proc create_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "eco1: instance $name exists already"
  }
  set ::new_inst($inst) 1
  return $inst
}

# netlist
set stream [open $::env(MWD_ECO_NETLIST)]
set text [read $stream]
close $stream
set cell ""
foreach line [split $text "\n"] {
  if {$cell eq ""} {
    if {[regexp {^  (\S+) \\?(\S+)\s+\($} $line -> master name] && $master ni {module wire input output inout}} {
      set cell $name
      set nl_master($cell) $master
      set nl_pins($cell) {}
    }
    continue
  }
  if {[regexp {^    \.(\w+)\((.*)\),?$} $line -> pin net]} {
    set net [string trim $net]
    if {$net eq ""} continue
    # SRAM buses come as concatenations, most significant bit first
    if {[regexp {^\{(.*)\}$} $net -> bits]} {
      set bits [split $bits ,]
      set index [llength $bits]
      foreach bit $bits {
        incr index -1
        set bit [string trimleft [string trim $bit] \\]
        if {![string match *'* $bit]} {
          dict set nl_pins($cell) "$pin\[$index\]" $bit
        }
      }
      continue
    }
    if {[string match *'* $net]} {
      error "eco1: $cell.$pin is tied to $net, which this reader does not take"
    }
    dict set nl_pins($cell) $pin [string trimleft $net \\]
  } elseif {[string match "  );*" $line]} {
    set cell ""
  }
}
unset text

set nl_flops {}
foreach cell [array names nl_master] {
  set master [$db findMaster $nl_master($cell)]
  if {$master eq "NULL"} {
    error "eco1: no master $nl_master($cell) for $cell of the netlist"
  }
  if {![info exists output_pins($nl_master($cell))]} {
    set output_pins($nl_master($cell)) {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend output_pins($nl_master($cell)) [$mterm getName]
      }
    }
  }
  dict for {pin net} $nl_pins($cell) {
    if {$pin in $output_pins($nl_master($cell))} {
      set nl_driver($net) [list $cell $pin]
    }
  }
  if {[sequential $master] && ![$master isBlock]} {
    lappend nl_flops $cell
  }
}
puts "eco1: netlist of [array size nl_master] cells and [llength $nl_flops] flops"

# cell models
# Each family of the kit is modelled on wide integers, one bit a vector, so that the comparison
# below evaluates thousands of vectors in one pass.
proc letters {count} {
  return [lrange {A B C D E} 0 [expr {$count - 1}]]
}
proc model {master_name} {
  if {[info exists ::models($master_name)]} {
    return $::models($master_name)
  }
  set not {^ $::mask}
  if {[regexp {^(CK)?INV} $master_name]} {
    set pins A
    set body "\$A $not"
  } elseif {[regexp {^(BUF|HB[0-9])} $master_name]} {
    set pins A
    set body {$A}
  } elseif {[regexp {^TIEHI} $master_name]} {
    set pins {}
    set body {$::mask}
  } elseif {[regexp {^TIELO} $master_name]} {
    set pins {}
    set body 0
  } elseif {[regexp {^(N?)(AND|OR)([2-5])x} $master_name -> invert operation count]} {
    set pins [letters $count]
    set body "([join [lmap pin $pins {set pin \$$pin}] [expr {$operation eq "AND" ? " & " : " | "}]])"
    if {$invert ne ""} {
      append body " $not"
    }
  } elseif {[regexp {^(XOR|XNOR)2x} $master_name -> operation]} {
    set pins {A B}
    set body {($A ^ $B)}
    if {$operation eq "XNOR"} {
      append body " $not"
    }
  } elseif {[regexp {^MAJ(I?)x} $master_name -> invert]} {
    set pins {A B C}
    set body {(($A & $B) | ($A & $C) | ($B & $C))}
    if {$invert ne ""} {
      append body " $not"
    }
  } elseif {[regexp {^(AO|OA)(I?)([1-5]+)x} $master_name -> operation invert sizes]} {
    set inner [expr {$operation eq "AO" ? " & " : " | "}]
    set outer [expr {$operation eq "AO" ? " | " : " & "}]
    set pins {}
    set groups {}
    foreach size [split $sizes ""] letter [letters [string length $sizes]] {
      if {$size == 1} {
        set group [list $letter]
      } else {
        set group {}
        for {set index 1} {$index <= $size} {incr index} {
          lappend group $letter$index
        }
      }
      lappend pins {*}$group
      lappend groups "([join [lmap pin $group {set pin \$$pin}] $inner])"
    }
    set body "([join $groups $outer])"
    if {$invert ne ""} {
      append body " $not"
    }
  } else {
    error "eco1: no logic model for $master_name"
  }
  set ::models($master_name) [list $pins [list $pins [list expr $body]]]
  return $::models($master_name)
}

# next-state comparison by random simulation
# Register outputs and ports take random words, biased towards 0 or 1 in most rounds, so that the
# decodes of the 10-bit register index are reached many times. A register whose D pin differs on
# any word between the database and the netlist has changed.
set ::width 4096
set ::mask [expr {(1 << $::width) - 1}]
expr {srand(20240601)}
proc random_word {} {
  set hex ""
  for {set index 0} {$index < $::width / 32} {incr index} {
    append hex [format %08x [expr {int(rand() * 4294967296.0)}]]
  }
  return [expr {"0x$hex" + 0}]
}
proc rotate {word} {
  set shift [expr {int(rand() * $::width)}]
  return [expr {(($word << $shift) | ($word >> ($::width - $shift))) & $::mask}]
}
proc boundary_value {key} {
  if {![info exists ::boundary($key)]} {
    set pool $::pool
    set draw [lindex $pool [expr {int(rand() * [llength $pool])}]]
    set word [rotate $draw]
    if {$::biased} {
      switch [expr {int(rand() * 5)}] {
        1 { set word [expr {$word & [rotate $draw]}] }
        2 { set word [expr {$word | [rotate $draw]}] }
        3 { set word [expr {$word & [rotate $draw] & [rotate $draw]}] }
        4 { set word [expr {$word | [rotate $draw] | [rotate $draw]}] }
      }
    }
    set ::boundary($key) $word
  }
  return $::boundary($key)
}
proc netlist_value {net} {
  if {[info exists ::netlist_word($net)]} {
    return $::netlist_word($net)
  }
  if {![info exists ::nl_driver($net)]} {
    set value [boundary_value "port $net"]
  } else {
    lassign $::nl_driver($net) cell pin
    set master_name $::nl_master($cell)
    if {[sequential [[ord::get_db] findMaster $master_name]]} {
      set value [boundary_value "reg $cell $pin"]
    } else {
      lassign [model $master_name] pins lambda
      set inputs {}
      foreach input $pins {
        if {![dict exists $::nl_pins($cell) $input]} {
          error "eco1: $cell of the netlist has no net on $input"
        }
        lappend inputs [netlist_value [dict get $::nl_pins($cell) $input]]
      }
      set value [apply $lambda {*}$inputs]
    }
  }
  set ::netlist_word($net) $value
  return $value
}
proc database_value {net} {
  if {[info exists ::database_word($net)]} {
    return $::database_word($net)
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port eq ""} {
      error "eco1: net [$net getName] of the database has no driver"
    }
    set value [boundary_value "port $port"]
  } else {
    set inst [$driver getInst]
    if {[sequential [$inst getMaster]]} {
      set value [boundary_value "reg [clean [$inst getName]] [[$driver getMTerm] getName]"]
    } else {
      lassign [model [[$inst getMaster] getName]] pins lambda
      set inputs {}
      foreach input $pins {
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          error "eco1: [$inst getName] has no net on $input"
        }
        lappend inputs [database_value [$iterm getNet]]
      }
      set value [apply $lambda {*}$inputs]
    }
  }
  set ::database_word($net) $value
  return $value
}
proc changed_registers {registers rounds} {
  set changed {}
  for {set round 0} {$round < $rounds} {incr round} {
    array unset ::boundary
    array unset ::netlist_word
    array unset ::database_word
    set ::pool {}
    for {set index 0} {$index < 8} {incr index} {
      lappend ::pool [random_word]
    }
    set ::biased [expr {$round % 4 != 0}]
    foreach register $registers {
      if {[dict exists $changed $register]} continue
      set inst [[ord::get_db_block] findInst [database_name $register]]
      set data [[$inst findITerm D] getNet]
      if {$data eq "NULL"} {
        error "eco1: $register has no net on D"
      }
      if {[netlist_value [dict get $::nl_pins($register) D]] != [database_value $data]} {
        dict set changed $register 1
      }
    }
  }
  return [dict keys $changed]
}
set rounds 48

# registers
set new_registers {}
set kept_registers {}
set elsewhere {}
foreach cell [lsort -dictionary $nl_flops] {
  set inst [$block findInst [database_name $cell]]
  if {![string match $scope* $cell]} {
    if {$inst eq "NULL"} {
      lappend elsewhere $cell
    }
    continue
  }
  if {$inst eq "NULL"} {
    lappend new_registers $cell
  } else {
    if {![regexp {^SDF} [[$inst getMaster] getName]] && !$netlist_only} {
      error "eco1: $cell is a [[$inst getMaster] getName] in the database, not a scan flop"
    }
    lappend kept_registers $cell
  }
}
set changed_registers [lsort -dictionary [changed_registers $kept_registers $rounds]]
puts "eco1: [llength $new_registers] new registers in $scope"
foreach cell $new_registers {
  puts "  new      $cell ([dict get $nl_pins($cell) CLK])"
}
puts "eco1: [llength $changed_registers] of [llength $kept_registers] registers in $scope have a new next state ([expr {$rounds * $::width}] random vectors)"
foreach cell $changed_registers {
  puts "  changed  $cell"
}
if {[llength $elsewhere]} {
  # Synthesis keeps one of several equal flops, and need not keep the same one in both runs.
  puts "eco1: [llength $elsewhere] netlist flops outside $scope have no instance of that name and are left alone:"
  foreach cell $elsewhere {
    puts "  $cell"
  }
}
if {[llength $new_registers] == 0 || [llength $changed_registers] == 0} {
  error "eco1: the database already matches the netlist in $scope"
}

# The read data register gets a hand edit. Every other changed register takes its cone again.
set read_data_bits {}
set copied_registers {}
foreach cell $changed_registers {
  if {[regexp {^s_axil_rdata\[([0-9]+)\]} [string range $cell [string length $scope] end] -> bit]} {
    dict set read_data_bits $bit $cell
  } else {
    lappend copied_registers $cell
  }
}
if {[lsort -integer [dict keys $read_data_bits]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
  error "eco1: read data bits [lsort -integer [dict keys $read_data_bits]] changed, the edit is made for bits 15:0"
}

# new flops
# They are made scan flops at once, as flow/scan_replace.tcl does, and keep their netlist names.
proc netlist_net_name {net} {
  set name [string map {. _ [ _ ] {}} $net]
  regsub {^_+} $name {} name
  regsub {_+$} $name {} name
  return "$::prefix$name"
}
foreach cell $new_registers {
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(SL|L|R)$} $nl_master($cell) -> edge drive vt]} {
    error "eco1: $cell is a $nl_master($cell), which has no scan twin"
  }
  if {$netlist_only} {
    set flop [create_inst $nl_master($cell) [database_name $cell]]
  } else {
    set flop [create_inst SDF${edge}x${drive}_ASAP7_75t_$vt [database_name $cell]]
  }
  set output [dict get $nl_pins($cell) QN]
  set net [create_net [netlist_net_name $output]]
  [$flop findITerm QN] connect $net
  set mapped($output) $net
  lappend new_flops $flop
}

# boundary of a copied cone: a register output or a port of the database
proc mapped_net {net} {
  if {[info exists ::mapped($net)]} {
    return $::mapped($net)
  }
  set block [ord::get_db_block]
  if {[info exists ::nl_driver($net)]} {
    lassign $::nl_driver($net) cell pin
    if {![sequential [[ord::get_db] findMaster $::nl_master($cell)]]} {
      set target [create_net [netlist_net_name $net]]
    } else {
      set inst [$block findInst [database_name $cell]]
      if {$inst eq "NULL"} {
        error "eco1: boundary net $net comes from $cell, which the database lacks"
      }
      set target [[$inst findITerm $pin] getNet]
      if {$target eq "NULL"} {
        error "eco1: boundary net $net comes from $cell/$pin, which has no net in the database"
      }
      dict set ::boundary_nets $net register
    }
  } else {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco1: boundary net $net is no port of the database"
    }
    set target [$bterm getNet]
    dict set ::boundary_nets $net port
  }
  set ::mapped($net) $target
  return $target
}

# cone copy
set cone_cells {}
set boundary_nets {}
proc collect_cone {net} {
  if {![info exists ::nl_driver($net)]} return
  set cell [lindex $::nl_driver($net) 0]
  if {[dict exists $::cone_cells $cell] || [sequential [[ord::get_db] findMaster $::nl_master($cell)]]} return
  dict set ::cone_cells $cell 1
  dict for {pin input} $::nl_pins($cell) {
    if {$pin ni $::output_pins($::nl_master($cell))} {
      collect_cone $input
    }
  }
}
foreach cell [concat $new_registers $copied_registers] {
  collect_cone [dict get $nl_pins($cell) D]
}
set cone_gates {}
foreach cell [dict keys $cone_cells] {
  set gate [create_inst $nl_master($cell) [netlist_net_name $cell]]
  dict for {pin net} $nl_pins($cell) {
    [$gate findITerm $pin] connect [mapped_net $net]
    touch [mapped_net $net]
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco1: copied gate [$gate getName] has no net on [[$iterm getMTerm] getName]"
    }
  }
  lappend cone_gates $gate
}
foreach flop $new_flops {
  set cell [clean [$flop getName]]
  [$flop findITerm D] connect [mapped_net [dict get $nl_pins($cell) D]]
}
set old_data_nets {}
foreach cell $copied_registers {
  set inst [$block findInst [database_name $cell]]
  set data [$inst findITerm D]
  lappend old_data_nets [$data getNet]
  attach $data [mapped_net [dict get $nl_pins($cell) D]]
}
set kinds [lmap kind [dict values $boundary_nets] {set kind}]
puts "eco1: [llength $cone_gates] cone gates copied for [llength $new_registers] new and [llength $copied_registers] changed registers,\
  fed by [llength [lsearch -all $kinds register]] register outputs and [llength [lsearch -all $kinds port]] ports of the database"

# read data edit
# Release 1.0 reads 0 at CE_THRESHOLD (0x00F) and in bit 3 of IRQ_STATUS (0x005) and IRQ_ENABLE
# (0x006). The read data register loads while ar_held is 1, so each bit only gains an OR term:
# ar_held & (read_index == 0x00F) & ce_threshold[i], and in bit 3 the two status terms as well.
# The flops have QN only, so every term is built from inverted register outputs.
proc register_output {base} {
  set found {}
  foreach cell $::nl_flops {
    if {[string first "$base\$" $cell] == 0} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    error "eco1: no single register $base in the netlist"
  }
  set inst [[ord::get_db_block] findInst [database_name [lindex $found 0]]]
  if {$inst eq "NULL" || [[$inst findITerm QN] getNet] eq "NULL"} {
    error "eco1: register $base has no output net in the database"
  }
  return [[$inst findITerm QN] getNet]
}
set edit_gates {}
proc gate {master name inputs} {
  set inst [create_inst ${master}_ASAP7_75t_R $::prefix$name]
  foreach pin [lindex [model [[$inst getMaster] getName]] 0] net $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set output [create_net $::prefix${name}_net]
  [$inst findITerm Y] connect $output
  lappend ::edit_gates $inst
  return $output
}
set held_n [register_output ${scope}ar_held]
for {set bit 0} {$bit < 10} {incr bit} {
  set index_n($bit) [register_output "${scope}read_index\[$bit\]"]
}
set high_a [gate AND3x1 read_index_9_7 [list $index_n(7) $index_n(8) $index_n(9)]]
set high_b [gate AND3x1 read_index_6_4 [list $index_n(4) $index_n(5) $index_n(6)]]
set high_n [gate NAND2x1 read_index_high [list $high_a $high_b]]
set low_f [gate OR5x1 read_f_low [list $held_n $index_n(0) $index_n(1) $index_n(2) $index_n(3)]]
set select_f_n [gate OR2x2 read_f [list $low_f $high_n]]
set low_5 [gate OR3x1 read_5_low [list $held_n $index_n(0) $index_n(2)]]
set high_5 [gate AND4x1 read_5_high [list $index_n(1) $index_n(3) $high_a $high_b]]
set low_6 [gate OR3x1 read_6_low [list $held_n $index_n(1) $index_n(2)]]
set high_6 [gate AND4x1 read_6_high [list $index_n(0) $index_n(3) $high_a $high_b]]
set status_n [register_output "${scope}irq_status\[3\]"]
set enable_n [register_output "${scope}irq_enable\[3\]"]
set status_term [gate AND2x2 read_status_3 [list $high_5 [gate NOR2x1 read_status_3_low [list $low_5 $status_n]]]]
set enable_term [gate AND2x2 read_enable_3 [list $high_6 [gate NOR2x1 read_enable_3_low [list $low_6 $enable_n]]]]
dict for {bit cell} $read_data_bits {
  set threshold_term [gate NOR2x1 read_threshold_$bit [list $select_f_n [register_output "${scope}ce_threshold\[$bit\]"]]]
  set data [[$block findInst [database_name $cell]] findITerm D]
  set old [$data getNet]
  if {$bit == 3} {
    set edited [gate OR4x1 read_data_$bit [list $old $threshold_term $status_term $enable_term]]
  } else {
    set edited [gate OR2x2 read_data_$bit [list $old $threshold_term]]
  }
  touch $old
  attach $data $edited
}
puts "eco1: [llength $edit_gates] gates added in front of the read data register"

# old cones
set removed {}
set nets_destroyed 0
set pending $old_data_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [loads_of $net]] || [llength [$net getBTerms]]} continue
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[sequential [$inst getMaster]]} continue
    if {[$inst isDoNotTouch]} {
      error "eco1: [$inst getName] of an old cone is dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne $net && [llength [loads_of [$iterm getNet]]]} {
        set inst ""
      }
    }
    if {$inst eq ""} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed "[$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      touch $input
      lappend pending $input
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::touched_nets [$net getName]
    odb::dbNet_destroy $net
    incr nets_destroyed
  }
}
puts "eco1: [llength $removed] gates of the old cones removed"
foreach line $removed {
  puts "  removed  $line"
}

# check of the edit
set mismatches [changed_registers [concat $kept_registers $new_registers] $rounds]
if {[llength $mismatches]} {
  error "eco1: after the edit the next state of [join $mismatches {, }] still differs from the netlist"
}
puts "eco1: every register in $scope now has the next state of the netlist ([expr {$rounds * $::width}] random vectors)"

# synthesized netlist of the ECO level
# Synthesizing the whole patched RTL again restructures logic far from the change (other copies of
# equal registers kept, other XOR trees), which equivalence cannot match to release 1.0's layout.
# On release 1.0's synthesized netlist the same graft gives the netlist that the layout is compared
# with, and sign-off's rtl check compares the layout with the patched RTL.
if {$netlist_only} {
  # Before the clock tree each new flop takes the clock net of a kept register that shares its
  # clock in the patched netlist.
  set clock_reference {}
  foreach cell $kept_registers {
    set clock [dict get $nl_pins($cell) CLK]
    if {![dict exists $clock_reference $clock]} {
      dict set clock_reference $clock $cell
    }
  }
  foreach cell $new_registers flop $new_flops {
    set clock [dict get $nl_pins($cell) CLK]
    if {![dict exists $clock_reference $clock]} {
      error "eco1: no kept register shares the clock $clock of $cell"
    }
    set reference [$block findInst [database_name [dict get $clock_reference $clock]]]
    [$flop findITerm CLK] connect [[$reference findITerm CLK] getNet]
    puts "eco1: $cell clocked as [dict get $clock_reference $clock]"
  }
  write_verilog $::env(MWD_ECO_NETLIST_OUT)
  puts "eco1: netlist $::env(MWD_ECO_NETLIST_OUT) written in [expr {[clock seconds] - $start}] s"
  exit 0
}

# placement
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
if {$fillers} {
  remove_fillers
  puts "eco1: $fillers fillers removed"
}
foreach inst [$block getInsts] {
  if {[info exists new_inst($inst)]} continue
  lappend existing $inst
  set before($inst) [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Each new cell goes to the mean of the cells it shares signal nets with, the new ones taken where
# the last pass put them. Clock, scan and high-fanout nets do not count.
set movable [concat $new_flops $cone_gates $edit_gates]
foreach inst $movable {
  set neighbours($inst) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set members [$net getITerms]
    if {[llength $members] > 32} continue
    foreach other $members {
      set neighbour [$other getInst]
      if {$neighbour ne $inst} {
        lappend neighbours($inst) $neighbour
      }
    }
  }
}
set anchor_x 0.0
set anchor_y 0.0
set anchors 0
foreach inst $movable {
  foreach neighbour $neighbours($inst) {
    if {![info exists new_inst($neighbour)]} {
      lassign [centre $neighbour] x y
      set anchor_x [expr {$anchor_x + $x}]
      set anchor_y [expr {$anchor_y + $y}]
      incr anchors
    }
  }
}
if {$anchors == 0} {
  error "eco1: the new cells share no net with a placed cell"
}
foreach inst $movable {
  set position($inst) [list [expr {$anchor_x / $anchors}] [expr {$anchor_y / $anchors}]]
}
for {set pass 0} {$pass < 40} {incr pass} {
  foreach inst $movable {
    set x 0.0
    set y 0.0
    set count 0
    foreach neighbour $neighbours($inst) {
      if {[info exists new_inst($neighbour)]} {
        lassign $position($neighbour) nx ny
      } else {
        lassign [centre $neighbour] nx ny
      }
      set x [expr {$x + $nx}]
      set y [expr {$y + $ny}]
      incr count
    }
    if {$count} {
      set position($inst) [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $movable {
  lassign $position($inst) x y
  $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y - [[$inst getMaster] getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# clock domains
# Every clock net is traced from its root through buffers and inverters, so that each flop can be
# told by the root of its tree.
set roots {core_clk_root cfg_clk_root rx0_domain_clk rx1_domain_clk u_rx0_capture_clk u_rx0_capture_1_clk
  u_rx1_capture_clk u_rx1_capture_1_clk u_tx_branch_g0_clk u_tx_branch_g0_fall_clk u_tx_branch_g1_clk
  u_tx_branch_g1_fall_clk}
foreach root $roots {
  set net [$block findNet $root]
  if {$net eq "NULL"} {
    error "eco1: no clock net $root"
  }
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clock_root($net) $root
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![info exists clock_root($output)]} {
          lappend pending $output
        }
      }
    }
  }
}
proc domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![info exists ::clock_root($net)]} {
    return ""
  }
  return $::clock_root($net)
}

# clock leaves
# A leaf here is a buffer on the tree that drives flops and nothing else. Before the tree is built
# the roots drive the flops, and the new flops go on the root.
proc mean_position {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
set core_flops {}
set cfg_flops {}
foreach flop $new_flops {
  set clock [dict get $nl_pins([clean [$flop getName]]) CLK]
  switch -glob $clock {
    core_clk* { lappend core_flops $flop }
    cfg_clk* { lappend cfg_flops $flop }
    default { error "eco1: [$flop getName] is clocked by $clock, which the edit does not take" }
  }
}
set leaf_buffers {}
foreach root {core_clk_root cfg_clk_root} flops [list $core_flops $cfg_flops] {
  if {[llength $flops] == 0} continue
  set target [mean_position $flops]
  set best ""
  foreach net [array names clock_root] {
    if {$clock_root($net) ne $root} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]] || [string match u_sram_clk* [$leaf getName]]} continue
    set loads [loads_of $net]
    set ordinary [llength $loads]
    foreach iterm $loads {
      if {![regexp {^SDF[HL]x} [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        set ordinary 0
      }
    }
    if {!$ordinary} continue
    set gap [distance [centre $leaf] $target]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $leaf]
    }
  }
  set name [string map {_root {}} $root]
  if {$best eq ""} {
    set root_net [$block findNet $root]
    foreach iterm [loads_of $root_net] {
      if {![sequential [[$iterm getInst] getMaster]]} {
        error "eco1: $root has a clock tree but no leaf buffer that drives flops only"
      }
    }
    foreach flop $flops {
      [$flop findITerm CLK] connect $root_net
    }
    touch $root_net
    puts "eco1: no clock tree, the [llength $flops] new $name flops hang on $root"
    continue
  }
  set leaf [lindex $best 1]
  set parent [[$leaf findITerm A] getNet]
  set buffer [create_inst [[$leaf getMaster] getName] $prefix${name}_leaf]
  set leaf_net [create_net $prefix${name}_leaf_net]
  $leaf_net setSigType CLOCK
  attach [$buffer findITerm A] $parent
  [$buffer findITerm Y] connect $leaf_net
  foreach flop $flops {
    [$flop findITerm CLK] connect $leaf_net
  }
  set clock_root($leaf_net) $root
  lassign $target x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend leaf_buffers $buffer
  set parent_driver [driver_of $parent]
  puts [format "eco1: leaf %s (%s) for %d %s flops, on %s from %s, copied from leaf %s %.1f um away" \
    [$buffer getName] [[$leaf getMaster] getName] [llength $flops] $name [$parent getName] \
    [expr {$parent_driver eq "NULL" ? "a port" : [[$parent_driver getInst] getName]}] [$leaf getName] \
    [expr {[lindex $best 0] / double($dbu)}]]
}

# legalization
# Every existing cell is locked, so that the legalizer fits the new cells into the free sites.
set locked {}
foreach inst $existing {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $existing {
  if {[list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $before($inst)} {
    puts "eco1: [$inst getName] moved"
    incr moved
  }
}
if {$moved} {
  error "eco1: $moved existing cells moved in legalization"
}
check_placement
set displaced 0.0
foreach inst [concat $movable $leaf_buffers] {
  if {[info exists position($inst)]} {
    set displaced [expr {max($displaced, [distance [centre $inst] $position($inst)])}]
  }
}
puts [format "eco1: %d new cells legalized, no existing cell moved, at most %.1f um from their targets" \
  [expr {[llength $movable] + [llength $leaf_buffers]}] [expr {$displaced / $dbu}]]

# scan chains
proc scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}
# the next flop of a chain, through buffers and inverters, and the net on its SI
proc scan_next {net} {
  set found {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $inst $net]
      }
    } elseif {[regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_next $output]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list [$bterm getName] $net]
    }
  }
  return $found
}
proc trace_chain {chain} {
  set port [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    return ""
  }
  set links {}
  set visited {}
  set previous ""
  set net [$port getNet]
  while {1} {
    set found [scan_next $net]
    if {[llength $found] != 1} {
      error "eco1: scan chain $chain splits or stops after [llength $links] flops"
    }
    lassign [lindex $found 0] next link
    if {[dict exists $visited $next]} {
      error "eco1: scan chain $chain reaches [$next getName] twice"
    }
    dict set visited $next 1
    lappend links [list $previous $next $link]
    if {[string match scan_out* $next]} {
      return $links
    }
    set previous $next
    set net [[$next findITerm QN] getNet]
  }
}
set chains {}
for {set chain 0} {1} {incr chain} {
  set links [trace_chain $chain]
  if {$links eq ""} break
  dict set chains $chain $links
}
if {[dict size $chains] == 0} {
  error "eco1: the database has no scan chain"
}
proc lane_or_capture {inst} {
  return [regexp {^u_(tx_branch|rx[01]_capture)} [domain $inst]]
}

# scan enable of the nearest scan flop
set scan_flops {}
foreach inst $existing {
  if {[scan_flop $inst]} {
    lappend scan_flops [list $inst [centre $inst]]
  }
}
foreach flop $new_flops {
  set here [centre $flop]
  set best ""
  foreach entry $scan_flops {
    lassign $entry other there
    set gap [distance $there $here]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $other]
    }
  }
  set enable [[[lindex $best 1] findITerm SE] getNet]
  if {$enable eq "NULL"} {
    error "eco1: [[lindex $best 1] getName] has no scan enable net"
  }
  attach [$flop findITerm SE] $enable
}

# insertion
# Each run of new flops goes into the link nearest to it whose two flops are rising-edge flops of
# the same tree. The link keeps its last net, hold buffers included, for the first new flop, and the
# last new flop drives the old successor.
set insertions {}
foreach root {core_clk_root cfg_clk_root} flops [list $core_flops $cfg_flops] {
  if {[llength $flops] == 0} continue
  set target [mean_position $flops]
  set best ""
  dict for {chain links} $chains {
    if {$root eq "cfg_clk_root" && $chain != 0} continue
    if {$root eq "core_clk_root"} {
      set clean_chain 1
      foreach link $links {
        set flop [lindex $link 1]
        if {![string match scan_out* $flop] && [lane_or_capture $flop]} {
          set clean_chain 0
          break
        }
      }
      if {!$clean_chain} continue
    }
    foreach link $links {
      lassign $link previous next net
      if {$previous eq "" || [string match scan_out* $next]} continue
      if {![string match SDFH* [[$previous getMaster] getName]] || ![string match SDFH* [[$next getMaster] getName]]} continue
      if {[domain $previous] ne $root || [domain $next] ne $root} continue
      set gap [expr {[distance [centre $previous] $target] + [distance [centre $next] $target]}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $chain $previous $next $net]
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no scan link between two rising-edge flops of $root"
  }
  lassign $best gap chain previous next net
  # nearest-neighbour order from the predecessor
  set order {}
  set here [centre $previous]
  set left $flops
  while {[llength $left]} {
    set nearest ""
    foreach flop $left {
      set step [distance [centre $flop] $here]
      if {$nearest eq "" || $step < [lindex $nearest 0]} {
        set nearest [list $step $flop]
      }
    }
    set flop [lindex $nearest 1]
    lappend order $flop
    set left [lsearch -all -inline -not -exact $left $flop]
    set here [centre $flop]
  }
  set link $net
  foreach flop $order {
    attach [$flop findITerm SI] $link
    set link [[$flop findITerm QN] getNet]
  }
  attach [$next findITerm SI] $link
  dict set insertions $root [list $chain $previous $next [llength $order]]
  puts "eco1: scan chain $chain takes [llength $order] $root flops between [$previous getName] and [$next getName]"
}

# check of the chains
set flops_chained 0
dict for {root insertion} $insertions {
  lassign $insertion chain
  set links [trace_chain $chain]
  foreach link $links {
    lassign $link previous next
    if {$previous eq "" || [string match scan_out* $next]} continue
    if {[info exists new_inst($previous)] || [info exists new_inst($next)]} {
      if {[domain $previous] ne [domain $next]} {
        error "eco1: scan chain $chain links [$previous getName] ([domain $previous]) to [$next getName] ([domain $next])"
      }
    }
    if {[info exists new_inst($next)]} {
      incr flops_chained
    }
  }
  puts "eco1: scan chain $chain now holds [expr {[llength $links] - 1}] flops"
}
if {$flops_chained != [llength $new_flops]} {
  error "eco1: $flops_chained of [llength $new_flops] new flops are on a chain"
}

# supplies
global_connect
foreach inst [concat $movable $leaf_buffers] {
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      [$inst findITerm $supply] connect [$block findNet $supply]
    }
  }
}

write_db $::env(MWD_OUTPUT)

# summary
set touched_existing 0
foreach name [dict keys $::touched_nets] {
  if {[$block findNet $name] ne "NULL"} {
    incr touched_existing
  }
}
puts "eco1: summary"
puts [format "  %-34s %5d" "scan flops added" [llength $new_flops]]
puts [format "  %-34s %5d" "cone gates added" [llength $cone_gates]]
puts [format "  %-34s %5d" "read data gates added" [llength $edit_gates]]
puts [format "  %-34s %5d" "clock leaf buffers added" [llength $leaf_buffers]]
puts [format "  %-34s %5d" "old cone gates removed" [llength $removed]]
puts [format "  %-34s %5d" "nets added" [array size new_net]]
puts [format "  %-34s %5d" "existing nets changed" $touched_existing]
puts [format "  %-34s %5d" "nets removed" $nets_destroyed]
puts "eco1: existing nets changed, to be routed again:"
foreach name [lsort -dictionary [dict keys $::touched_nets]] {
  if {[$block findNet $name] ne "NULL"} {
    puts "  $name"
  }
}
puts "eco1: $::env(MWD_OUTPUT) written in [expr {[clock seconds] - $start}] s"
