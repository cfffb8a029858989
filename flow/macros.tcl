# SRAM placement of mwd, each macro found by its master and its RTL path

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# the one instance of a master whose name matches, with the netlist's escapes taken out
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# place with the lower left corner at x y (um)
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

# pin channels between facing macros keep the global placer away
proc keep_channel {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                  [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

# bank rows
set row_start 30.0
set pin_channel 9.0
set back_gap 3.0
set data_width 16.72
set check_width 8.36
set sram_height 42.0

foreach bank {0 1} {
  if {$bank == 0} {
    set y [expr {$core_top - $sram_height}]
    set pins_east MY
    set pins_west R0
  } else {
    set y $core_bottom
    set pins_east R180
    set pins_west MX
  }
  set x $row_start
  foreach pair {{0 1} {2 3}} {
    lassign $pair left right
    put_macro [find_macro fakeram_256x64 "*g_word\\\[$left\\\]*u_bank${bank}_data*"] $x $y $pins_east
    set channel_left [expr {$x + $data_width}]
    set x [expr {$channel_left + $pin_channel}]
    keep_channel $channel_left $y $x [expr {$y + $sram_height}]
    put_macro [find_macro fakeram_256x64 "*g_word\\\[$right\\\]*u_bank${bank}_data*"] $x $y $pins_west
    set x [expr {$x + $data_width + $back_gap}]
  }
  set channel_left [expr {$x - $back_gap}]
  set x [expr {$channel_left + $pin_channel}]
  keep_channel $channel_left $y $x [expr {$y + $sram_height}]
  put_macro [find_macro fakeram7_256x32 "*u_bank${bank}_check*"] $x $y $pins_west
}

# centre band
set header_x [expr {$core_left + 48.0}]
put_macro [find_macro fakeram_256x64 "*u_header*"] $header_x [expr {$core_middle - $sram_height / 2}] R0
set scoreboard_x [expr {$core_left + 100.0}]
set scoreboard_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    lappend scoreboard_macros $inst
  }
}
if {[llength $scoreboard_macros] != 2} {
  error "expected two read scoreboard macros, found [llength $scoreboard_macros]"
}
set scoreboard_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $scoreboard_macros]
put_macro [lindex $scoreboard_macros 0] $scoreboard_x [expr {$core_middle + 4.0}] R0
put_macro [lindex $scoreboard_macros 1] $scoreboard_x [expr {$core_middle - 10.0}] R0
