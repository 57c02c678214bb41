# Partition ECO on the routed database
source flow/common/libraries.tcl
read_db $::env(STAGE_DIR)/7_route.odb
set stage $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]

# time both corners on the extracted routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage/8_eco_routed.spef
read_spef -corner slow $stage/8_eco_routed.spef
read_spef -corner fast $stage/8_eco_routed.spef
puts "eco: routed setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Keep the routed database when it meets both checks with the margin that
# sign-off's own extraction may take back, since a repair routes every net again.
set keep_margin [expr {[info exists ::env(ECO_KEEP_MARGIN)] ? $::env(ECO_KEEP_MARGIN) : 5}]
if {[worst_slack -max] >= $keep_margin && [worst_slack -min] >= $keep_margin} {
  puts "eco: nothing to repair, the routed database is kept"
  write_db $stage/8_eco.odb
  exit
}

# note each cell's master and place, to find what the ECO touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Open the incremental global route before any edit, so that every net the
# ECO adds gets guides; nets added ahead of it were left without (six SRAM
# clock nets in tributary-eco-3).
global_route -start_incremental

# Repair what the extracted timing shows by sizing alone. On the routed
# database the Vt swap and buffer removal moves crashed (signal 11), and
# buffering found no tree in the incremental route (RSZ-0074), both in
# tributary-eco-5.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_vt_swap -skip_crit_vt_swap -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 2
detailed_placement
check_placement -verbose

# Strip every signal wire and route all nets again from their guides. With
# only the touched nets stripped, the router laid every net afresh over the
# old wires (820,000 violations a third of the way into its first pass).
set touched 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
    incr touched
  }
}
puts "eco: $touched new, resized or moved cells"
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt
global_connect

# route every net
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/8_eco_drc.rpt -or_seed $::env(ROUTE_SEED) \
  -droute_end_iter $::env(ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1
write_db $stage/8_eco.odb

# Stop on any net that the router left open, after the database is written.
if {![design_is_routed -verbose]} {
  file rename -force $stage/8_eco.odb $stage/8_eco_open.odb
  error "the ECO route left nets unrouted"
}

# time the result again on its own extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage/8_eco_final.spef
read_spef -corner slow $stage/8_eco_final.spef
read_spef -corner fast $stage/8_eco_final.spef
puts "eco: rerouted setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/8_eco_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/8_eco_hold.txt
