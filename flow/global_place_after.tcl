# After global placement: east edge cells, clock lane loads and clock structure, then the scan chains
source $::env(FLOW_SCRIPTS)/east_edge.tcl
source $::env(FLOW_SCRIPTS)/lane_loads.tcl
source $::env(FLOW_SCRIPTS)/clock_structure.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# transmit lane cells held
# Repair must not resize one lane's flops or the gates in front of them, since every lane has to
# match its forwarded clock. They are held only now, because the scan chains connect to them.
foreach inst $::transmit_lane_cells {
  $inst setDoNotTouch 1
}
