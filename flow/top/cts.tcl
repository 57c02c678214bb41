# Top clock tree
source flow/common/libraries.tcl
source flow/common/partition_views.tcl
read_db $::env(STAGE_DIR)/4_place.odb
source flow/common/constraints.tcl

# Build the trunk and the register trees. The partitions are macro sinks,
# balanced by the insertion delay that their timing views give.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
detailed_placement

# Read the SDC again with the tree in place, so that the port budgets count
# from the registers' mean arrival.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source flow/common/constraints.tcl
estimate_parasitics -placement

# clock latency with the partitions' internal insertion
report_clock_latency -include_internal_latency
report_clock_skew

# repair hold at both corners, then setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 40
repair_timing -setup -repair_tns 100
source flow/top/fences.tcl
fence_port_paths {eq_*} west_capture
fence_port_paths {fec_*} east_align
detailed_placement -max_displacement {200 100}
optimize_mirroring
check_placement -verbose
global_connect
write_db $::env(STAGE_DIR)/5_cts.odb

# clock tree timing with placement parasitics
estimate_parasitics -placement
set reports $::env(REPORT_DIR)
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/5_cts_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/5_cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/5_cts_hold.txt
