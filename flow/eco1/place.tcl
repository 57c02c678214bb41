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

# Track the routing of every net that this stage changes. The netlist stage
# ran in a session of its own, so the nets it rewired are named in its record
# and touched here again.
global_route -start_incremental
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

for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    if {[[$inst getMaster] isSequential]} {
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

# Repeat every new two-pin net that runs further than the hop pitch, along
# its driver's row and then up or down to its load, as the top's spine hops
# are repeated.
set master [$db findMaster $::env(ECO_HOP_BUFFER)]
set pitch $::env(ECO_HOP_PITCH)
set repeaters 0
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set load ""
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        set load $other
      }
    }
    lassign [$iterm getAvgXY] found x0 y0
    lassign [$load getAvgXY] found x1 y1
    set x0 [um $x0]
    set y0 [um $y0]
    set x1 [um $x1]
    set y1 [um $y1]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length <= $pitch} {
      continue
    }
    set points {}
    for {set along $pitch} {$along < $length - $pitch / 4.0} {set along [expr {$along + $pitch}]} {
      set leg [expr {abs($x1 - $x0)}]
      if {$along <= $leg} {
        lappend points [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
      } else {
        set rest [expr {$along - $leg}]
        lappend points [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
      }
    }
    $load disconnect
    set feed $net
    foreach point $points {
      set name eco1_hop_buffer_$repeaters
      set repeater [odb::dbInst_create $block $master $name]
      $repeater setLocation [dbu [lindex $point 0]] [dbu [lindex $point 1]]
      $repeater setPlacementStatus PLACED
      [$repeater findITerm A] connect $feed
      set feed [odb::dbNet_create $block eco1_hop_net_$repeaters]
      [$repeater findITerm Y] connect $feed
      lappend new_cells $repeater
      incr repeaters
    }
    $load connect $feed
    puts [format "eco1 place: %s runs %.0f um, %d repeaters" [$net getName] $length [llength $points]]
  }
}
puts "eco1 place: $repeaters repeaters on the new long nets"

# Stitch each new scan flip-flop into the chain of a register on its own
# clock net, right behind that register: the register's scan successors move
# behind the new flip-flop. The nearest such register is taken, so each new
# flip-flop joins the chain that already runs through its clock leaf.
set stitched 0
foreach inst $new_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock [[$inst findITerm CLK] getNet]
  set best ""
  foreach iterm [$clock getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [dict exists $new_names [$other getName]] || ![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco1 place: no scan register on the clock net of [$inst getName]"
  }
  set previous [[$best findITerm QN] getNet]
  set successors {}
  foreach iterm [$previous getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || [[[$iterm getInst] getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend successors $iterm
    }
  }
  set outputs [$previous getBTerms]
  if {[llength $successors] + [llength $outputs] != 1} {
    error "eco1 place: [$best getName] feeds [llength $successors] scan inputs and [llength $outputs] ports"
  }
  set own [[$inst findITerm QN] getNet]
  foreach iterm $successors {
    $iterm disconnect
    $iterm connect $own
    dict set touched_nets [$own getName] $own
  }
  foreach bterm $outputs {
    $bterm disconnect
    $bterm connect $own
  }
  [$inst findITerm SI] connect $previous
  set enable [[$best findITerm SE] getNet]
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect $enable
  dict set touched_nets [$previous getName] $previous
  dict set touched_nets [$enable getName] $enable
  puts "eco1 place: [$inst getName] stitched behind [$best getName]"
  incr stitched
}
puts "eco1 place: $stitched new scan flip-flops stitched"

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
global_connect
write_db $stage/7_2_eco_grt.odb
