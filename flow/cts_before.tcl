# Before the tree builder
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# transmit group nets
# The inverter pass of the tree builder reconnects the select inverters on these nets.
foreach net {u_tx_branch_g0_clk u_tx_branch_g0_fall_clk u_tx_branch_g1_clk u_tx_branch_g1_fall_clk} {
  [[ord::get_db_block] findNet $net] setDoNotTouch 0
}

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# flops around them. They come off now and go onto the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  $pin disconnect
  lappend ::sram_clock_pins $pin
}
puts "cts_before: [llength $::sram_clock_pins] SRAM clock pins taken off core_clk"
