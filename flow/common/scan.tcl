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
