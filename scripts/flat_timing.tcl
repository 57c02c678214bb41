# Flat timing across the partitions

# settings from scripts/flat_timing.py, one corner per session
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set partition $::env(FLAT_PARTITION)
file mkdir $out/paths
set results [open $out/results.txt w]
puts "flat_timing: corner $corner"

# read the corner's cells and the SRAM
suppress_msg 1212
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}

# link the top over the partition's netlist
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# find the partition instances
set instances {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $partition} {
    lappend instances [get_full_name $cell]
  }
}
if {![llength $instances]} {
  error "no instance of $partition in $::env(FLAT_TOP)"
}
puts "flat_timing: [llength $instances] instances of $partition: $instances"

# The place of a pin or cell: the partition instance it sits in, or top.
proc region {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::instances && [string first / $name] > 0} {
    return $head
  }
  return top
}

# Stop on a cell without a timing view. Taps and other cells without pins may stay black boxes.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] ne ""} continue
  if {[llength [get_pins -of_objects $cell]]} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] cells have pins but no timing view, first [lrange $unlinked 0 4]"
}

# read the extracted parasitics, the partition's once for every instance
if {$::env(FLAT_TOP_SPEF) ne ""} {
  puts "flat_timing: read_spef $::env(FLAT_TOP_SPEF)"
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $instances {
    puts "flat_timing: read_spef -path $instance $::env(FLAT_PARTITION_SPEF)"
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
  }
} else {
  puts "flat_timing: no parasitics read"
}

# Whether the net of a driver, a pin or a top port, has a load. Unloaded
# nets, such as unused bus bits, need no parasitics.
proc loaded {name} {
  if {[string first / $name] < 0} {
    set driver ""
    set net [get_nets -quiet $name]
  } else {
    set driver [get_full_name [get_pins $name]]
    set net [get_nets -of_objects [get_pins $name]]
  }
  if {$net eq ""} {
    return 1
  }
  foreach pin [get_pins -of_objects $net] {
    if {[get_full_name $pin] ne $driver} {
      return 1
    }
  }
  return 0
}

# count unannotated drivers by region, and partial ones by the region of each missing load
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set report [open $out/annotation.txt]
set section ""
foreach name [concat top $instances] {
  set unannotated($name) 0
  set partial($name) {}
}
while {[gets $report line] >= 0} {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
    set section partial
  } elseif {[regexp {^  (\S+)} $line -> load] && $section eq "partial"} {
    set where [region $load]
    if {$driver ni $partial($where)} {
      lappend partial($where) $driver
    }
  } elseif {[regexp {^ (\S+)} $line -> driver] && $section ne ""} {
    if {$section eq "unannotated" && [loaded $driver]} {
      incr unannotated([region $driver])
    }
  } elseif {[string trim $line] ne ""} {
    error "unparsed line in $out/annotation.txt: $line"
  }
}
close $report
set missing {}
foreach name [concat top $instances] {
  puts $results [join [list annotation $name $unannotated($name) [llength $partial($name)]] \t]
  if {$unannotated($name) || [llength $partial($name)]} {
    lappend missing "$name $unannotated($name) unannotated and [llength $partial($name)] partly annotated"
  }
}

# Stop before timing when a loaded net lacks parasitics, since its slack would mean nothing.
if {$::env(FLAT_TOP_SPEF) ne "" && [llength $missing]} {
  error "drivers of loaded nets without parasitics: [join $missing {, }] (see $out/annotation.txt)"
}

# The top's port budgets count from the mean clock arrival at its own
# registers, as at sign-off, where the partitions are macros. The partitions'
# registers are left out.
proc flat_mean_arrival {clock} {
  set ranked {}
  set total 0.0
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if {[region [get_full_name $pin]] ne "top"} continue
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    lappend ranked [list $pin $arrival]
    set total [expr {$total + $arrival}]
  }
  if {![llength $ranked]} {
    error "flat_mean_arrival: $clock reaches no register of the top"
  }
  set mean [expr {$total / [llength $ranked]}]
  set offset ""
  foreach entry $ranked {
    lassign $entry candidate arrival
    if {$offset eq "" || abs($arrival - $mean) < $offset} {
      set offset [expr {abs($arrival - $mean)}]
      set pin $candidate
    }
  }
  puts [format "flat_timing: %s mean arrival %.1f ps over %d registers of the top, reference %s" \
    $clock $mean [llength $ranked] [get_full_name $pin]]
  return [list -clock $clock -reference_pin $pin]
}

read_sdc $::env(FLAT_SDC)

# The worst slack of the paths that the options select, or "-" without any.
proc worst_slack_of {delay args} {
  set worst "-"
  foreach path [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "-" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc rounded {slack} {
  return [expr {$slack eq "-" ? "-" : [format %.1f $slack]}]
}

# gather each instance's cells and ports, and the boundary pins of its port nets
set top_cells {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} {
    lappend top_cells $cell
  }
}
set top_ends [concat $top_cells [all_outputs]]
foreach instance $instances {
  set cells($instance) [get_cells $instance/*]
  set inputs($instance) {}
  set outputs($instance) {}
  set clock_loads($instance) {}
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin lib_pin_name]
    set net [get_nets $instance/$port]
    if {$port eq "dsp_clk"} {
      set clock_loads($instance) [get_pins -of_objects $net]
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs($instance) $pin
      puts $results [join [list partition_port $instance in $port] \t]
      foreach load [get_pins -of_objects $net] {
        dict set boundary $instance in [get_full_name $load] $port
      }
    } else {
      lappend outputs($instance) $pin
      puts $results [join [list partition_port $instance out $port] \t]
      foreach driver [get_pins -of_objects $net] {
        if {[get_property $driver direction] eq "output"} {
          dict set boundary $instance out [get_full_name $driver] $port
        }
      }
    }
  }
}

# worst slack per instance and for the top, worst paths per instance
set count $::env(FLAT_PATHS)
set options [list -group_path_count $count -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 1]
foreach delay $::env(FLAT_CHECKS) {
  set check [dict get {max setup min hold} $delay]
  foreach instance $instances {
    set inside [worst_slack_of $delay -to $cells($instance)]
    set entering [worst_slack_of $delay -through $inputs($instance)]
    set leaving [worst_slack_of $delay -through $outputs($instance)]
    puts $results [join [list slack $check $instance $inside $entering $leaving] \t]
    puts "flat_timing: $corner $check $instance: inside [rounded $inside], inputs [rounded $entering], outputs [rounded $leaving] ps"

    set file $out/paths/${instance}_$check.txt
    set handle [open $file w]
    puts $handle "Paths ending inside $instance"
    close $handle
    report_checks -path_delay $delay -to $cells($instance) {*}$options >> $file
    set handle [open $file a]
    puts $handle "Paths through the inputs of $instance"
    close $handle
    report_checks -path_delay $delay -through $inputs($instance) {*}$options >> $file
    set handle [open $file a]
    puts $handle "Paths through the outputs of $instance"
    close $handle
    report_checks -path_delay $delay -through $outputs($instance) {*}$options >> $file
  }
  set own [worst_slack_of $delay -to $top_ends]
  puts $results [join [list slack $check top $own - -] \t]
  puts "flat_timing: $corner $check top: [rounded $own] ps"
  report_checks -path_delay $delay -to $top_ends {*}$options > $out/paths/top_$check.txt
}

# Keep a path as the worst through the port it crosses, if it is, and note the
# instance's register at its far end. The crossing is found where the path
# meets a port's net at its inside end, since a register can drive an output
# port and, inside, the buffer of another.
proc note_crossing {path instance direction} {
  upvar worst worst
  global boundary port_registers
  set map [dict get $boundary $instance $direction]
  set slack [get_property $path slack]
  set points [get_property $path points]
  set names {}
  foreach point $points {
    lappend names [get_full_name [get_property $point pin]]
  }
  for {set index 0} {$index < [llength $names]} {incr index} {
    set name [lindex $names $index]
    set neighbour [lindex $names [expr {$direction eq "in" ? $index - 1 : $index + 1}]]
    if {![dict exists $map $name] || $neighbour eq "" || [region $neighbour] eq $instance} continue
    set port [dict get $map $name]
    if {![dict exists $worst $port] || $slack < [lindex [dict get $worst $port] 0]} {
      dict set worst $port [list $slack [get_property [lindex $points $index] arrival] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    break
  }
  if {$direction eq "in"} {
    set register [get_property $path endpoint_clock_pin]
  } else {
    set register [get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]] \
                    -filter "is_register_clock==1"]
  }
  foreach pin $register {
    set name [get_full_name $pin]
    if {[region $name] eq $instance} {
      set port_registers($instance,$name) $pin
    }
  }
}

# Find the worst path through each port, first for all ports of a side in one
# search and then alone for each port that the search left without a path.
foreach delay $::env(FLAT_CHECKS) {
  set check [dict get {max setup min hold} $delay]
  foreach instance $instances {
    foreach direction {in out} {
      set pins [expr {$direction eq "in" ? $inputs($instance) : $outputs($instance)}]
      set worst [dict create]
      foreach path [find_timing_paths -path_delay $delay -through $pins -group_path_count 100000 \
                      -endpoint_path_count 2 -unique_paths_to_endpoint] {
        note_crossing $path $instance $direction
      }
      foreach pin $pins {
        if {[dict exists $worst [get_property $pin lib_pin_name]]} continue
        foreach path [find_timing_paths -path_delay $delay -through $pin -group_path_count 1 -endpoint_path_count 1] {
          note_crossing $path $instance $direction
        }
      }
      dict for {port values} $worst {
        puts $results [join [concat port $check $instance $direction $port $values] \t]
      }
    }
  }
}

# clock arrival at every register, at each instance's clock pin and at its port registers
foreach name [concat top $instances] {
  set early($name) {}
  set late($name) {}
}
foreach pin [all_registers -edge_triggered -clock_pins -clock dsp_clk] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set where [region [get_full_name $pin]]
  lappend early($where) [get_property $pin arrival_min_rise]
  lappend late($where) [get_property $pin arrival_max_rise]
}
foreach name [concat top $instances] {
  set registers [llength $early($name)]
  if {!$registers} {
    error "dsp_clk reaches no register of $name"
  }
  puts $results [join [list registers $name $registers \
    [expr {[tcl::mathop::+ {*}$early($name)] / $registers}] \
    [expr {[tcl::mathop::+ {*}$late($name)] / $registers}]] \t]
}
foreach instance $instances {
  set arrivals {}
  foreach load $clock_loads($instance) {
    lappend arrivals [expr {([get_property $load arrival_min_rise] + [get_property $load arrival_max_rise]) / 2}]
  }
  if {![llength $arrivals]} {
    error "no clock arrival at the clock pin of $instance"
  }
  puts $results [join [list clock_pin $instance [tcl::mathfunc::min {*}$arrivals]] \t]
  foreach key [array names port_registers $instance,*] {
    set pin $port_registers($key)
    puts $results [join [list port_register $instance [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
  }
}

puts $results end
close $results
puts "flat_timing: corner $corner done, $out/results.txt"
