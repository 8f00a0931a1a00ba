# setup and hold repair on the global routes
# The flow's own repair at this stage is left out (config.mk), so timing is repaired here alone, without the design
# repair that buffers for crosstalk. The markers of the first route are cleared ahead of the incremental route,
# whose congestion report would else repeat them.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
# Where a variant sets TOP_HOLD_SETUP_MARGIN, a hold-only pass follows that may spend setup slack down to it: the
# partitions' cmd_ready paths have too little setup slack at SS for a hold buffer within SETUP_SLACK_MARGIN, so the
# pass above leaves their hold short.
if {[info exists ::env(TOP_HOLD_SETUP_MARGIN)]} {
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(TOP_HOLD_SETUP_MARGIN) \
    -verbose
}
source $::env(FLOW_SCRIPTS)/padding.tcl
detailed_placement
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt
estimate_parasitics -global_routing
