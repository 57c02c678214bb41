# ECO 1 repair on the extracted wires
source flow/common/libraries.tcl
source flow/common/partition_views.tcl
read_db $::env(ECO_ROUTED_DB)
set stage $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
file mkdir $reports
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]

# Time the routed wires at both corners from the extraction stage's
# parasitics. Extracting here would drop the router's patches from the
# database that this stage writes: eco1-3's second route then found 981,528
# violations and broken released nets.
read_spef -corner slow $::env(ECO_ROUTED_SPEF)
read_spef -corner fast $::env(ECO_ROUTED_SPEF)
puts "eco1 repair: routed setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/repair_setup_before.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end > $reports/repair_hold_before.txt

# the ECO's own cells, from the placement stage's record
set eco_cells {}
set source [open $::env(ECO_PLACED_CELLS)]
foreach line [split [string trim [read $source]] "\n"] {
  dict set eco_cells [lindex $line 0] 1
}
close $source

# Keep every released net as it is, and every released cell while setup is
# sized, so that only the ECO's paths are repaired: the released logic
# passed sign-off as it stands.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set eco 0
  foreach iterm [$net getITerms] {
    if {[dict exists $eco_cells [[$iterm getInst] getName]]} {
      set eco 1
      break
    }
  }
  if {!$eco} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
set kept_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}
puts "eco1 repair: [llength $kept_cells] released cells and [llength $kept_nets] released nets kept"

# note each cell's master and place, to find what the repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# setup by sizing the ECO's cells, then hold at both corners with the kit's
# two smaller hold buffers, as in the top's own ECO stage
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal -repair_tns 100
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}

# Released paths that the ECO's route made slower. The router rips up and
# routes again released nets beside the new ones, and in sig-top-eco1-1 a
# released counter path (dsp_reset_n to count[17]) lost 21 ps to two longer
# wires and missed setup by 0.07 ps. The cells of every path still short of
# ECO_VT_MARGIN are swapped to their SLVT twins, as the released flow's VT
# stage does (flow/top/vt_swap.tcl): the twins share footprint and pins, so
# no cell moves and no wire is routed again. A round that takes hold below
# ECO_VT_HOLD_FLOOR, or further below it than it was, is undone.
#
# Paths into the partitions' input pins are held to ECO_VT_PIN_MARGIN
# instead: the partition's Liberty view, which this timing uses, reads them
# about 40 ps more optimistic than the flat timing of both levels. In
# release 1.0 the reset input of u_tributary_n3 had +40.9 ps in the top's
# sign-off and +0.9 ps flat; after eco1-6 it had +35.8 ps and -4.3 ps flat,
# 5 ps lost with no wire of its own changed (flat-eco1-1).
set db [ord::get_db]
set vt_swaps {}
set partition_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == cpr_tributary"] \
  -filter "direction == input"]
puts "eco1 repair: [llength $partition_inputs] partition input pins held to $::env(ECO_VT_PIN_MARGIN) ps"
if {[llength $partition_inputs] == 0} {
  error "eco1 repair: no input pin of a cpr_tributary instance"
}
for {set round 1} {$round <= $::env(ECO_VT_ROUNDS)} {incr round} {
  # Expand each search's paths before the next search and before the first
  # swap: a later search or a swap leaves the paths found before it
  # unreadable (the timer stopped with signal 6 on them in eco1-7's first
  # try).
  set named {}
  set found 0
  foreach search [list \
      [list -slack_max $::env(ECO_VT_MARGIN)] \
      [list -to $partition_inputs -slack_max $::env(ECO_VT_PIN_MARGIN)]] {
    set paths [find_timing_paths -path_delay max -corner slow {*}$search -group_path_count 500 -endpoint_path_count 1]
    incr found [llength $paths]
    foreach path $paths {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} {
          dict set named [get_full_name $cell] $cell
        }
      }
    }
  }
  if {$found == 0} {
    break
  }
  set hold_before [worst_slack -min]
  set round_undo {}
  foreach name [lsort [dict keys $named]] {
    set inst [sta::sta_to_db_inst [dict get $named $name]]
    if {$inst eq "NULL" || $inst eq ""} {
      error "eco1 repair: no instance $name in the database"
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavor] || [string match ICG* $master]} {
      continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} {
      continue
    }
    lappend round_undo $inst [$inst getMaster]
    $inst swapMaster $twin
  }
  if {[worst_slack -min] < $::env(ECO_VT_HOLD_FLOOR) && [worst_slack -min] < $hold_before - 0.5} {
    puts "eco1 repair: VT round $round takes hold to [format %.1f [worst_slack -min]] ps; undone"
    foreach {inst master} $round_undo {
      $inst swapMaster $master
    }
    break
  }
  foreach {inst master} $round_undo {
    dict set vt_swaps [$inst getName] [list [$master getName] [[$inst getMaster] getName]]
  }
  puts "eco1 repair: VT round $round, $found paths within $::env(ECO_VT_MARGIN) ps (partition inputs $::env(ECO_VT_PIN_MARGIN) ps),\
    [expr {[llength $round_undo] / 2}] cells to SLVT, setup [format %.1f [worst_slack -max]] ps"
  if {[llength $round_undo] == 0} {
    break
  }
}
set record [open $reports/vt_swaps.txt w]
dict for {name masters} $vt_swaps {
  puts $record "$name [join $masters { -> }]"
}
close $record
puts "eco1 repair: [dict size $vt_swaps] cells to SLVT twins"

unset_dont_use [get_lib_cells $::env(ECO_HOLD_CELLS)]
set_dont_use [get_lib_cells $::env(ECO_HOLD_BARRED)]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
puts "eco1 repair: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps before routing"

foreach net $kept_nets {
  $net setDoNotTouch 0
}

# legalize the repair's cells with every other cell held
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set held [$inst getName] PLACED
    $inst setPlacementStatus FIRM
  }
}
detailed_placement -max_displacement $::env(ECO_DISPLACEMENT)
check_placement -verbose
dict for {name status} $held {
  [$block findInst $name] setPlacementStatus $status
}

# route again the nets of every new, resized or moved cell
set nets {}
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  # a cell that only took its SLVT twin keeps its wires
  if {[dict exists $vt_swaps [$inst getName]] && [dict exists $before [$inst getName]] \
      && [lrange [dict get $before [$inst getName]] 1 end] eq [lrange $now 1 end] \
      && [lindex [dict get $before [$inst getName]] 0] eq [lindex [dict get $vt_swaps [$inst getName]] 0] \
      && [lindex $now 0] eq [lindex [dict get $vt_swaps [$inst getName]] 1]} {
    continue
  }
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
    lappend touched [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
}
set record [open $reports/repair_cells.txt w]
foreach name $touched {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $record [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $record
puts "eco1 repair: [llength $touched] new, resized or moved cells on [dict size $nets] nets"
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/repair_congestion.rpt
global_connect
write_db $stage/7_2_eco_grt.odb
