# Top clock tree
source flow/common/libraries.tcl
source flow/common/partition_views.tcl
read_db $::env(STAGE_DIR)/4_place.odb
source flow/common/constraints.tcl
source flow/top/clock_rc.tcl
source flow/top/clock_trunk.tcl
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# targets: the partition's port registers sit this long after its clock pin
set port_latency [read_port_latency $::env(PARTITION_LATENCY)]
puts [format "cts: partition port registers %.1f ps after the clock pin at SS" $port_latency]

# the spine's centre line, between the two rows of partitions
set south 0
set north 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set south [expr {max($south, [ord::dbu_to_microns [$box yMax]])}]
    } else {
      set north [expr {min($north, [ord::dbu_to_microns [$box yMin]])}]
    }
  }
}
set ::env(SPINE_CENTRE) [expr {($south + $north) / 2.0}]
puts "cts: spine from $south to $north um"

# sink groups of each clock
set dsp_groups [clock_sink_groups $block dsp_clk]
set fab_groups [clock_sink_groups $block fab_clk]

# DSP trunk along the spine, a tap for each column pair, the spine's ends
# and each station group, then a tree under every group
set dsp_taps [build_spine_trunk $block dsp_clk $dsp_groups]
set fab_taps [build_spine_trunk $block fab_clk $fab_groups]
set leaf_roots [concat [dict get $dsp_taps roots] [dict get $fab_taps roots]]
set leaf_nets [concat $leaf_roots [gated_clock_nets $block $leaf_roots]]
puts "cts: trees under [llength $leaf_nets] nets"
repair_clock_inverters
clock_tree_synthesis -clk_nets $leaf_nets -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# Balance with the built tree: each partition branch to the latest partition
# pin, and every group of the top's registers to that pin plus the
# partition's port-register latency.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source flow/common/constraints.tcl
source flow/top/clock_rc.tcl
file mkdir $reports
set record [open $reports/5_cts_balance.txt w]
report_clock_groups $record "before balancing" $dsp_taps
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set added [balance_spine_taps $dsp_taps $port_latency $round]
  puts "cts: balancing round $round added $added delay buffers"
  if {$added == 0} {
    break
  }
}
estimate_parasitics -placement
report_clock_groups $record "after balancing" $dsp_taps
report_port_groups $record "after balancing, port groups"
close $record

# legalize the new clock cells; hold and setup are repaired in cts_repair.tcl
detailed_placement -max_displacement {200 100}
check_placement -verbose
write_db $::env(STAGE_DIR)/5_1_tree.odb
