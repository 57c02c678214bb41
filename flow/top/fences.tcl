# Port path fences

# Add every buffer and inverter between a port and its register to the fence
# that holds the register, so that repair buffers stay in the spine's ends.
proc fence_port_paths {pattern group_name} {
  set block [ord::get_db_block]
  set group [$block findGroup $group_name]
  if {$group eq "NULL"} {
    error "no fence $group_name"
  }
  set count 0
  foreach port [get_ports $pattern] {
    set pending [list [[$block findBTerm [get_full_name $port]] getNet]]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          continue
        }
        if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
          continue
        }
        if {[$inst getGroup] ne "NULL"} {
          continue
        }
        $group addInst $inst
        incr count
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
