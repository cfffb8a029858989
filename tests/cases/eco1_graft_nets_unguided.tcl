# Bad input for the closing check of flow/eco1_repair.tcl (every net of two or more pins has a wire or
# a guide): the session runs as it stood in run r16 before aaf046b, without the global route of the
# nets that lost their wires, so the incremental router gives the graft's nets no guides. The check
# must stop the session before it writes a database.
rename global_route ::case_global_route
proc global_route {args} {
  if {[llength $args] == 0} {
    puts "case: the global route of the nets without wires is left out"
    return
  }
  ::case_global_route {*}$args
}
source $::env(MWD_CASE_SCRIPT)
