# Timing view
# Load one corner alone, because with both loaded the fast view gets the slow
# corner's clock-to-output.
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]
set nldm $::env(PLATFORM_DIR)/lib/NLDM
define_corners $corner
foreach vt $::env(FLOW_VT) {
  read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner $corner $lib
}

read_db $::env(PARTITION_DB)
set routed [expr {$::env(PARTITION_SPEF) ne ""}]
set tree $::env(PARTITION_TREE)
if {$tree} {
  set ::clock_tree_built 1
}

# Ignore the SDC's driving cells, because write_timing_model would count them into every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  puts "timing model: set_driving_cell left out"
}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# The built tree once the partition has one, with extracted parasitics once
# it is routed and global-route estimates before, so that the top can start
# from a globally routed partition.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$tree} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  read_spef $::env(PARTITION_SPEF)
} elseif {$tree} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set design [[ord::get_db_block] getName]
write_timing_model -scene $corner -library_name ${design}_$corner $::env(TIMING_MODEL)
puts "timing model: $::env(TIMING_MODEL)"
