# Tributary placement
source flow/common/libraries.tcl
read_db $::env(STAGE_DIR)/4_1_global_place.odb
source flow/common/constraints.tcl
estimate_parasitics -placement

# buffer the ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design

# repair setup at the slow corner
repair_timing -setup -repair_tns 100

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# placed timing at the slow corner with ideal clocks
estimate_parasitics -placement
set reports $::env(REPORT_DIR)
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/4_place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/4_place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.txt

write_db $::env(STAGE_DIR)/4_place.odb
