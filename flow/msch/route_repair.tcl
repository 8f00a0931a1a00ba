# setup and hold repair on the global routes
# The flow's own repair at this stage is left out (config.mk), so timing is repaired here alone, without the design
# repair that buffers for crosstalk. The markers of the first route are cleared ahead of the incremental route,
# whose congestion report would else repeat them.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
source $::env(FLOW_SCRIPTS)/padding.tcl
detailed_placement
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt
estimate_parasitics -global_routing
