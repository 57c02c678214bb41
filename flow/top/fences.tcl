# Port path fences

# Add every buffer, inverter and hold buffer (HB*) between a port and its
# register to the fence that holds the register, so that repair buffers stay
# in the spine's ends. A cell left out of an exclusive fence is legalized
# outside it, at the mouth of the spine.
proc fence_port_paths {pattern group_name} {
  set block [ord::get_db_block]
  set group [$block findGroup $group_name]
  if {$group eq "NULL"} {
    error "no fence $group_name"
  }
  set count 0
  foreach port [get_ports $pattern] {
    set pending [list [[$block findBTerm [get_full_name $port]] getNet]]
    set seen {}
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          continue
        }
        if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]
            && ![string match HB* [$master getName]]} {
          continue
        }
        if {[$inst getGroup] eq "NULL"} {
          $group addInst $inst
          incr count
        } elseif {[$inst getGroup] ne $group} {
          continue
        }
        # follow the buffer away from the port
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  puts "fence_port_paths: $count buffers added to $group_name"
}

# Hold repair puts its buffers at the driver. On a hop from an end register
# to a station the driver stands in the end's fence, which the buffers may
# not enter, so they piled up at the spine's mouth (1,560 of 2,331 at
# x < 50 um in top-flow-11). Move every chain of hold buffers that ends at
# registers outside the fences next to those registers, where the spine is
# not crowded; detailed placement legalizes them afterwards.
proc move_hold_buffers_to_loads {names} {
  set block [ord::get_db_block]
  set moved 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getGroup] ne "NULL"} {
      continue
    }
    # follow the chain to the loads that are no hold buffers
    set net [[$inst findITerm Y] getNet]
    set loads {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match HB* [[$load getMaster] getName]] && [string match hold* [$load getName]]} {
          lappend pending [[$load findITerm Y] getNet]
        } else {
          lappend loads $load
        }
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set fenced 0
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      if {[$load getGroup] ne "NULL"} {
        set fenced 1
      }
      lassign [$load getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    if {$fenced} {
      continue
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) > [ord::microns_to_dbu 20]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "move_hold_buffers_to_loads: $moved of [llength $names] hold buffers moved next to their loads"
}

# Repair puts its repeaters and hold buffers where the wire needs them, some
# of them inside an end's fence. The legalizer lets no cell outside a fence's
# group stand in it, so it pushed them out, up to 286 um in top-flow-12, and
# left a 477 um wire into an alignment register unbuffered (-148 ps at global
# route). Add every buffer, inverter and hold buffer that stands inside a
# fence's box to that fence before legalizing.
proc fence_cells_inside {group_names} {
  set block [ord::get_db_block]
  foreach name $group_names {
    set group [$block findGroup $name]
    if {$group eq "NULL"} {
      error "no fence $name"
    }
    set boxes [[$group getRegion] getBoundaries]
    set count 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      # clock cells stay out: the trunk's taps and trees are placed by their own stage
      set clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {$clock} {
        continue
      }
      lassign [$inst getLocation] x y
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr count
          break
        }
      }
    }
    puts "fence_cells_inside: $count repair cells added to $name"
  }
}
