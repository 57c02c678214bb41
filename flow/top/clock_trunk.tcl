# Clock trunk helpers

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# mean port-register latency of the partition at SS, in ps
proc read_port_latency {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {mean_ps\s+([0-9.]+)} $text -> mean]} {
    error "no mean_ps in $path"
  }
  return $mean
}

# Whether a register drives an output port, or is fed by an input port,
# directly or through a chain of single-input cells (port buffers,
# inverters, scan hop repeaters), at most four cells deep. Sign-off holds
# such a register to the mean clock arrival like the fenced end registers:
# the scan chains' tail registers near the scan-out pins, clocked with the
# stations, sat 60 to 84 ps after the mean at SS (sig-top-3).
proc at_port {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set output [$iterm isOutputSignal]
    if {!$output && [[$iterm getMTerm] getName] ni {D SI}} {
      continue
    }
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 5 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        if {[llength [$net getBTerms]] > 0} {
          foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq ($output ? "OUTPUT" : "INPUT")} {
              return 1
            }
          }
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst || [[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} {
            continue
          }
          set inputs {}
          set outputs {}
          foreach pin [$cell getITerms] {
            if {[$pin getNet] eq "NULL"} {
              continue
            }
            if {[$pin isInputSignal]} {
              lappend inputs $pin
            } elseif {[$pin isOutputSignal]} {
              lappend outputs $pin
            }
          }
          if {[llength $inputs] != 1 || [llength $outputs] != 1} {
            continue
          }
          if {$output && [$other isInputSignal]} {
            lappend next [[lindex $outputs 0] getNet]
          } elseif {!$output && [$other isOutputSignal]} {
            lappend next [[lindex $inputs 0] getNet]
          }
        }
      }
      set nets $next
    }
  }
  return 0
}

# Whether a clock sink is a port register, or a clock gate with one among
# the registers that it clocks: four of the eight chain tails sit behind the
# configuration's clock gates.
proc gates_port_register {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return [at_port $inst]
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    return 0
  }
  foreach iterm [$gated getITerms] {
    set register [$iterm getInst]
    if {$register ne $inst && [$iterm isInputSignal] && [[$register getMaster] isSequential]
        && ![string match ICG* [[$register getMaster] getName]] && [at_port $register]} {
      return 1
    }
  }
  return 0
}

# Sort the sinks of a clock port's net into groups: the partitions and the
# top's registers of each column, and the registers fenced at the spine's
# west and east ends.
proc clock_sink_groups {block clock} {
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_tributary_[sn]([0-3])$} [$inst getName] -> column]
        && [$inst findITerm $clock] ne "NULL"} {
      lassign [[$inst findITerm $clock] getAvgXY] found x y
      dict set columns $column $x
    }
  }
  set groups {}
  foreach iterm [[$block findNet $clock] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      regexp {^u_tributary_[sn]([0-3])$} [$inst getName] -> column
      dict lappend groups partition_$column $iterm
      continue
    }
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getName] in {west_capture east_align}} {
      dict lappend groups [$group getName] $iterm
      continue
    }
    set early 0
    foreach pattern $::env(EARLY_SINKS) {
      if {[string match $pattern [$inst getName]]} {
        set early 1
      }
    }
    if {$early || ($clock in $::env(PORT_GROUP_CLOCKS) && [gates_port_register $inst])} {
      dict lappend groups port_registers $iterm
      continue
    }
    if {[dict size $columns] == 0} {
      dict lappend groups registers $iterm
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    dict for {column column_x} $columns {
      if {$best eq "" || abs($column_x - $x) < $best_distance} {
        set best $column
        set best_distance [expr {abs($column_x - $x)}]
      }
    }
    dict lappend groups stations_$best $iterm
  }
  dict for {name sinks} $groups {
    puts "clock_sink_groups: $clock $name [llength $sinks] sinks"
  }
  return $groups
}

# place a new cell of master at (x, y) um and return it
proc place_new_cell {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Add a buffer at (x, y) um fed by net input and return the net it drives.
proc clock_buffer {block master name input x y} {
  set inst [place_new_cell $block $master $name $x $y]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# the centre of a group's sinks, um
proc sink_centre {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $sinks]
  return [list [um [expr {round($sum_x / $count)}]] [um [expr {round($sum_y / $count)}]]]
}

# Build a clock's trunk. A repeater chain runs from the port to a hub on the
# spine's centre line, between the outermost taps, and two chains run
# west and east from the hub. Repeaters stand TRUNK_PITCH apart, which keeps
# each trunk net's slew within the limit. Every group gets a tap buffer on the
# centre line, fed by the trunk net that passes it. Returns a dict with the
# tap of each group and the nets under which trees are to be built.
proc build_spine_trunk {block clock groups} {
  set pitch $::env(TRUNK_PITCH)
  set buffer $::env(TRUNK_BUFFER)
  set spine_y $::env(SPINE_CENTRE)

  # tap position of each group: its column's clock pin, or its centre
  set taps {}
  dict for {name sinks} $groups {
    lassign [sink_centre $sinks] x y
    if {[regexp {^partition_(\d)$} $name]} {
      set x [expr {$x - 1.0}]
    } elseif {[regexp {^stations_(\d)$} $name -> column] && [dict exists $groups partition_$column]} {
      lassign [sink_centre [dict get $groups partition_$column]] x y
      set x [expr {$x + 1.0}]
    }
    dict set taps $name $x
  }
  set xs [dict values $taps]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  # The hub stands HUB_FRACTION of the way from the westmost tap to the
  # eastmost. The port is at the west end, so every tap's clock runs from the
  # port to the hub first: a hub west of the middle shortens the west end's
  # clock (twice the hub's distance) and leaves the east end's as it is.
  set hub_x [expr {$west + $::env(HUB_FRACTION) * ($east - $west)}]

  # feed from the port to the hub, along the port's edge normal first
  set bterm [$block findBTerm $clock]
  set pin_box [$bterm getBBox]
  set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set die [$block getDieArea]
  set feed_y [expr {$spine_y + 3.0}]
  set points {}
  if {$pin_x < 1.0 || $pin_x > [um [$die xMax]] - 1.0} {
    set step [expr {$hub_x > $pin_x ? $pitch : -$pitch}]
    for {set x [expr {$pin_x + ($step > 0 ? 2.0 : -2.0)}]} {($hub_x - $x) * $step > 0} {set x [expr {$x + $step}]} {
      lappend points [list $x $feed_y]
    }
  } else {
    set step [expr {$feed_y > $pin_y ? $pitch : -$pitch}]
    for {set y [expr {$pin_y + ($step > 0 ? 2.0 : -2.0)}]} {($feed_y - $y) * $step > 0} {set y [expr {$y + $step}]} {
      lappend points [list $pin_x $y]
    }
    set step [expr {$hub_x > $pin_x ? $pitch : -$pitch}]
    for {set x [expr {$pin_x + $step}]} {($hub_x - $x) * $step > 0} {set x [expr {$x + $step}]} {
      lappend points [list $x $feed_y]
    }
  }
  set net [$block findNet $clock]
  set sinks_by_group $groups
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  set index 0
  foreach point $points {
    set net [clock_buffer $block $buffer ${clock}_feed_$index $net {*}$point]
    incr index
  }
  set hub [clock_buffer $block $buffer ${clock}_hub $net $hub_x $spine_y]
  puts [format "build_spine_trunk: %s feed of %d repeaters from (%.1f, %.1f) to the hub at %.1f um" \
    $clock $index $pin_x $pin_y $hub_x]

  # chains west and east of the hub, a net for each stretch of pitch
  set stretches [list [list $hub_x $hub]]
  foreach {side limit} [list -1 $west 1 $east] {
    set net $hub
    set index 1
    for {set x [expr {$hub_x + $side * $pitch}]} {($limit - $x) * $side > 0} {set x [expr {$x + $side * $pitch}]} {
      set name [expr {$side < 0 ? "west" : "east"}]
      set net [clock_buffer $block $buffer ${clock}_${name}_$index $net $x [expr {$spine_y - 3.0}]]
      lappend stretches [list $x $net]
      incr index
    }
  }

  # a tap buffer for each group on the stretch that passes it
  set result [dict create taps {} roots {}]
  dict for {name x} $taps {
    set best ""
    foreach stretch $stretches {
      lassign $stretch start stretch_net
      set ahead [expr {$x >= $hub_x ? $x - $start : $start - $x}]
      if {$ahead >= -1e-6 && ($best eq "" || $ahead < $best_ahead)} {
        set best $stretch_net
        set best_ahead $ahead
      }
    }
    if {[string match partition_* $name]} {
      set y $spine_y
      set tap_buffer $::env(PARTITION_TAP_BUFFER)
    } else {
      set y [expr {$spine_y + 1.5}]
      set tap_buffer $buffer
    }
    set tap_net [clock_buffer $block $tap_buffer ${clock}_tap_$name $best $x $y]
    foreach iterm [dict get $sinks_by_group $name] {
      $iterm connect $tap_net
    }
    dict set result taps $name [list $tap_net [dict get $sinks_by_group $name] $x $y]
    if {![string match partition_* $name]} {
      dict lappend result roots [$tap_net getName]
    }
    puts [format "build_spine_trunk: %s tap %s at %.1f um, %.1f um past its driver" $clock $name $x $best_ahead]
  }
  return $result
}

# the output nets of clock gates among the sinks of the given nets
proc gated_clock_nets {block net_names} {
  set gated {}
  foreach name $net_names {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated [[$inst findITerm GCLK] getNet]
      }
    }
  }
  # sorted by name, not by handle: a handle's name holds its address
  set names {}
  foreach net $gated {
    lappend names [$net getName]
  }
  return [lsort -unique $names]
}

# latest SS arrival at a list of sink pins, and its least, mean and most, ps
proc sink_arrivals {sinks {property arrival_max_rise}} {
  set values {}
  foreach iterm $sinks {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend values [get_property $pin $property]
  }
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

# the registers now under a group's tap: every sequential sink below it
proc group_registers {tap_net} {
  set found {}
  set pending [list $tap_net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        lappend found $iterm
      } elseif {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
        set output [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]
        set next [[$iterm getInst] findITerm $output]
        if {[$next getNet] ne "NULL"} {
          lappend pending [$next getNet]
        }
      }
    }
  }
  return $found
}

# Write the least, mean and most insertion of every group, and each station
# group's offset from its partitions' port registers.
proc report_clock_groups {handle title trunk} {
  global port_latency
  puts $handle "$title (SS, placement parasitics, ps)"
  set latest 0.0
  dict for {name tap} [dict get $trunk taps] {
    set sinks [group_registers [lindex $tap 0]]
    lassign [sink_arrivals $sinks] least mean most
    dict set means $name $mean
    dict set fast_means $name [lindex [sink_arrivals $sinks arrival_min_rise] 1]
    set slew 0.0
    foreach iterm $sinks {
      set slew [larger $slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]]
    }
    puts $handle [format "  %-16s %5d sinks  least %7.1f  mean %7.1f  most %7.1f  slew %5.1f" \
      $name [llength $sinks] $least $mean $most $slew]
  }
  set trunk_slew 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(dsp|fab)_clk_(feed|hub|west|east|tap)} [$inst getName]]} {
      set trunk_slew [larger $trunk_slew [get_property [get_pins [$inst getName]/A] slew_max]]
    }
  }
  puts $handle [format "  trunk and tap inputs: slew %.1f" $trunk_slew]
  set stations {}
  set fast_stations {}
  dict for {name mean} $means {
    if {[string match stations_* $name]} {
      lappend stations $mean
      lappend fast_stations [dict get $fast_means $name]
    }
  }
  set station_mean [expr {[tcl::mathop::+ {*}$stations] / [llength $stations]}]
  set station_fast [expr {[tcl::mathop::+ {*}$fast_stations] / [llength $fast_stations]}]
  foreach name {west_capture east_align port_registers} {
    if {[dict exists $means $name]} {
      puts $handle [format "  %s against the stations' mean: %+.1f at SS, %+.1f at FF (early)" $name \
        [expr {[dict get $means $name] - $station_mean}] [expr {[dict get $fast_means $name] - $station_fast}]]
    }
  }
  dict for {name mean} $means {
    if {[regexp {^stations_(\d)$} $name -> column] && [dict exists $means partition_$column]} {
      set target [expr {[dict get $means partition_$column] + $port_latency}]
      puts $handle [format "  stations_%s against partition_%s port registers: %+.1f" $column $column [expr {$mean - $target}]]
    }
  }
  flush $handle
}

# The registers under each dsp_clk tap but the partitions', by group name,
# found by their tap nets, so that any stage can call it.
proc tap_groups {} {
  set groups {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^dsp_clk_tap_(.+)_net$} [$net getName] -> name] && ![string match partition_* $name]
        && ![regexp {_delay_(trim_)?\d+$} $name]} {
      set registers [group_registers $net]
      if {[llength $registers] > 0} {
        dict set groups $name $registers
      }
    }
  }
  return $groups
}

# Each group's least, mean and most arrival against the mean over all the
# top's registers, for an arrival property (arrival_max_rise at SS,
# arrival_min_rise at FF). Returns {mean count {name {least mean most size}}}.
proc group_offsets {groups property} {
  set all {}
  set values {}
  dict for {name registers} $groups {
    set list {}
    foreach iterm $registers {
      lappend list [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $property]
    }
    dict set values $name [lsort -real $list]
    set all [concat $all $list]
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set offsets {}
  dict for {name list} $values {
    dict set offsets $name [list [expr {[lindex $list 0] - $mean}] \
      [expr {[tcl::mathop::+ {*}$list] / [llength $list] - $mean}] [expr {[lindex $list end] - $mean}] [llength $list]]
  }
  return [list $mean [llength $all] $offsets]
}

# Write each dsp_clk tap group's least, mean and most arrival against the
# mean over all the top's registers, at SS (late) and FF (early), as
# sign-off compares the port registers with that mean.
proc report_port_groups {handle title} {
  set groups [tap_groups]
  puts $handle "$title (ps, against the mean over all registers)"
  foreach {corner property} {SS arrival_max_rise FF arrival_min_rise} {
    lassign [group_offsets $groups $property] mean count offsets
    puts $handle [format "  %s: mean %.1f over %d registers" $corner $mean $count]
    foreach name [lsort [dict keys $offsets]] {
      lassign [dict get $offsets $name] least average most size
      puts $handle [format "    %-16s %5d  least %+6.1f  mean %+6.1f  most %+6.1f" $name $size $least $average $most]
    }
  }
  flush $handle
}

# Pad each tap with delay buffers ahead of its tap buffer: the partition taps
# to the latest partition pin at SS, and the stations to that pin plus the
# partition's port-register latency. The port registers (the west capture
# and east alignment registers, and the registers at other ports, which get
# a tap of their own) stand WEST_EARLY, EDGE_EARLY and PORT_EARLY ahead of the
# stations at FF. Sign-off holds every port register within 5% of the period
# (44.4 ps) of the mean arrival over all registers, and the stations, which
# follow the partitions' port registers, are about half of those: the ends
# can lead the stations by no more than about 65 ps at SS on routed wires.
# The equalizer inputs' budget counts from the mean, without reconvergence
# credit, so the derate on the whole insertion falls on their hold, which
# the hold buffers of the west fence carry. The derivation of the three
# leads, and the drift between these placement estimates and the routed
# tree, are in the plan's Clocking section. Returns how many buffers were
# added.
proc balance_spine_taps {trunk port_latency round} {
  set block [ord::get_db_block]
  set delay_buffer $::env(DELAY_BUFFER)

  # the delay of one delay buffer at SS and at FF, measured once some are in place
  set step $::env(DELAY_STEP)
  set fast_step [expr {$step * 0.6}]
  set delays {}
  set fast_delays {}
  foreach inst [$block getInsts] {
    if {[string match *_delay_* [$inst getName]] && [llength $delays] < 50} {
      set input [get_pins [$inst getName]/A]
      set output [get_pins [$inst getName]/Y]
      lappend delays [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
      lappend fast_delays [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    }
  }
  if {[llength $delays] > 0} {
    set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    set fast_step [expr {[tcl::mathop::+ {*}$fast_delays] / [llength $fast_delays]}]
  }

  # targets from the latest partition pin as it stands now
  set means {}
  set fast_means {}
  set latest 0.0
  dict for {name tap} [dict get $trunk taps] {
    set registers [group_registers [lindex $tap 0]]
    lassign [sink_arrivals $registers] least mean most
    dict set means $name $mean
    dict set fast_means $name [lindex [sink_arrivals $registers arrival_min_rise] 1]
    if {[string match partition_* $name]} {
      set latest [expr {max($latest, $most)}]
      dict set means $name $most
    }
  }
  set stations {}
  dict for {name fast_mean} $fast_means {
    if {[string match stations_* $name]} {
      lappend stations $fast_mean
    }
  }
  set station_fast [expr {[tcl::mathop::+ {*}$stations] / [llength $stations]}]

  # The first round adds most of what each tap needs and later rounds trim,
  # because a delay buffer cannot be taken out again once it overshoots.
  set share [expr {$round == 1 ? 0.8 : 1.0}]
  set added 0
  dict for {name tap} [dict get $trunk taps] {
    lassign $tap tap_net sinks x y
    if {[string match partition_* $name]} {
      set need [expr {$latest - [dict get $means $name]}]
      set count [expr {int(floor($share * $need / $step + 0.3))}]
    } elseif {$name in {west_capture east_align port_registers}} {
      set early [dict get [dict create west_capture $::env(WEST_EARLY) east_align $::env(EDGE_EARLY) \
        port_registers $::env(PORT_EARLY)] $name]
      set need [expr {$station_fast - $early - [dict get $fast_means $name]}]
      set count [expr {int(floor($share * $need / $fast_step + 0.3))}]
    } else {
      set need [expr {$latest + $port_latency - [dict get $means $name]}]
      set count [expr {int(floor($share * $need / $step + 0.3))}]
    }
    puts [format "balance_spine_taps: %-16s %7.1f ps to go, %d delay buffers" $name $need [larger 0 $count]]
    if {$count <= 0} {
      continue
    }
    set tap_buffer ""
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tap_buffer [$iterm getInst]
      }
    }
    set input [$tap_buffer findITerm A]
    set net [$input getNet]
    $input disconnect
    for {set index 0} {$index < $count} {incr index} {
      dict incr ::delay_serial [$tap_buffer getName]
      set serial [dict get $::delay_serial [$tap_buffer getName]]
      set net [clock_buffer $block $delay_buffer [$tap_buffer getName]_delay_$serial $net [expr {$x - 2.0 - 0.5 * $serial}] $y]
      incr added
    }
    $input connect $net
  }
  return $added
}

proc larger {a b} {
  return [expr {$a > $b ? $a : $b}]
}
