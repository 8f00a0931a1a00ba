# routing setup
source $::env(FLOW_SCRIPTS)/padding.tcl
source $::env(TRUNK_ROUTING_TCL)
