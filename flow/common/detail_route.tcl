# Detailed route
source flow/common/libraries.tcl
read_db $::env(STAGE_DIR)/6_grt.odb
if {![grt::have_routes]} {
  error "6_grt.odb holds no global routes"
}
set reports $::env(REPORT_DIR)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/7_route_drc.rpt -output_maze $reports/7_route_maze.log \
  -or_seed $::env(ROUTE_SEED) -droute_end_iter $::env(ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1

# Stop on anything the router left open.
if {![design_is_routed]} {
  error "detailed route left nets unrouted"
}
write_db $::env(STAGE_DIR)/7_route.odb
