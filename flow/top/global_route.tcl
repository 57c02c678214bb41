# Top global route: the partition's stage (flow/common/global_route.tcl)
# with setup repair that only sizes and adds, because buffer removal took out
# repeaters of the long spine hops and left their wires bare (top-flow-12),
# and with the wire length capped in design repair.
source flow/common/libraries.tcl
source flow/common/partition_views.tcl
read_db $::env(STAGE_DIR)/5_cts.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
set reports $::env(REPORT_DIR)

# route with the platform's margins, plus more on M2 under the pins
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)
pin_access
global_route -congestion_report_file $reports/6_grt_congestion.rpt -verbose

# repair with global-route parasitics, then route the changed nets again
estimate_parasitics -global_routing
report_worst_slack -max
# Cap wire length as at placement, since a scan hop from a partition's
# scan output was left at 496 ps of slew (top-flow-13).
repair_design -max_wire_length 150 -slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 20
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_grt_congestion_repair.rpt
check_placement -verbose
global_connect
write_db $::env(STAGE_DIR)/6_grt.odb

# global-route timing
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_grt_electrical.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/6_grt_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/6_grt_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/6_grt_hold.txt

# the port groups against the mean of all registers, on global-route wires
source flow/top/clock_trunk.tcl
set record [open $reports/6_grt_clock_groups.txt w]
report_port_groups $record "global route"
close $record
