# Top hold and setup repair after the tree
source flow/common/libraries.tcl
source flow/common/partition_views.tcl
read_db $::env(STAGE_DIR)/5_1_tree.odb
set reports $::env(REPORT_DIR)

# Read the SDC once, in a session of its own. Repaired in the tree's own
# session, after the delay buffers had moved the mean arrival that the port
# budgets count from, hold repair gave each equalizer input five or six
# buffers where a fresh session of the same database asks for two
# (7,103 hold buffers in topdev-flow-6).
set ::clock_tree_built 1
source flow/common/constraints.tcl
source flow/top/clock_rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -min

# Repair hold at both corners, then setup. The kit's hold buffers (HB*xp67),
# which the platform's *xp* pattern bars, give several times a buffer's delay
# for their area, so the spine's hold takes fewer cells.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
set hold_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set hold_before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 40
set hold_new {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $hold_before [$inst getName]] && [string match hold* [$inst getName]]} {
    lappend hold_new [$inst getName]
  }
}
puts "cts: [llength $hold_new] hold buffers"
source flow/top/fences.tcl
fence_port_paths {eq_*} west_capture
fence_port_paths {fec_*} east_align
move_hold_buffers_to_loads $hold_new
# Buffer removal took out repeaters of the long spine hops and left their
# wires bare (top-flow-12), so setup repair only sizes and adds.
repair_timing -setup -repair_tns 100 -skip_buffer_removal
fence_cells_inside {west_capture east_align}
detailed_placement -max_displacement {200 100}
optimize_mirroring
check_placement -verbose
global_connect
write_db $::env(STAGE_DIR)/5_cts.odb

# clock tree timing with placement parasitics
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/5_cts_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/5_cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/5_cts_hold.txt
