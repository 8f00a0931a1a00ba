# routing setup
# The layer capacities are set again here, because the flow reads them only at the floorplan.
source $::env(FLOW_SCRIPTS)/padding.tcl
source $::env(FASTROUTE_TCL)
source $::env(TRUNK_ROUTING_TCL)
