# Route stage from the router's saved database: the ECO (flow/eco.tcl) and the rest of ORFS's
# detail_route.tcl after its router call, in a fresh session that reads 5_2_route_router.odb.
# Run by 'make route-resume' when a route stage was stopped after its router had written that
# database (flow/post_detail_route.tcl) and before the stage ended. The router's result must come
# from the same global-routing database and route-stage inputs: route-resume checks the key that
# flow/post_detail_route.tcl writes beside it.
# The ECO's own router call then starts in this fresh session; flow/eco.tcl says what was seen when
# that was tried before.
utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_router.odb 5_1_grt.sdc
source_step_tcl PRE DETAIL_ROUTE
erase_non_stage_variables route
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "5_2_route_router.odb has no global-routing guides; the ECO's incremental global routing needs them"
}
uplevel #0 {source flow/eco.tcl}
check_antennas -report_file $env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
