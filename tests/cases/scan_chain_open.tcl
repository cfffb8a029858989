# Chain 9 is cut open: the middle flop loses its scan input
set flops [dict get [trace_chain 9] flops]
set cut [lindex $flops [expr {[llength $flops] / 2}]]
puts "case: SI of [clean [$cut getName]] disconnected, flop [expr {[llength $flops] / 2 + 1}] of chain 9"
[$cut findITerm SI] disconnect
