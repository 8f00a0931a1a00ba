# floorplan steps after the core is laid out
source $::env(FLOW_SCRIPTS)/macro_place.tcl
source $::env(FLOW_SCRIPTS)/pins.tcl
source $::env(FLOW_SCRIPTS)/kept_tracks.tcl
source $::env(FLOW_SCRIPTS)/scan_swap.tcl
