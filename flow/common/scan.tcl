# Scan insertion

# Replace every DFFHQN flip-flop by the SDFH of the same drive and threshold
# voltage, keeping its name, and tie its scan enable to the enable port. The
# swap is done in odb because scan_replace crashes on this platform.
proc swap_scan_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "swap_scan_flops: no scan twin for $master_name"
    }

    # remember the connections, then rebuild the flop under its own name
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  puts "swap_scan_flops: $swapped flip-flops swapped to SDFH"
  return $swapped
}

# Stitch every SDFH into one of the chains by location. The core is cut into
# as many vertical strips as there are chains, each holding the same number of
# flops. A chain runs south through the western half of its strip and back
# north through the eastern half, in bands of one row pair, so that it starts
# and ends near the spine edge. SDFH has only QN, so the chains invert.
proc stitch_scan_chains {chains in_port out_port} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set count [llength $flops]
  if {$count < $chains} {
    error "stitch_scan_chains: $count scan flops for $chains chains"
  }
  set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set by_x [lsort -integer -index 1 $flops]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $by_x $first $last]
    set half [expr {[llength $strip] / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]

    # order the western half north to south, the eastern half south to north
    set ordered {}
    foreach {part direction} [list $west -decreasing $east -increasing] {
      set banded {}
      foreach flop $part {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        set key [expr {($row % 2) ? -$x : $x}]
        lappend banded [list $inst $row $key]
      }
      set banded [lsort -integer -index 2 $banded]
      set banded [lsort -integer $direction -index 1 $banded]
      foreach flop $banded {
        lappend ordered [lindex $flop 0]
      }
    }

    # connect scan in, flop to flop, and scan out
    set in_term [$block findBTerm "${in_port}\[$chain\]"]
    if {[$in_term getNet] eq "NULL"} {
      $in_term connect [odb::dbNet_create $block "${in_port}\[$chain\]"]
    }
    set in_net [$in_term getNet]
    set previous $in_net
    foreach inst $ordered {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      }
      set previous [$qn getNet]
    }
    set out_term [$block findBTerm "${out_port}\[$chain\]"]
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      # drop the tie cell that held the unstitched output low
      set tie [[lindex [$old_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
    puts "stitch_scan_chains: chain $chain holds [llength $ordered] flops"
  }
}

# the clock port behind a flop's clock pin, through buffers, inverters and clock gates
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# order flops south to north in bands of one row pair, west to east in even bands
proc scan_order {block flops} {
  set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $inst $row [expr {($row % 2) ? -$x : $x}]]
  }
  set ordered {}
  foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $flop 0]
  }
  return $ordered
}

# connect a list of scan flops from net first_net and return the last QN net
proc scan_connect {block chain flops first_net} {
  set previous $first_net
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
    }
    set previous [$qn getNet]
  }
  return $previous
}

# Stitch the top's own flops. Its dsp_clk flops end chains 0 to 7, behind
# the partitions' chains that the RTL already strings from scan_in to
# scan_out; its fab_clk flops make chain 8 alone. Chain 8 must not end on a
# synchronizer's first stage, so such a flop is moved away from its end.
proc stitch_top_chains {dsp_clock fab_clock in_port out_port partition_master} {
  set block [ord::get_db_block]
  set dsp {}
  set fab {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan_clock_port $inst]
    if {$clock eq $dsp_clock} {
      lappend dsp $inst
    } elseif {$clock eq $fab_clock} {
      lappend fab $inst
    } else {
      error "stitch_top_chains: [$inst getName] has no clock port behind it ($clock)"
    }
  }

  # The dsp_clk flop nearest each chain's scan-out pin ends that chain, so
  # that the last partition does not drive the pin across the die. No chain
  # may end on a synchronizer's first stage.
  set tails {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set out_box [[$block findBTerm "${out_port}\[$chain\]"] getBBox]
    set tail ""
    foreach inst $dsp {
      if {[string match *first_q* [$inst getName]] || [lsearch -exact $tails $inst] >= 0} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - [$out_box xMin]) + abs($y - [$out_box yMin])}]
      if {$tail eq "" || $distance < $tail_distance} {
        set tail $inst
        set tail_distance $distance
      }
    }
    lappend tails $tail
  }

  # The other dsp_clk flops make eight groups by x, each spliced between its
  # partition chain and the tail flop. Heading the chain, a group at either
  # end of the die gave the scan input half a period to cross 420 um
  # (top-flow-3); behind the partitions its hops get a whole period.
  set by_x {}
  foreach inst $dsp {
    if {[lsearch -exact $tails $inst] < 0} {
      lappend by_x [list $inst [lindex [$inst getLocation] 0]]
    }
  }
  set by_x [lsort -integer -index 1 $by_x]
  set count [llength $by_x]
  for {set chain 0} {$chain < 8} {incr chain} {
    set group {}
    foreach flop [lrange $by_x [expr {$chain * $count / 8}] [expr {($chain + 1) * $count / 8 - 1}]] {
      lappend group [lindex $flop 0]
    }
    set out_term [$block findBTerm "${out_port}\[$chain\]"]
    set end_net [$out_term getNet]
    set drivers {}
    foreach iterm [$end_net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      error "stitch_top_chains: ${out_port}\[$chain\] is driven by [llength $drivers] partitions"
    }

    # splice the group and the tail flop between the last partition and the scan-out pin
    set tail [lindex $tails $chain]
    $out_term disconnect
    $out_term connect [scan_connect $block $chain [concat [scan_order $block $group] [list $tail]] $end_net]
    # The net that the last partition still drives keeps the port's name, and
    # the netlist writer would then join it to the port: rename it.
    if {![$end_net rename "scan_chain${chain}_partition_out"]} {
      error "stitch_top_chains: cannot rename [$end_net getName]"
    }
    puts "stitch_top_chains: chain $chain holds [llength $group] top flops after [[[lindex $drivers 0] getInst] getName] and [$tail getName] at its end"
  }

  # fab_clk: chain 8
  set ordered [scan_order $block $fab]
  set end [expr {[llength $ordered] - 1}]
  while {$end > 0 && [string match *first_q* [[lindex $ordered end] getName]]} {
    set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
    incr end -1
  }
  if {[string match *first_q* [[lindex $ordered end] getName]]} {
    error "stitch_top_chains: chain 8 can only end on a synchronizer's first stage"
  }
  set in_term [$block findBTerm "${in_port}\[8\]"]
  if {[$in_term getNet] eq "NULL"} {
    $in_term connect [odb::dbNet_create $block "${in_port}\[8\]"]
  }
  set last [scan_connect $block 8 $ordered [$in_term getNet]]
  set out_term [$block findBTerm "${out_port}\[8\]"]
  set old_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $last
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    # drop the tie cell that held the unstitched output low
    odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
    odb::dbNet_destroy $old_net
  }
  puts "stitch_top_chains: chain 8 holds [llength $ordered] top flops on $fab_clock"
}
