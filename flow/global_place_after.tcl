# After global placement: east edge cells, clock lane loads and clock structure, then the scan chains
source $::env(FLOW_SCRIPTS)/east_edge.tcl
source $::env(FLOW_SCRIPTS)/lane_loads.tcl
source $::env(FLOW_SCRIPTS)/clock_structure.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

