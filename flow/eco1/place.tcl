# ECO 1 placement, scan and global route
source flow/common/libraries.tcl
source flow/common/partition_views.tcl
read_db $::env(ECO_NETLIST_DB)
set stage $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $reports

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc is_placed {inst} {
  return [expr {[lsearch -exact {NONE UNPLACED} [$inst getPlacementStatus]] < 0}]
}

# nets that the netlist stage created or rewired
set touched_nets {}
set source [open $::env(ECO_TOUCHED_NETS)]
foreach name [split [string trim [read $source]] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco1 place: the netlist record names $name, which the database does not hold"
  }
  dict set touched_nets $name $net
}
close $source

# find the new cells
set new_cells {}
foreach inst [$block getInsts] {
  if {![is_placed $inst]} {
    lappend new_cells $inst
  }
}
puts "eco1 place: [llength $new_cells] new cells, [dict size $touched_nets] nets rewired by the netlist stage"
if {[llength $new_cells] == 0} {
  error "eco1 place: the netlist stage added no cell"
}

# Take the fill out, so that the new cells find room. Fill is placed again
# in the finishing stage.
remove_fillers

# Lock every released cell where it stands, keeping its status to restore.
set released_status {}
foreach inst [$block getInsts] {
  if {[is_placed $inst]} {
    dict set released_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
}

# Anchor each new flip-flop among the other sinks of its clock net, which
# the netlist stage took from a register that it feeds or is fed by.
proc sink_centroid {net skip} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || ![is_placed $inst] || ![[$inst getMaster] isSequential]} {
      continue
    }
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + [um $x]}]
    set sum_y [expr {$sum_y + [um $y]}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set seeded {}
set anchored {}
foreach inst $new_cells {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "eco1 place: [$inst getName] has no clock"
  }
  set anchor [sink_centroid $clock $inst]
  if {$anchor eq ""} {
    error "eco1 place: no placed register on the clock net [$clock getName] of [$inst getName]"
  }
  dict set seeded [$inst getName] $anchor
}
puts "eco1 place: [dict size $seeded] new flip-flops anchored beside their clock nets' registers"

# Seed each new gate at the mean of the pins that it connects, a few rounds
# so that gates between new cells settle between their neighbors. Clock,
# scan enable and supply nets are left out.
proc pin_mean {inst seeded} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[lsearch -exact {CLK SE SI} [[$iterm getMTerm] getName]] >= 0} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbor [$other getInst]
      if {$neighbor eq $inst} {
        continue
      }
      if {[is_placed $neighbor]} {
        lassign [$other getAvgXY] found x y
        set point [list [um $x] [um $y]]
      } elseif {[dict exists $seeded [$neighbor getName]]} {
        set point [dict get $seeded [$neighbor getName]]
      } else {
        continue
      }
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A gate whose output drives only placed released cells is put beside them
# instead: the gates at the stations' D inputs belong at their registers,
# whose data inputs arrive through the spine's repeaters already, and a gate
# halfway to the station copy would add two long wires to a short path.
proc load_mean {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set load [$other getInst]
      if {$load eq $inst} {
        continue
      }
      if {![is_placed $load]} {
        return {}
      }
      lassign [$load getLocation] x y
      set sum_x [expr {$sum_x + [um $x]}]
      set sum_y [expr {$sum_y + [um $y]}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A port buffer that the netlist stage added stands at its port, as the
# released flow's input buffers do.
proc port_point {inst} {
  set iterm [$inst findITerm A]
  if {![string match eco1_input_* [$inst getName]] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return {}
  }
  foreach bterm [[$iterm getNet] getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  error "eco1 place: the port buffer [$inst getName] has no port"
}

set at_ports 0
foreach inst $new_cells {
  set point [port_point $inst]
  if {$point ne ""} {
    dict set seeded [$inst getName] $point
    dict set anchored [$inst getName] 1
    incr at_ports
  }
}
puts "eco1 place: $at_ports port buffers at their ports"

set beside_loads 0
foreach inst $new_cells {
  if {[[$inst getMaster] isSequential] || [dict exists $anchored [$inst getName]]} {
    continue
  }
  set point [load_mean $inst]
  if {$point ne ""} {
    dict set seeded [$inst getName] $point
    dict set anchored [$inst getName] 1
    incr beside_loads
  }
}
puts "eco1 place: $beside_loads new gates beside their released loads"
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    if {[[$inst getMaster] isSequential] || [dict exists $anchored [$inst getName]]} {
      continue
    }
    set point [pin_mean $inst $seeded]
    if {$point ne ""} {
      dict set seeded [$inst getName] $point
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $seeded [$inst getName]]} {
    error "eco1 place: [$inst getName] connects to nothing placed"
  }
  lassign [dict get $seeded [$inst getName]] x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}

# Track the routing of every net that changes from here on. The incremental
# router takes only a placed design, and the netlist stage ran in a session
# of its own, so each of its nets is reconnected once here to be marked.
global_route -start_incremental
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}

# The pins and ports on a net that carry a scan chain on: scan inputs of
# flip-flops and partitions, scan outputs, and buffers whose loads carry
# only the chain (hold buffers on scan hops).
proc scan_successors {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || [[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend terms $iterm
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          set output [$other getNet]
        }
      }
      if {$output ne "" && $output ne "NULL"} {
        set onward [scan_successors $output]
        set loads [expr {[llength [$output getITerms]] - 1 + [llength [$output getBTerms]]}]
        if {[llength $onward] > 0 && [llength $onward] == $loads} {
          lappend terms $iterm
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend terms $bterm
    }
  }
  return $terms
}

# Stitch each new scan flip-flop into the chain of a register on its own
# clock net, right behind that register: the register's scan successor
# moves behind the new flip-flop. The nearest register with one successor
# is taken, so each new flip-flop joins the chain that already runs through
# its clock leaf (chain 8 for fab_clk).
set stitched 0
foreach inst $new_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock [[$inst findITerm CLK] getNet]
  set candidates {}
  foreach iterm [$clock getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [dict exists $new_names [$other getName]] || ![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    lassign [$other getLocation] ox oy
    lappend candidates [list $other [expr {abs($ox - $x) + abs($oy - $y)}]]
  }
  set best ""
  foreach candidate [lsort -integer -index 1 $candidates] {
    set other [lindex $candidate 0]
    set successors [scan_successors [[$other findITerm QN] getNet]]
    if {[llength $successors] == 1} {
      set best $other
      break
    }
  }
  if {$best eq ""} {
    error "eco1 place: no scan register with one successor on the clock net of [$inst getName]"
  }
  set previous [[$best findITerm QN] getNet]
  set own [[$inst findITerm QN] getNet]
  set successor [lindex $successors 0]
  $successor disconnect
  $successor connect $own
  [$inst findITerm SI] connect $previous
  set enable [[$best findITerm SE] getNet]
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect $enable
  dict set touched_nets [$own getName] $own
  dict set touched_nets [$previous getName] $previous
  dict set touched_nets [$enable getName] $enable
  puts "eco1 place: [$inst getName] stitched behind [$best getName]"
  incr stitched
}
puts "eco1 place: $stitched new scan flip-flops stitched"

# Repair the new nets' slew, capacitance and length, and the new paths'
# setup and hold, on placement estimates. Every released cell and net is
# kept as it is, so only the ECO's own logic changes; the routed repair
# stage then finds little or nothing left.
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched_nets [$net getName]]} {
    continue
  }
  set fresh 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      set fresh 1
      break
    }
  }
  if {!$fresh} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
puts "eco1 place: [llength $kept_nets] released nets kept"
estimate_parasitics -placement
repair_design -max_wire_length $::env(ECO_MAX_WIRE) -slew_margin 20 -cap_margin 20

# Size only the new cells for setup: the released ones are held while it runs.
set kept_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $released_status [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal -repair_tns 100
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
unset_dont_use [get_lib_cells $::env(ECO_HOLD_CELLS)]
set_dont_use [get_lib_cells $::env(ECO_HOLD_BARRED)]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
puts "eco1 place: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps on placement estimates"
foreach net $kept_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![dict exists $released_status [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
    lappend new_cells $inst
    dict set new_names [$inst getName] 1
  }
}

# legalize the new cells only
detailed_placement -max_displacement $::env(ECO_DISPLACEMENT)
check_placement -verbose
foreach inst [$block getInsts] {
  if {[dict exists $released_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $released_status [$inst getName]]
  }
}

# record the new cells
set record [open $reports/place_cells.txt w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $record [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
close $record

# route again every net of a new cell and every rewired net
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set record [open $reports/place_nets.txt w]
puts $record [join [lsort [dict keys $touched_nets]] "\n"]
close $record
puts "eco1 place: [llength $new_cells] new cells, [dict size $touched_nets] nets to route"
global_route -end_incremental -congestion_report_file $reports/place_congestion.rpt

# Guide the touched nets that the incremental router left without guides:
# nets that had a single pin when it started (ahb_wdata[31:24], unread in
# release 1.0) and some nets inside one routing cell (eco1-2 left 241 nets
# unrouted this way). Each gets the box of its pins, widened by a micron, on
# every layer from M1 to the top routing layer, so that the detailed router
# routes it.
set tech [ord::get_db_tech]
set guide_layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  lappend guide_layers [$tech findLayer $name]
}
set margin [dbu 1.0]
set guided 0
dict for {name net} $touched_nets {
  if {[$net isSpecial] || [llength [$net getGuides]] > 0} {
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {[llength $boxes] < 2} {
    continue
  }
  set x0 ""
  foreach box $boxes {
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set area [odb::new_Rect [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  for {set index 0} {$index < [llength $guide_layers]} {incr index} {
    set layer [lindex $guide_layers $index]
    set above [lindex $guide_layers [expr {min($index + 1, [llength $guide_layers] - 1)}]]
    odb::dbGuide_create $net $layer $above $area 0
  }
  incr guided
}
puts "eco1 place: $guided touched nets given guides over their pins"
global_connect
write_db $stage/7_2_eco_grt.odb
