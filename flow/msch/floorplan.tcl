# floorplan steps after the core is laid out
# The scan swap makes the flops anew, so it comes before the regions take the flops by name.
source $::env(TOP_SCRIPTS)/partitions.tcl
source $::env(TOP_SCRIPTS)/pins.tcl
source $::env(FLOW_SCRIPTS)/scan_swap.tcl
source $::env(TOP_SCRIPTS)/regions.tcl
source $::env(TOP_SCRIPTS)/kept_tracks.tcl
