# Partition input hops

# the location of a net's driver, um, from its output pin or its input port
proc hop_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return {}
}

# Add repeaters every pitch along the path from the driver of each single-sink
# net into a partition input: first along the driver's edge normal to the
# sink's height, then along the spine. Each repeater stands 2 um into the
# spine from the partition's edge.
proc buffer_partition_hops {pitch buffer_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set hops 0
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
        continue
      }
      set driver [hop_driver $net]
      if {$driver eq ""} {
        continue
      }
      lassign $driver x0 y0
      lassign [$iterm getAvgXY] found x1 y1
      set x1 [ord::dbu_to_microns $x1]
      set y1 [ord::dbu_to_microns $y1]
      if {abs($x1 - $x0) + abs($y1 - $y0) <= $pitch} {
        continue
      }
      set spine_y [expr {[$inst getOrient] eq "R0" ? $y1 + 2.0 : $y1 - 2.0}]

      # points every pitch along the two legs
      set points {}
      set travelled 0.0
      set legs [list [list $x0 $y0 $x0 $spine_y] [list $x0 $spine_y $x1 $spine_y]]
      set next $pitch
      foreach leg $legs {
        lassign $leg ax ay bx by
        set length [expr {abs($bx - $ax) + abs($by - $ay)}]
        while {$next <= $travelled + $length && [expr {abs($x1 - $x0) + abs($y1 - $y0)}] - $next > $pitch / 4.0} {
          set along [expr {($next - $travelled) / $length}]
          lappend points [list [expr {$ax + ($bx - $ax) * $along}] [expr {$ay + ($by - $ay) * $along}]]
          set next [expr {$next + $pitch}]
        }
        set travelled [expr {$travelled + $length}]
      }
      if {[llength $points] == 0} {
        continue
      }

      # chain the repeaters from the driver's net to the partition pin
      $iterm disconnect
      set feed $net
      foreach point $points {
        set repeater [odb::dbInst_create $block $master hop_buffer_$added]
        $repeater setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]]
        $repeater setPlacementStatus PLACED
        set output [odb::dbNet_create $block hop_net_$added]
        [$repeater findITerm A] connect $feed
        [$repeater findITerm Y] connect $output
        set feed $output
        incr added
      }
      $iterm connect $feed
      incr hops
    }
  }
  puts "buffer_partition_hops: $added repeaters on $hops hops into the partitions"
  return $added
}
