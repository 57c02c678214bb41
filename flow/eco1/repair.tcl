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
