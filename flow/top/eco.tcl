# Top ECO on the routed database: the last slew and hold misses that
# sign-off finds on the swapped database (sig-top-2: two pins 15 ps over the
# slew limit at SS, five scan hops 0.6 ps short of hold at FF). The cells are
# edited on the extracted wires of the swap stage, which the swaps left as
# they were, and only the nets of the touched cells are routed again.
source flow/common/libraries.tcl
source flow/common/partition_views.tcl
read_db $::env(STAGE_DIR)/7_1_vt.odb
set stage $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $stage/7_1_vt_routed.spef
read_spef -corner fast $stage/7_1_vt_routed.spef
puts "eco: routed setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# the port groups against the mean of all registers, on the routed wires
source flow/top/clock_trunk.tcl
set record [open $reports/7_2_eco_clock_groups.txt w]
report_port_groups $record "routed, extracted"
close $record

# note each cell's master and place, to find what the ECO touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# Slew: the driver of every pin over the limit less the margin at SS takes
# the next drive strength of its own function and threshold voltage.
set limit [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set drivers {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
    continue
  }
  if {[get_property $pin slew_max] > $limit} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
    }
  }
}
set db [ord::get_db]
set resized 0
dict for {name cell} $drivers {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)x1(_ASAP7_75t_.*)$} $master -> stem flavor]} {
    puts "eco: $name ($master) has no larger twin here"
    continue
  }
  set twin [$db findMaster ${stem}x2${flavor}]
  if {$twin eq "NULL"} {
    puts "eco: no ${stem}x2${flavor} for $name"
    continue
  }
  $inst swapMaster $twin
  incr resized
  puts "eco: $name $master -> [$twin getName]"
}
puts "eco: $resized drivers resized for slew"

# Hold at both corners on the extracted wires, with the kit's hold buffers.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 1
source flow/top/fences.tcl
fence_cells_inside {west_capture east_align}
detailed_placement
check_placement -verbose

# route again the nets of every new, resized or moved cell
set nets {}
set touched 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
    incr touched
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
}
puts "eco: $touched new, resized or moved cells on [dict size $nets] nets"
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/7_2_eco_congestion.rpt
global_connect
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/7_2_eco_drc.rpt -or_seed $::env(ROUTE_SEED) \
  -droute_end_iter $::env(ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1
write_db $stage/7_2_eco.odb
if {![design_is_routed -verbose]} {
  file rename -force $stage/7_2_eco.odb $stage/7_2_eco_open.odb
  error "the ECO route left nets unrouted"
}
