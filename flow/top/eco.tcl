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

# note each cell's master and place, to find what the ECO touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# Trim the port groups' clock. Sign-off holds every port register within
# 44.4 ps of the mean arrival of all registers; on the routed wires of
# top-flow-17 the east alignment registers came out 7 ps earlier against
# that mean than the tree stage's estimate (least -46.7 ps at SS here, where
# the flow's derated figures run about 5% above sign-off's). A group whose
# earliest register lies more than ECO_PORT_WINDOW ahead of the mean at SS
# gets one more delay buffer ahead of its tap, as long as its latest
# register stays within the window; one buffer at a time, the worst group
# first, since each one moves the mean too. The new cells are legalized and
# their nets routed with the ECO's other cells.
set window $::env(ECO_PORT_WINDOW)
set step_names {}
foreach inst [$block getInsts] {
  if {[regexp {^dsp_clk_tap_.+_delay_\d+$} [$inst getName]] && [llength $step_names] < 50} {
    lappend step_names [$inst getName]
  }
}
set steps {}
foreach name $step_names {
  lappend steps [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}
set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
puts [format "eco: a delay buffer takes %.1f ps at SS" $step]
set trims 0
for {set round 1} {$round <= $::env(ECO_TRIM_ROUNDS)} {incr round} {
  lassign [group_offsets [tap_groups] arrival_max_rise] mean count offsets
  set worst ""
  foreach name {west_capture east_align port_registers} {
    lassign [dict get $offsets $name] least average most
    if {$least < -$window && $most + $step < $window && ($worst eq "" || $least < $worst_least)} {
      set worst $name
      set worst_least $least
    }
  }
  if {$worst eq ""} {
    break
  }
  set tap [$block findInst dsp_clk_tap_$worst]
  set input [$tap findITerm A]
  set net [$input getNet]
  $input disconnect
  lassign [$tap getLocation] x y
  set name dsp_clk_tap_${worst}_delay_trim_$round
  set net [clock_buffer $block $::env(DELAY_BUFFER) $name $net [expr {[um $x] - 1.0}] [um $y]]
  $input connect $net
  incr trims
  puts [format "eco: %s earliest %.1f ps against the mean at SS, one delay buffer more (%s)" $worst $worst_least $name]
}
report_port_groups $record "after $trims trim buffers, new nets unextracted"
close $record

# input hold against the register that sign-off takes as the reference, once
# the trims have moved the clock
source flow/top/reference.tcl
match_signoff_input_hold dsp_clk fast [get_ports {eq_valid[*] eq_data[*] scan_in[0] scan_in[1] scan_in[2]
  scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
puts "eco: hold [format %.1f [worst_slack -min]] ps against sign-off's reference register"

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

# Setup on the extracted wires by sizing only: the scan-in hop from its pin
# to u_tributary_s2 was 2.3 ps short after the swap stage (top-flow-17), and
# flat timing, which times the partition's own path behind its pin, found it
# 8 ps shorter than the flow does through the partition's view and 18 ps
# shorter than sign-off does (flat-sig4): the margin covers both, and the
# routing of the new nets.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal -repair_tns 100

# Hold at both corners on the extracted wires, with the kit's two smaller
# hold buffers and a setup margin: the new nets have no parasitics until they
# are routed, and an HB4xp67 (150 ps at SS) put in front of an equalizer
# input that already had one took its setup to -37.6 ps once routed
# (top-eco-3).
unset_dont_use [get_lib_cells $::env(ECO_HOLD_CELLS)]
set_dont_use [get_lib_cells $::env(ECO_HOLD_BARRED)]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) \
  -max_buffer_percent $::env(ECO_HOLD_BUFFERS)
puts "eco: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps before routing"
source flow/top/fences.tcl
fence_cells_inside {west_capture east_align}
detailed_placement -max_displacement $::env(ECO_DISPLACEMENT)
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
# The detailed route runs in a session of its own (flow/top/eco_route.tcl),
# which the makefile can start again: see there.
write_db $stage/7_2_eco_grt.odb
