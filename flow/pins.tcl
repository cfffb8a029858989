# Pin placement of mwd, written out as the pin order
# A position is y on the west and east edges and x on the south edge, in um from the die origin.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ports of a group in bus order
proc group_ports {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  set keyed {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      lappend keyed [list $base $bit $name]
    } else {
      lappend keyed [list $name -1 $name]
    }
  }
  set sorted {}
  foreach entry [lsort -integer -index 1 [lsort -dictionary -index 0 $keyed]] {
    lappend sorted [lindex $entry 2]
  }
  return $sorted
}

# ports of several groups, one after another
proc ordered_ports {groups} {
  set names {}
  foreach patterns $groups {
    foreach name [group_ports $patterns] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# the names with one placed at the middle
proc centred {names middle} {
  set rest [lsearch -all -inline -not -exact $names $middle]
  set half [expr {[llength $rest] / 2}]
  return [concat [lrange $rest 0 [expr {$half - 1}]] [list $middle] [lrange $rest $half end]]
}

# track positions for a run of pins; start is the first pin's coordinate
set ::mwd_pin_rows {}
proc lay_out {edge layer names start pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge eq "south"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
  set step [expr {round($pitch / $track_pitch)}]
  set index 0
  while {[lindex $tracks $index] / double($dbu) < $start} {
    incr index
  }
  foreach name $names {
    if {$index >= [llength $tracks]} {
      error "the $edge edge has no track left on $layer for $name"
    }
    lappend ::mwd_pin_rows [list $name $edge $layer [format %.3f [expr {[lindex $tracks $index] / double($dbu)}]]]
    incr index $step
  }
  return [expr {[lindex $tracks $index] / double($dbu)}]
}

# a run centred on a coordinate
proc lay_out_around {edge layer names middle pitch} {
  set start [expr {$middle - ([llength $names] - 1) * $pitch / 2.0}]
  return [lay_out $edge $layer $names $start $pitch]
}

set middle_y [expr {$die_height / 2.0}]
set wide_pitch 0.192
set dense_pitch 0.144

# west edge: writes above core_clk, reads below
set writes [ordered_ports {{wr_cpl_*} {wr_req_valid wr_req_ready wr_req_last wr_req_tag*} {wr_req_addr*} {wr_req_data*}}]
set reads [ordered_ports {{rd_req_*} {rd_rsp_valid rd_rsp_ready rd_rsp_last rd_rsp_status* rd_rsp_tag*} {rd_rsp_data*}}]
lay_out west M4 {core_clk} $middle_y $wide_pitch
lay_out west M4 $writes [expr {$middle_y + 2 * $wide_pitch}] $wide_pitch
lay_out west M4 [concat {core_rst_n} $reads] [expr {$middle_y - (1 + [llength $reads]) * $wide_pitch - $wide_pitch}] $wide_pitch

# east edge: local port in the middle, mirror group 0 above it and group 1 below
set local [ordered_ports {{lp_wr_valid lp_wr_ready lp_wr_last lp_wr_id*} {lp_wr_addr*} {lp_wr_data*}
                         {lp_cm_*} {lp_rd_*} {lp_rdat_valid lp_rdat_ready lp_rdat_last lp_rdat_id*} {lp_rdat_data*}}]
set local_end [lay_out_around east M4 $local $middle_y $dense_pitch]
set local_start [expr {$middle_y - ([llength $local] - 1) * $dense_pitch / 2.0}]
set gap 4.0
# Each transmit lane takes a row of its own at its pin, so the transmit pins follow the rows
# (0.27 um) as closely as the M4 tracks allow. At 0.192 um the lanes drifted up to 3.4 um from
# their pins across a group, and the pin wires then differed from lane to lane.
set lane_pitch 0.288
foreach group {0 1} {
  set transmit [centred [ordered_ports [list "mtx${group}_data*" "mtx${group}_cmd*" "tx_fwd$group"]] tx_fwd$group]
  set receive [centred [ordered_ports [list "mrx${group}_data*" "mrx${group}_cmd*" "rx_fwd$group"]] rx_fwd$group]
  set span [expr {[llength $transmit] * $lane_pitch + [llength $receive] * $wide_pitch + $gap}]
  if {$group == 0} {
    set start [expr {$local_end + $gap}]
    set next [lay_out east M4 $transmit $start $lane_pitch]
    lay_out east M4 $receive [expr {$next + $gap}] $wide_pitch
  } else {
    set start [expr {$local_start - $gap - $span}]
    set next [lay_out east M4 $receive $start $wide_pitch]
    lay_out east M4 $transmit [expr {$next + $gap}] $lane_pitch
  }
}

# south edge: control port west of the bank 1 row, scan east of it
set control [centred [ordered_ports {{cfg_rst_n} {s_axil_aw*} {s_axil_w*} {s_axil_b*} {cfg_clk} {s_axil_ar*} {s_axil_r*} {irq}}] cfg_clk]
lay_out_around south M5 $control 15.0 $wide_pitch
set scan {test_mode scan_en}
for {set chain 0} {$chain < $::env(MWD_SCAN_CHAINS)} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lay_out_around south M5 $scan 152.0 $wide_pitch

# every port has exactly one place
set placed {}
foreach row $::mwd_pin_rows {
  set name [lindex $row 0]
  if {[dict exists $placed $name]} {
    error "pin $name is placed twice"
  }
  dict set placed $name 1
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$bterm getName]]} {
    error "pin [$bterm getName] has no place in the pin order"
  }
}

# place and record
set length 0.240
set order [open $::env(MWD_PIN_ORDER) w]
puts $order "# generated by flow/pins.tcl"
puts $order "pin,edge,layer,position_um"
foreach row $::mwd_pin_rows {
  lassign $row name edge layer position
  set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
  switch $edge {
    west {
      set location [list [expr {$length / 2}] $position]
      set size [list $length $width]
    }
    east {
      set location [list [expr {$die_width - $length / 2}] $position]
      set size [list $length $width]
    }
    south {
      set location [list $position [expr {$length / 2}]]
      set size [list $width $length]
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  puts $order [join $row ,]
}
close $order
puts "pins: [llength $::mwd_pin_rows] placed, order written to $::env(MWD_PIN_ORDER)"
