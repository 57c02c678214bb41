# Top threshold-voltage swap on the routed database: the partition's stage
# (flow/tributary/vt_swap.tcl) with the partition's timing views loaded.
source flow/common/libraries.tcl
source flow/common/partition_views.tcl
read_db $::env(STAGE_DIR)/7_route.odb
set stage $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]

# Time both corners on the extracted routed wires. The extraction runs in a
# session of its own (VT_EXTRACT_ONLY): after an extraction in the same
# session, expanding a timing path crashed the timer (signal 6 in
# top-flow-15), while the same paths read back from the SPEF expand cleanly.
if {[info exists ::env(VT_EXTRACT_ONLY)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $stage/7_1_vt_routed.spef
  exit
}
read_spef -corner slow $stage/7_1_vt_routed.spef
read_spef -corner fast $stage/7_1_vt_routed.spef
puts "vt swap: routed setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Swap the cells and flip-flops of every path short of the margin to their
# SLVT twin. The twins share footprint and pins, so the routed wires stay as
# they are. A sizing ECO that routes every net again gave its gain back (tributary-eco-4
# lost 10 ps, tributary-eco-6 31 ps), because the lane loops' nets took
# other detours.
set db [ord::get_db]
set swaps {}
set swapped 0
for {set round 1} {$round <= $::env(VT_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $::env(VT_MARGIN) \
    -group_path_count 500 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set round_swaps 0
  set round_undo {}
  set hold_before [worst_slack -min]
  # Gather every path's cells before the first swap: a swap rebuilds the
  # cell's timing arcs, and expanding a path found before it crashed the
  # timer (signal 6 in top-flow-15).
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        lappend cells $cell
      }
    }
  }
  foreach cell $cells {
    if {1} {
      # The database keeps the brackets of flattened names escaped and the
      # timer does not: looked up by the timer's name, every flip-flop of the
      # lanes was skipped (tributary-vt-1 left both flip-flops of its last
      # path LVT).
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || $inst eq ""} {
        error "vt swap: no instance [get_full_name $cell] in the database"
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavor]} {
        continue
      }
      if {[string match ICG* $master]} {
        continue
      }
      set twin [$db findMaster ${stem}SL]
      if {$twin eq "NULL"} {
        continue
      }
      lappend round_undo $inst [$inst getMaster]
      $inst swapMaster $twin
      dict set swaps [$inst getName] [$twin getName]
      incr round_swaps
    }
  }
  # A faster flip-flop shortens the hold paths that start from it: undo a
  # round that takes hold below its floor, or further below it than it was,
  # and stop there.
  if {[worst_slack -min] < $::env(VT_HOLD_FLOOR) && [worst_slack -min] < $hold_before - 0.5} {
    puts "vt swap: round $round takes hold to [format %.1f [worst_slack -min]] ps, below $::env(VT_HOLD_FLOOR) ps; undone"
    foreach {inst master} $round_undo {
      $inst swapMaster $master
      dict unset swaps [$inst getName]
    }
    break
  }
  incr swapped $round_swaps
  puts "vt swap: round $round, [llength $paths] paths within $::env(VT_MARGIN) ps, $round_swaps cells to SLVT, setup [format %.1f [worst_slack -max]] ps"
  if {$round_swaps == 0} {
    break
  }
}
puts "vt swap: $swapped cells to SLVT, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Hold on the routed wires: slow the cells of each path short of hold at FF
# (its launching flip-flop and its data cells, not the capturing flip-flop,
# whose hold time would grow) from LVT or SLVT to their RVT twin, where the
# cell's own setup paths leave VT_SETUP_ROOM. The twins share footprint and
# pins, so no wire changes. A round that costs setup is undone.
proc setup_room {cell} {
  set room 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    foreach path [find_timing_paths -path_delay max -corner slow -through $pin -group_path_count 1] {
      set room [expr {min($room, [get_property $path slack])}]
    }
  }
  return $room
}
set slowed 0
for {set round 1} {$round <= $::env(VT_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay min -corner fast -slack_max $::env(VT_HOLD_TARGET) \
    -group_path_count 500 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set setup_before [worst_slack -max]
  set round_undo {}
  # expand every path before another search runs, then weigh each cell
  set found {}
  foreach path $paths {
    foreach point [lrange [get_property $path points] 0 end-1] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        lappend found $cell
      }
    }
  }
  # distinct cells in the order of their names, not of their handles, whose
  # names hold their addresses and change from one session to the next
  set named {}
  foreach cell $found {
    dict set named [get_full_name $cell] $cell
  }
  set cells {}
  foreach cell [lmap name [lsort [dict keys $named]] {dict get $named $name}] {
    if {[setup_room $cell] >= $::env(VT_SETUP_ROOM)} {
      lappend cells $cell
    }
  }
  foreach cell $cells {
    if {1} {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || $inst eq ""} {
        error "vt swap: no instance [get_full_name $cell] in the database"
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavor] || [string match ICG* $master]} {
        continue
      }
      set twin [$db findMaster ${stem}R]
      if {$twin eq "NULL"} {
        continue
      }
      lappend round_undo $inst [$inst getMaster]
      $inst swapMaster $twin
      dict set swaps [$inst getName] [$twin getName]
    }
  }
  if {[llength $round_undo] == 0} {
    break
  }
  if {[worst_slack -max] < $setup_before - 0.5} {
    puts "vt swap: hold round $round takes setup to [format %.1f [worst_slack -max]] ps; undone"
    foreach {inst master} $round_undo {
      $inst swapMaster $master
      dict set swaps [$inst getName] [$master getName]
    }
    break
  }
  incr slowed [expr {[llength $round_undo] / 2}]
  puts "vt swap: hold round $round, [llength $paths] paths within $::env(VT_HOLD_TARGET) ps, [expr {[llength $round_undo] / 2}] cells to RVT, hold [format %.1f [worst_slack -min]] ps"
}
puts "vt swap: $slowed cells to RVT for hold, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/7_1_vt_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/7_1_vt_hold.txt
# Write the swaps for a session of their own to apply: extract_parasitics
# drops the router's patches, so a database written here would lose them
# (22,385 M2 minimum-area markers in sig-tributary-3).
set list [open $stage/7_1_vt_swaps.txt w]
dict for {name master} $swaps {
  puts $list [list $name $master]
}
close $list
