# Clock tree helpers

# Disconnect the clock pin of every instance of a macro master and return
# {instance net} pairs for attach_macro_clocks.
proc detach_macro_clocks {block master_name} {
  set detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend detached [list $iterm $net]
      $iterm disconnect
    }
  }
  puts "detach_macro_clocks: [llength $detached] clock pins of $master_name taken off the tree"
  return $detached
}

# the clock buffers' output nets below a net that drive flip-flops
proc clock_leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set drives_flops 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        set drives_flops 1
      }
    }
    if {$drives_flops} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Connect each detached clock pin to the leaf net of its old clock whose
# driver lies nearest to the pin.
proc attach_macro_clocks {block detached} {
  foreach pair $detached {
    lassign $pair iterm net
    set leaves [clock_leaf_nets $net]
    if {[llength $leaves] == 0} {
      error "attach_macro_clocks: no leaf buffer below [$net getName]"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance ""
    foreach leaf $leaves {
      set driver ""
      foreach candidate [$leaf getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "attach_macro_clocks: no driven leaf below [$net getName]"
    }
    $iterm connect $best
    puts [format "attach_macro_clocks: %s on %s, %.1f um from its driver" \
      [[$iterm getInst] getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
}

# Take out the delay buffers that the tree builder put at the root of a
# clock's ungated branch to balance it against the gated ones, and return
# how many went.
proc remove_balance_buffers {block clock} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match "delaybuf_*_$clock" [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "remove_balance_buffers: $removed delay buffers taken off $clock"
  return $removed
}

# Move registers that the tree builder left on a branching net, among the
# clock buffers of the next level, to the nearest leaf below that net. Such a
# register sees the branch's whole wire (88 ps of slew at TT on a lane in
# sig-tributary-2).
proc lower_branch_sinks {block} {
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        incr buffers
      } elseif {[$master isSequential] && ![$master isBlock]} {
        lappend sinks $iterm
      }
    }
    if {$buffers < 2 || [llength $sinks] == 0} {
      continue
    }
    set leaves [lsearch -all -inline -not -exact [clock_leaf_nets $net] $net]
    if {[llength $leaves] == 0} {
      continue
    }
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set best ""
      foreach leaf $leaves {
        foreach candidate [$leaf getITerms] {
          if {[$candidate isOutputSignal]} {
            lassign [[$candidate getInst] getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $leaf
              set best_distance $distance
            }
          }
        }
      }
      $iterm disconnect
      $iterm connect $best
      puts "lower_branch_sinks: [[$iterm getInst] getName] from [$net getName] to [$best getName]"
      incr moved
    }
  }
  return $moved
}

# Give the macro clock pins on each leaf a buffer of their own, fed from the
# net above the leaf's driver, so that the macros sit at the leaf buffers'
# level of the tree. Each SRAM clock pin loads 25 fF: hung on a register leaf,
# up to three of them took the leaf to 118 ps of slew at TT.
proc buffer_macro_clocks {block master_name buffer_name} {
  set buffer [[ord::get_db] findMaster $buffer_name]
  set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set iterm [$inst findITerm clk]
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set count 0
  dict for {leaf_name pins} $groups {
    set leaf [$block findNet $leaf_name]
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set feed $leaf
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set feed [[$driver findITerm A] getNet]
    }
    set inst [odb::dbInst_create $block $buffer sram_clkbuf_$count]
    lassign [$driver getLocation] x y
    $inst setLocation [expr {$x + [$buffer getWidth]}] $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clknet_$count]
    $net setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    puts "buffer_macro_clocks: [llength $pins] clock pins of $leaf_name on sram_clkbuf_$count, fed from [$feed getName]"
    incr count
  }
  if {$count == 0} {
    error "buffer_macro_clocks: no clock pin of $master_name found"
  }
  return $count
}
