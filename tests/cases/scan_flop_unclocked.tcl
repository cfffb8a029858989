# Chain 21 stays whole in the database, but its middle flop loses its clock, so the chain cannot shift
set flops [dict get [trace_chain 21] flops]
set stuck [lindex $flops [expr {[llength $flops] / 2}]]
puts "case: CLK of [clean [$stuck getName]] disconnected, flop [expr {[llength $flops] / 2 + 1}] of chain 21"
[$stuck findITerm CLK] disconnect
