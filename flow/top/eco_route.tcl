# Detailed route of the top's ECO, in a session of its own, on the database
# that flow/top/eco.tcl wrote after its incremental global route.
#
# In release-1 and det-1 the ECO route stopped in its second optimization
# iteration with DRT-1231 ("Pin ... does not have access point") on a pin of
# a net that the ECO had not touched (in_data[110]/D, capture_data[234]/SE),
# when the router ripped up that net's wire from the main route near a
# violation. The router's pin access alone finds an access point for every
# pin there, and the failure repeats in a fresh session. With that one net's
# wire removed, so that the router routes it from its guide like the ECO's
# own nets, the same route ended with 0 violations (eco-probe-1). The cause
# inside the router is not known. So the makefile starts this script again
# after such a stop, with the pin added to ECO_FRESH_PINS, a file of pins
# whose nets are routed afresh; the number of restarts is bounded there.
read_db $::env(STAGE_DIR)/7_2_eco_grt.odb
set stage $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]

set fresh 0
if {[file exists $::env(ECO_FRESH_PINS)]} {
  set source [open $::env(ECO_FRESH_PINS)]
  foreach pin [split [string trim [read $source]] "\n"] {
    if {$pin eq ""} {
      continue
    }
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "eco route: no instance for the pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco route: no net on the pin $pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco route: the net [$net getName] of $pin is routed afresh from its guide ([llength [$net getGuides]] guides)"
    incr fresh
  }
  close $source
}
puts "eco route: $fresh nets routed afresh"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/7_2_eco_drc.rpt -or_seed $::env(ROUTE_SEED) \
  -droute_end_iter $::env(ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1
write_db $stage/7_2_eco.odb
if {![design_is_routed -verbose]} {
  file rename -force $stage/7_2_eco.odb $stage/7_2_eco_open.odb
  error "the ECO route left nets unrouted"
}
