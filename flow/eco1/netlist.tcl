# ECO 1 netlist change
package require json
source flow/common/libraries.tcl
source flow/common/partition_views.tcl
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set source [open $::env(ECO_CHANGES)]
set changes [json::json2dict [read $source]]
close $source
if {[llength [dict get $changes undecided]] > 0} {
  error "eco1 netlist: the change list has [llength [dict get $changes undecided]] undecided endpoints"
}
puts "eco1 netlist: [llength [dict get $changes endpoints]] endpoints, [llength [dict get $changes gates]] gates,\
  [llength [dict get $changes flops]] flip-flops from $::env(ECO_CHANGES)"

# Endpoints that the patched netlist lacks keep their cells: flip-flops are never removed here.
foreach endpoint [dict get $changes removed] {
  puts "eco1 netlist: [dict get $endpoint key] is gone from the patched netlist and stays as it is"
}

# OpenDB keeps the brackets of escaped Verilog names behind a backslash.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco1 netlist: no instance $name in $::env(ECO_START_DB)"
  }
  return $inst
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)\w*_ASAP7_75t_\w+$} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# loads of a net: input pins and output ports
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc undriven_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driven [expr {[driver_of $net] ne "NULL"}]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driven 1
      }
    }
    if {!$driven && [llength [loads_of $net]] > 0} {
      incr count
    }
  }
  return $count
}

proc floating_inputs {block} {
  set floating {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $floating
}

# note the state before the edit
set undriven_before [undriven_nets $block]
set floating_before [llength [floating_inputs $block]]
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco1 netlist: [dict size $placed_before] cells, $undriven_before undriven nets and $floating_before floating inputs before the edit"

set added {}
set removed {}
set nets_created {}
set nets_touched {}
set cells_new {}
set cells_touched {}

proc touch_net {net} {
  global nets_touched nets_created
  if {$net ne "NULL" && ![dict exists $nets_created [$net getName]]} {
    dict set nets_touched [$net getName] 1
  }
}

proc touch_inst {inst} {
  global cells_touched cells_new
  if {![dict exists $cells_new [$inst getName]]} {
    dict set cells_touched [$inst getName] 1
  }
}

proc new_inst {master_name name} {
  global db block added cells_new
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1 netlist: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco1 netlist: an instance $name is already there"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setPlacementStatus UNPLACED
  dict incr added $master_name
  dict set cells_new $name 1
  return $inst
}

proc new_net {name} {
  global block nets_created
  if {[$block findNet $name] ne "NULL"} {
    error "eco1 netlist: a net $name is already there"
  }
  set net [odb::dbNet_create $block $name]
  dict set nets_created $name 1
  return $net
}

# create the nets inside the copied cones
set net_of {}
foreach name [dict get $changes nets] {
  dict set net_of $name [new_net [db_name eco1_$name]]
}

# map the frontier to nets of the database
# An input port is taken behind its port buffer, so the port keeps its one load.
# A port that release 1.0 leaves unread (ahb_wdata[31:24]) has no buffer, so
# it gets one of the master that the released flow put on the register
# interface's inputs (input14 and its neighbors); sign-off's port_buffers
# check failed the ports without one in sig-top-eco1-1.
set frontier [dict get $changes frontier]
set ties 0
set port_buffers {}
set PORT_BUFFER BUFx2_ASAP7_75t_L
dict for {name reference} $frontier {
  switch [dict get $reference kind] {
    driver {
      set inst [find_inst [dict get $reference instance]]
      set iterm [$inst findITerm [dict get $reference pin]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco1 netlist: [dict get $reference instance]/[dict get $reference pin] drives no net"
      }
      set net [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm [dict get $reference name]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco1 netlist: no net on the port [dict get $reference name]"
      }
      set net [$bterm getNet]
      set loads [loads_of $net]
      if {[llength $loads] == 1 && [[lindex $loads 0] isInputSignal] && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      } elseif {[llength $loads] == 0} {
        set port [dict get $reference name]
        set buffer [new_inst $PORT_BUFFER [db_name eco1_input_$port]]
        [$buffer findITerm A] connect $net
        touch_net $net
        set net [new_net [db_name eco1_input_${port}_net]]
        [$buffer findITerm Y] connect $net
        lappend port_buffers $port
      }
    }
    constant {
      set value [dict get $reference value]
      set tie [new_inst [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}] eco1_tie_[incr ties]]
      set net [new_net [db_name eco1_$name]]
      [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
    }
  }
  dict set net_of $name $net
}

# copy the gates under new names, since the patched netlist reuses released ones
foreach gate [dict get $changes gates] {
  set inst [new_inst [dict get $gate master] [db_name eco1_[dict get $gate instance]]]
  dict for {pin name} [dict get $gate connections] {
    [$inst findITerm $pin] connect [dict get $net_of $name]
    touch_net [dict get $net_of $name]
  }
}

# add the flip-flops under their register names
foreach flop [dict get $changes flops] {
  set inst [new_inst [dict get $flop master] [db_name [dict get $flop instance]]]
  dict for {pin name} [dict get $flop connections] {
    if {$pin ne [dict get $flop clock_pin]} {
      [$inst findITerm $pin] connect [dict get $net_of $name]
      touch_net [dict get $net_of $name]
    }
  }
}

# count the endpoints that read each copied gate
set gate_readers {}
foreach endpoint [dict get $changes endpoints] {
  foreach gate [dict get $endpoint gates] {
    dict incr gate_readers [dict get $gate instance]
  }
}

set candidates {}

# rewire every changed endpoint of a released cell or port
set inserted 0
set redriven 0
set new_flops {}
foreach flop [dict get $changes flops] {
  dict set new_flops [dict get $flop instance] 1
}
foreach endpoint [dict get $changes endpoints] {
  if {[dict get $endpoint kind] eq "pin" && [dict exists $new_flops [dict get $endpoint instance]]} {
    continue
  }
  set source_name [dict get $endpoint net]
  set source_net [dict get $net_of $source_name]
  if {[dict get $endpoint kind] eq "port"} {
    set term [$block findBTerm [dict get $endpoint name]]
    if {$term eq "NULL"} {
      error "eco1 netlist: no port [dict get $endpoint name]"
    }
  } else {
    set term [[find_inst [dict get $endpoint instance]] findITerm [dict get $endpoint pin]]
    if {$term eq "NULL"} {
      error "eco1 netlist: no pin [dict get $endpoint key]"
    }
  }
  set end_net [$term getNet]
  if {$end_net eq "NULL"} {
    $term connect $source_net
    touch_net $source_net
    if {[dict get $endpoint kind] eq "pin"} {
      touch_inst [$term getInst]
    }
    incr inserted
    continue
  }

  # walk back through the repeaters to the root of the buffer chain
  set chain [list $end_net]
  set exclusive [expr {[llength [loads_of $end_net]] == 1}]
  set top [expr {$exclusive ? 0 : -1}]
  set net $end_net
  while {[set driver [driver_of $net]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set buffer [$driver getInst]
    set net [[$buffer findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend chain $net
    if {$exclusive && [llength [loads_of $net]] == 1} {
      set top [expr {[llength $chain] - 1}]
    } else {
      set exclusive 0
    }
  }

  if {[lsearch -exact $chain $source_net] >= 0} {
    puts "eco1 netlist: [dict get $endpoint key] already reads its new function"
    continue
  }
  set root_driver [driver_of [lindex $chain end]]
  set root_is_gate [expr {$root_driver ne "NULL" && ![[[$root_driver getInst] getMaster] isBlock]
    && ![regexp {^(SDF|DFF|ICG|TIE)} [[[$root_driver getInst] getMaster] getName]]}]

  # Insert at the endpoint when the new cone reads the signal that the chain
  # carries: its own gates then take the net at the endpoint pin, so the
  # repeaters and hold buffers keep their loads and their delay.
  set reads_chain 0
  foreach gate [dict get $endpoint gates] {
    set name [dict get $gate instance]
    if {[dict get $gate_readers $name] != 1} {
      continue
    }
    set inst [find_inst eco1_$name]
    dict for {pin net_name} [dict get $gate connections] {
      set iterm [$inst findITerm $pin]
      if {[$iterm isInputSignal] && [dict exists $frontier $net_name] && [lsearch -exact $chain [dict get $net_of $net_name]] >= 0} {
        $iterm disconnect
        $iterm connect $end_net
        set reads_chain 1
      }
    }
  }
  if {$reads_chain || $top < 0 || !$root_is_gate} {
    $term disconnect
    $term connect $source_net
    touch_net $end_net
    touch_net $source_net
    if {[dict get $endpoint kind] eq "pin"} {
      touch_inst [$term getInst]
    }
    if {[llength [loads_of $end_net]] == 0 && [driver_of $end_net] ne "NULL"} {
      lappend candidates [list [[driver_of $end_net] getInst] "left without loads when [dict get $endpoint key] took its new cone"]
    }
    incr inserted
    continue
  }

  # Otherwise drive the highest net of the chain that only this endpoint
  # reads, so port buffers and repeaters below it stay in place.
  set target [lindex $chain $top]
  set old_driver [driver_of $target]
  set new_driver [driver_of $source_net]
  set source_loads [loads_of $source_net]
  if {$new_driver ne "NULL" && [dict exists $nets_created [$source_net getName]] && [llength $source_loads] == 0} {
    if {$old_driver ne "NULL"} {
      $old_driver disconnect
      touch_inst [$old_driver getInst]
      lappend candidates [list [$old_driver getInst] "its output [$target getName] is driven by the new cone of [dict get $endpoint key]"]
    }
    $new_driver disconnect
    $new_driver connect $target
    odb::dbNet_destroy $source_net
    dict unset nets_created [$source_net getName]
    dict set net_of $source_name $target
  } else {
    foreach load [loads_of $target] {
      $load disconnect
      $load connect $source_net
      if {[string match *dbITerm* $load]} {
        touch_inst [$load getInst]
      }
    }
    if {$old_driver ne "NULL"} {
      lappend candidates [list [$old_driver getInst] "its loads moved to the new cone of [dict get $endpoint key]"]
    }
    touch_net $source_net
  }
  touch_net $target
  incr redriven
}
puts "eco1 netlist: $inserted endpoints take a new gate at the pin, $redriven have their chain driven anew"

# remove cells left without loads, and their fan-in in turn
proc never_removed {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [$master getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

while {[llength $candidates] > 0} {
  lassign [lindex $candidates 0] inst reason
  set candidates [lrange $candidates 1 end]
  if {[dict exists $cells_new [$inst getName]] || [never_removed $inst]} {
    continue
  }
  set has_loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads_of [$iterm getNet]]] > 0} {
      set has_loads 1
    }
  }
  if {$has_loads} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    } else {
      lappend outputs $net
    }
  }
  lappend removed [list $name $master $reason]
  dict unset cells_touched $name
  odb::dbInst_destroy $inst
  foreach net [concat $outputs $inputs] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset nets_touched [$net getName]
      puts "eco1 netlist: net [$net getName] removed with $name"
      odb::dbNet_destroy $net
      continue
    }
    touch_net $net
  }
  foreach net $inputs {
    if {[llength [$net getITerms]] == 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [llength [loads_of $net]] == 0} {
      lappend candidates [list [$driver getInst] "fan-in of the removed $name"]
    }
  }
}
puts "eco1 netlist: [llength $removed] cells removed"

# join each new flip-flop to the leaf clock net of a released one
# Flops in its own fan-in or fan-out are preferred, and among those the leaf
# net that most of them share.
set clock_of {}
foreach flop [dict get $changes flops] {
  set references [dict get $flop clock_references]
  if {[dict get $flop related_references] > 0} {
    set references [lrange $references 0 [expr {[dict get $flop related_references] - 1}]]
  }
  set votes {}
  set first {}
  foreach name $references {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict incr votes [$net getName]
    if {![dict exists $first [$net getName]]} {
      dict set first [$net getName] $inst
    }
  }
  if {[dict size $votes] == 0} {
    error "eco1 netlist: no released flip-flop on the clock of [dict get $flop instance]"
  }
  set best ""
  dict for {name count} $votes {
    if {$best eq "" || $count > [dict get $votes $best]} {
      set best $name
    }
  }
  set reference [dict get $first $best]
  set inst [find_inst [dict get $flop instance]]
  [$inst findITerm [dict get $flop clock_pin]] connect [$block findNet $best]
  touch_net [$block findNet $best]
  dict set clock_of [dict get $flop instance] $reference
  puts "eco1 netlist: [dict get $flop instance] clocked from $best, as [$reference getName]"
}

# swap the new flip-flops to scan flops
# swap_scan_flops takes every DFFHQN of the block, so none of the released
# cells may be one.
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]] && ![dict exists $cells_new [$inst getName]]} {
    error "eco1 netlist: the released cell [$inst getName] is a [[$inst getMaster] getName]"
  }
}
source flow/common/scan.tcl
set swapped [swap_scan_flops scan_en]
if {$swapped != [llength [dict get $changes flops]]} {
  error "eco1 netlist: $swapped flip-flops swapped for [llength [dict get $changes flops]] new"
}
foreach flop [dict get $changes flops] {
  set inst [find_inst [dict get $flop instance]]
  set master [[$inst getMaster] getName]
  dict incr added $master
  dict incr added [dict get $flop master] -1
  if {[dict get $added [dict get $flop master]] == 0} {
    dict unset added [dict get $flop master]
  }
  $inst setPlacementStatus UNPLACED

  # take the scan enable from the reference flop's buffered net
  set reference_enable [[[dict get $clock_of [dict get $flop instance]] findITerm SE] getNet]
  set net $reference_enable
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      set net NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne "NULL" && [[lindex [$net getBTerms] 0] getName] eq "scan_en"} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $reference_enable
    touch_net $reference_enable
  } else {
    touch_net [[$block findBTerm scan_en] getNet]
  }
}

# check the new cells' pins against the change list
set problems 0
foreach item [concat [dict get $changes gates] [dict get $changes flops]] {
  set is_flop [dict exists $item clock_pin]
  set name [expr {$is_flop ? [dict get $item instance] : "eco1_[dict get $item instance]"}]
  set inst [find_inst $name]
  dict for {pin net_name} [dict get $item connections] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      puts "eco1 netlist: $name/$pin is not connected"
      incr problems
    } elseif {!($is_flop && $pin eq [dict get $item clock_pin]) && [$net getName] ne [[dict get $net_of $net_name] getName]} {
      # an input that now reads the net at its endpoint pin stays on that chain
      set driver [driver_of $net]
      set chain_net [dict get $net_of $net_name]
      set found 0
      while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq $chain_net} {
          set found 1
          break
        }
        set driver [driver_of $net]
      }
      if {!$found} {
        puts "eco1 netlist: $name/$pin is on [[[$inst findITerm $pin] getNet] getName], not on [$chain_net getName]"
        incr problems
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && !($is_flop && $pin eq "SI")} {
      puts "eco1 netlist: $name/$pin floats"
      incr problems
    }
  }
}

# check that every net has a driver and no input floats but the new SI pins
set undriven_after [undriven_nets $block]
set floating_after [llength [floating_inputs $block]]
set floating_allowed [expr {$floating_before + [llength [dict get $changes flops]]}]
puts "eco1 netlist: $undriven_after undriven nets and $floating_after floating inputs after the edit"
if {$undriven_after > $undriven_before} {
  puts "eco1 netlist: the edit left [expr {$undriven_after - $undriven_before}] nets without a driver"
  incr problems
}
if {$floating_after > $floating_allowed} {
  puts "eco1 netlist: [expr {$floating_after - $floating_allowed}] inputs float beyond the new SI pins"
  incr problems
}

# check that every released cell kept its place
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name]} {
    if {[dict get $placed_before $name] ne [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]} {
      puts "eco1 netlist: $name moved"
      incr problems
    }
  } elseif {[$inst getPlacementStatus] ne "UNPLACED"} {
    puts "eco1 netlist: the new $name is [$inst getPlacementStatus]"
    incr problems
  }
}

# time the new and changed endpoints once the clock tree is in
if {[info exists ::env(ECO_TIMED)] && $::env(ECO_TIMED)} {
  set ::clock_tree_built 1
  source flow/common/constraints.tcl
  set_propagated_clock [all_clocks]
  # The two clocks have no common period; each path search would say so again.
  suppress_message STA 1010
  set unconstrained 0
  set timed 0
  foreach endpoint [dict get $changes endpoints] {
    if {[dict get $endpoint kind] eq "port"} {
      set pin [get_ports [dict get $endpoint name]]
    } else {
      set pin [get_pins [db_name [dict get $endpoint instance]]/[dict get $endpoint pin]]
    }
    if {[llength [find_timing_paths -to $pin -path_delay max]] == 0} {
      puts "eco1 netlist: [dict get $endpoint key] is unconstrained"
      incr unconstrained
    } else {
      incr timed
    }
  }
  puts "eco1 netlist: $timed new and changed endpoints timed, $unconstrained unconstrained"
  if {$unconstrained > 0} {
    incr problems
  }
}

# write the record and the lists of new and touched cells
set record [open $::env(ECO_RECORD) w]
puts $record "ECO 1 netlist change on $::env(ECO_START_DB)"
puts $record ""
puts $record "cells added by master"
dict for {master count} [lsort -stride 2 -index 0 $added] {
  puts $record [format "  %-28s %5d" $master $count]
}
puts $record [format "  %-28s %5d" total [tcl::mathop::+ 0 {*}[dict values $added]]]
puts $record ""
puts $record "port buffers added on ports that release 1.0 leaves unread ([llength $port_buffers])"
foreach port $port_buffers {
  puts $record "  $port"
}
puts $record ""
puts $record "cells removed ([llength $removed])"
foreach item $removed {
  lassign $item name master reason
  puts $record "  $name $master: $reason"
}
puts $record ""
puts $record "released endpoints that the patched netlist lacks, left in place ([llength [dict get $changes removed]])"
foreach endpoint [dict get $changes removed] {
  puts $record "  [dict get $endpoint key]"
}
puts $record ""
puts $record "nets created ([dict size $nets_created])"
foreach name [lsort [dict keys $nets_created]] {
  puts $record "  $name"
}
puts $record ""
puts $record "nets touched ([dict size $nets_touched])"
foreach name [lsort [dict keys $nets_touched]] {
  puts $record "  $name"
}
close $record
set list [open $::env(ECO_NEW_CELLS) w]
foreach name [lsort [dict keys $cells_new]] {
  puts $list $name
}
close $list
set list [open $::env(ECO_TOUCHED_CELLS) w]
foreach name [lsort [dict keys $cells_touched]] {
  puts $list $name
}
close $list
# nets to route again, leaving out those that a later step merged away
set list [open $::env(ECO_TOUCHED_NETS) w]
foreach name [lsort -unique [concat [dict keys $nets_created] [dict keys $nets_touched]]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $list $name
  }
}
close $list
puts "eco1 netlist: [dict size $cells_new] cells added, [llength $removed] removed, [dict size $cells_touched] touched,\
  [dict size $nets_created] nets created, [dict size $nets_touched] touched"

if {$problems > 0} {
  error "eco1 netlist: $problems problems in the edited netlist"
}
global_connect
write_db $::env(ECO_DB)
