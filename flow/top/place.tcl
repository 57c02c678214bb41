# Top placement
source flow/common/libraries.tcl
source flow/common/partition_views.tcl

read_db $::env(STAGE_DIR)/3_pdn.odb
source flow/common/constraints.tcl

# global placement
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# stitch the top's flops into the chains now that they have their places
source flow/common/scan.tcl
# The fenced end registers are clocked well ahead of the stations, so a
# scan hop from one of them into a station register needs the whole lead as
# hold (up to 156 ps at SS on 19 such hops in top-flow-11). Within each
# chain's share of the top's flops, stitch the fenced registers first, right
# behind the partitions, whose registers are late too, and the stations after
# them: each chain then has one hop from an early flop into a late one. With
# the fenced registers last, the hop from the east fence to the flop that
# ends the chain near its scan-out pin ran 420 um with every repeater stuck
# in the fence (580 ps of slew, top-flow-14).
rename scan_order location_order
proc scan_order {block flops} {
  set late {}
  set early {}
  foreach inst $flops {
    if {[$inst getGroup] ne "NULL"} {
      lappend early $inst
    } else {
      lappend late $inst
    }
  }
  return [concat [location_order $block $early] [location_order $block $late]]
}
stitch_top_chains dsp_clk fab_clk scan_in scan_out cpr_tributary
estimate_parasitics -placement

# buffer the ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs

# Put the west and east port buffers into their ends' fences. Left outside,
# they sat east of the capture fence and every input bit crossed the mouth of
# the spine twice, which overflowed global routing there.
source flow/top/fences.tcl
fence_port_paths {eq_*} west_capture
fence_port_paths {fec_*} east_align
# Buffer every long hop into a partition's input along its way, up the channel
# and then along the spine, because no repeater can stand over a partition and
# repair_design left the scan-in hop to u_tributary_s2 at 432 ps of slew.
source flow/top/hops.tcl
buffer_partition_hops $::env(HOP_PITCH) $::env(HOP_BUFFER)

# Cap wire length as well, because the partitions' views set no slew limit on
# their pins and a bare 600 um hop between two of them was left unbuffered.
# Repair slew with margin, since routing adds to it (20 pins over the limit in
# sig-top-1).
repair_design -max_wire_length 150 -slew_margin 20 -cap_margin 20
fence_cells_inside {west_capture east_align}

# Legalize with room to move repeaters that repair_design drops over a
# partition, half a partition's height away from the nearest row.
detailed_placement -max_displacement {200 100}
optimize_mirroring
check_placement -verbose
global_connect

# placed timing at the slow corner with ideal clocks
estimate_parasitics -placement
set reports $::env(REPORT_DIR)
file mkdir $reports
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $reports/4_place_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/4_place_paths.txt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 > $reports/4_place_hold.txt

# summarize the slow corner, in ps, per clock and in all
set summary [open $reports/4_place_summary.txt w]
foreach clock {dsp_clk fab_clk} {
  set paths [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock]]
  if {[llength $paths] == 0} {
    error "no setup path ends on $clock"
  }
  puts $summary [format "setup_wns_%s %.1f" $clock [get_property [lindex $paths 0] slack]]
}
puts $summary [format "setup_wns %.1f" [worst_slack -max -corner slow]]
puts $summary [format "setup_tns %.1f" [total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns %.1f" [worst_slack -min -corner slow]]
puts $summary [format "hold_wns_fast %.1f" [worst_slack -min -corner fast]]
close $summary
puts "place: slow corner, ideal clocks, ps"
puts [read [open $reports/4_place_summary.txt]]

write_db $::env(STAGE_DIR)/4_place.odb
