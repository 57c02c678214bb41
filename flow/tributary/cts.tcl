# Tributary clock tree
source flow/common/libraries.tcl
read_db $::env(STAGE_DIR)/4_place.odb
source flow/common/constraints.tcl
source flow/common/clock_tree.tcl
set block [ord::get_db_block]

# Take the SRAMs off the clock before the tree is built. The tree builder
# gives macros a tree of their own, which clocks them well ahead of the
# registers that feed them; they join the register tree afterwards.
set srams [detach_macro_clocks $block $::env(SRAM_MASTER)]

# build the tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# Hang each SRAM on the nearest leaf of its clock, through a buffer of its
# own at the leaf buffers' level, and move the registers left on branching
# nets down to a leaf.
lower_branch_sinks $block
attach_macro_clocks $block $srams
buffer_macro_clocks $block $::env(SRAM_MASTER) $::env(SRAM_CLOCK_BUFFER)
detailed_placement

# Read the SDC again with the tree in place, so that the port budgets count
# from the registers' mean arrival.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source flow/common/constraints.tcl
estimate_parasitics -placement
report_clock_skew

# repair hold at both corners, then setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 20
repair_timing -setup -repair_tns 100
detailed_placement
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
