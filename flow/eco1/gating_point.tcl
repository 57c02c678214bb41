# Slack at the candidate gating points of ECO 1
source flow/common/libraries.tcl
source flow/common/partition_views.tcl
read_db $::env(ECO_RELEASED_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_RELEASED_SPEF)
read_spef -corner fast $::env(ECO_RELEASED_SPEF)

# Collect the D pins of one group of registers of one tributary. The
# output station registers carry the names of the nets that they drive
# (station_valid, station_data), and the east alignment registers those of
# the ports (fec_valid, fec_data).
set registers {}
foreach inst [$block getInsts] {
  dict set registers [string map {\\[ [ \\] ]} [$inst getName]] [$inst getName]
}

proc group_pins {tributary kind} {
  global registers
  set names [list "tributary\[$tributary\].u_east_align.${kind}_valid\$_DFF_P_"]
  for {set bit [expr {64 * $tributary}]} {$bit < 64 * ($tributary + 1)} {incr bit} {
    lappend names "${kind}_data\[$bit\]\$_DFF_P_"
  }
  set pins {}
  foreach name $names {
    if {![dict exists $registers $name]} {
      error "gating point: no register $name"
    }
    lappend pins [get_pins "[dict get $registers $name]/D"]
  }
  return $pins
}

proc worst {pins property} {
  set least ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# report the least setup and hold slack of each group over both corners, in the libraries' ps
set record [open $::env(ECO_GATING_REPORT) w]
puts $record [format "%-10s %-22s %6s %10s %10s" tributary point pins "setup ps" "hold ps"]
foreach tributary {0 1 2 3 4 5 6 7} {
  foreach {point kind} {"station D" station "east alignment D" fec} {
    set pins [group_pins $tributary $kind]
    if {[llength $pins] != 65} {
      error "gating point: [llength $pins] $point pins of tributary $tributary, not 65"
    }
    set line [format "%-10s %-22s %6d %10.1f %10.1f" $tributary $point [llength $pins] \
      [worst $pins slack_max] [worst $pins slack_min]]
    puts $record $line
    puts "gating point: $line"
  }
}
close $record
