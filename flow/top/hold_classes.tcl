# Hold need of the top by class of path, at each corner, on a placed or
# clock-tree database (HOLD_DB), with placement parasitics. A diagnostic: it
# tells where the hold repair's buffers would go (the equalizer inputs, the
# spine from the west capture registers into the stations, the partitions'
# outputs, and the rest) before any repair runs.
source flow/common/libraries.tcl
source flow/common/partition_views.tcl
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc path_class {start end} {
  if {[string match {eq_*} $start]} { return "equalizer input -> west capture" }
  if {[string match {*u_west_capture*} $start] || [string match {capture_*} $start]} { return "west capture -> station" }
  if {[string match {u_tributary_*} $start]} { return "partition output -> [expr {[string match {fec_*} $end] ? {port} : {register}}]" }
  if {[string match {u_tributary_*} $end]} { return "top register -> partition input" }
  if {[string match {fec_*} $end]} { return "east align -> fec output" }
  if {[string match {*u_east_align*} $end] || [string match {align_*} $end]} { return "-> east align" }
  return "other"
}

foreach scene {slow fast} {
  set classes {}
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class [path_class $start $end]
    if {[string match */SI $end]} {
      set class "$class (scan)"
    } elseif {[regexp {tributary\[(\d)\]} $end -> tributary]} {
      set class "$class (tributary $tributary)"
    }
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 0.0 0.0 $start $end]
    }
    lassign [dict get $classes $class] count total worst wstart wend
    incr count
    set total [expr {$total - $slack}]
    if {$slack < $worst} {
      set worst $slack
      set wstart $start
      set wend $end
    }
    dict set classes $class [list $count $total $worst $wstart $wend]
  }
  puts "hold classes at $scene (need = -slack, ps):"
  dict for {class values} $classes {
    lassign $values count total worst wstart wend
    puts [format "  %-36s %6d endpoints, need %9.1f in all, worst %7.1f  %s -> %s" \
      $class $count $total $worst $wstart $wend]
  }
}
