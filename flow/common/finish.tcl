# Fill, final database and reports
source flow/common/libraries.tcl
source flow/common/partition_views.tcl
read_db $::env(STAGE_DIR)/$::env(ROUTED_STAGE).odb
set stage $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)

# fill the rows, decap first
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Write the database and the DEF before extraction, which drops the router's patches.
write_db $stage/final.odb
write_def $stage/final.def
write_verilog $stage/final.v
write_verilog -include_pwr_gnd $stage/final_pg.v

# extracted timing, setup at the slow corner and hold at both
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage/final.spef

# Read the SPEF back for each corner. With the extraction's own annotation
# the partition's report read +44 ps of setup where sign-off read -18 ps.
read_spef -corner slow $stage/final.spef
read_spef -corner fast $stage/final.spef
report_worst_slack -max
report_tns
report_worst_slack -min

report_clock_skew
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/final_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/final_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/final_hold.txt
