# after global placement: spare cells first, so that the scan stitch chains their flops
source $::env(FLOW_SCRIPTS)/spares.tcl
source $::env(SCAN_STITCH_TCL)
