# Input hold against sign-off's reference register. The SDC's port budgets
# count from the register nearest the mean clock arrival (at_mean_arrival).
# Sign-off reads the SDC in one session per corner, so at FF its reference is
# the register nearest the FF mean; a flow session with both corners, which
# has read the SDC before the routed parasitics, takes the register nearest
# the mean at both corners at once. On top-flow-17 the flow's reference
# (count[0]) arrived 22 ps after sign-off's at FF, and six equalizer-valid
# inputs that the ECO saw at +15 ps missed hold by 6.7 ps in sign-off
# (sig-top-4). This moves the minimum input delay of the equalizer and scan
# inputs by the gap, so that hold repair sees sign-off's requirement; the
# SDC is not changed. Call it after the parasitics are read.
proc nearest_at_corner {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set best ""
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} {
      continue
    }
    set off [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}]
    if {$best eq "" || $off < $best_off} {
      set best $pin
      set best_off $off
    }
  }
  if {$best eq ""} {
    error "reference: no register of $clock at corner $corner"
  }
  return $best
}

proc match_signoff_input_hold {clock corner ports} {
  set chosen ""
  foreach {key pin} [array get ::clock_arrival::chosen] {
    if {[string match "$clock,*" $key]} {
      set chosen $pin
    }
  }
  if {$chosen eq ""} {
    error "reference: the SDC chose no reference register for $clock"
  }
  set nearest [nearest_at_corner $clock $corner]
  set gap [expr {[get_property $chosen arrival_min_rise] - [get_property $nearest arrival_min_rise]}]
  puts [format "reference: %s at %s, the SDC's reference %s, sign-off's %s, %.1f ps apart (early)" \
    $clock $corner [get_full_name $chosen] [get_full_name $nearest] $gap]
  if {$gap > 0} {
    set_input_delay -clock $clock -reference_pin $chosen -min [expr {-$gap}] $ports
  }
  return $gap
}
