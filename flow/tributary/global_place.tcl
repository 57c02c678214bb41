# Tributary global placement
source flow/common/libraries.tcl
read_db $::env(STAGE_DIR)/3_pdn.odb
source flow/common/constraints.tcl

# place the cells
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Stitch the chains now that the flops have their places.
source flow/common/scan.tcl
stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_IN) $::env(SCAN_OUT)

# Stop on any endpoint that the SDC leaves unconstrained.
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained [utl::teeStringEnd]
if {[string trim $unconstrained] ne ""} {
  error "the SDC leaves endpoints unconstrained"
}
report_worst_slack -max
report_tns

write_db $::env(STAGE_DIR)/4_1_global_place.odb
