# Top power grid
source flow/common/libraries.tcl
read_db $::env(STAGE_DIR)/2_floorplan.odb

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Fit the M8 or M9 mesh to one axis of the die. The straps come in VDD and
# VSS pairs, and the end pairs are centred a quarter pitch inside the die
# edges, so that both rails have a strap and a bump within half a pitch of
# every edge, where the capture and alignment fences sit. The pitch is the
# widest within MESH_PITCH that spans the die so. Returns the pitch and the
# first strap's offset from the core's lower edge.
proc fit_mesh {die_low die_high core_low} {
  set length [expr {[um $die_high] - [um $die_low]}]
  set steps [expr {ceil($length / $::env(MESH_PITCH) - 0.5)}]
  set pitch [expr {floor(1000.0 * $length / ($steps + 0.5)) / 1000.0}]
  set pair [expr {$::env(MESH_WIDTH) + $::env(MESH_SPACING)}]
  if {$pair > $pitch / 2.0} {
    error "a pair of $pair um does not fit within half of the $pitch um pitch"
  }
  set offset [expr {[um $die_low] + ($pitch - 2.0 * $pair) / 4.0 - [um $core_low]}]
  if {$offset < 0} {
    error "the first strap lies outside the core"
  }
  return [list $pitch [format %.3f $offset]]
}
lassign [fit_mesh [$die yMin] [$die yMax] [$core yMin]] m8_pitch m8_offset
lassign [fit_mesh [$die xMin] [$die xMax] [$core xMin]] m9_pitch m9_offset
puts "pdn: M8 pairs every $m8_pitch um from $m8_offset um, M9 pairs every $m9_pitch um from $m9_offset um"

# Fit VDD and VSS pairs of M7 straps between low and high, at most limit
# apart. Flush pairs have their outer edges on low and high; the others are
# centred in equal shares of the span. Returns the pitch, the first strap's
# centre and the number of pairs.
proc fit_pairs {low high limit flush} {
  set width $::env(M7_WIDTH)
  set outer [expr {2 * $width + $::env(M7_SPACING)}]
  if {$flush} {
    set span [expr {$high - $low - $outer}]
    set steps [expr {max(1, int(ceil($span / $limit)))}]
    set pitch [expr {floor(1000.0 * $span / $steps) / 1000.0}]
    return [list $pitch [expr {$low + $width / 2.0}] [expr {$steps + 1}]]
  }
  set steps [expr {int(ceil(($high - $low) / $limit))}]
  set pitch [expr {floor(1000.0 * ($high - $low) / $steps) / 1000.0}]
  return [list $pitch [expr {$low + ($pitch - $outer + $width) / 2.0}] $steps]
}

# Find the partition columns and the rows of the end regions beside them,
# which the partitions' halos cut short.
set partition_low [$die xMax]
set partition_high [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cpr_tributary"} {
    set partition [$inst getMaster]
    set partition_low [expr {min($partition_low, [[$inst getBBox] xMin])}]
    set partition_high [expr {max($partition_high, [[$inst getBBox] xMax])}]
  }
}
set west_high [$core xMin]
set east_low [$core xMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $partition_low} {
    set west_high [expr {max($west_high, [$box xMax])}]
  }
  if {[$box xMin] >= $partition_high} {
    set east_low [expr {min($east_low, [$box xMin])}]
  }
}

# M7 straps over the spine, every M7_PITCH per rail. Between the end regions
# they keep their phase from the core's west edge, where the routed top had
# them. Over each end region a pair sits at both ends of the rows, so that no
# rail there is fed from one end only.
set pitch $::env(M7_PITCH)
set outer [expr {2 * $::env(M7_WIDTH) + $::env(M7_SPACING)}]
set first [expr {int(ceil(([um $west_high] - [um [$core xMin]] - $::env(M7_OFFSET) + $::env(M7_WIDTH) / 2.0) / $pitch))}]
set last [expr {int(floor(([um $east_low] - [um [$core xMin]] - $::env(M7_OFFSET) - $outer + $::env(M7_WIDTH) / 2.0) / $pitch))}]
set middle_start [expr {[um [$core xMin]] + $::env(M7_OFFSET) + $first * $pitch}]
set m7_regions [list \
  [fit_pairs [um [$core xMin]] [um $west_high] $pitch 1] \
  [list $pitch $middle_start [expr {$last - $first + 1}]] \
  [fit_pairs [um $east_low] [um [$core xMax]] $pitch 1]]

# M1 and M2 rails, M7 straps and an M8 and M9 mesh, with the M9 straps as the top's supply pins
# M6 stays free in the spine for signals, so the rails reach M7 through via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach region $m7_regions {
  lassign $region pitch centre count
  puts [format "pdn: %d M7 pairs every %.3f um from x = %.3f um" $count $pitch $centre]
  add_pdn_stripe -grid core -layer M7 -width $::env(M7_WIDTH) -spacing $::env(M7_SPACING) \
    -pitch $pitch -offset [format %.3f [expr {$centre - [um [$core xMin]]}]] -number_of_straps $count -extend_to_boundary
}
add_pdn_stripe -grid core -layer M8 -width $::env(MESH_WIDTH) -spacing $::env(MESH_SPACING) \
  -pitch $m8_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $::env(MESH_WIDTH) -spacing $::env(MESH_SPACING) \
  -pitch $m9_pitch -offset $m9_offset -extend_to_boundary

# Give every via array above M1 a cut pitch, because pdngen's defaults break
# the deck's cut spacing. The rail stack's V6 cuts stood 66 nm apart (34 nm
# of space against 45), and the pitch applies to each cut layer of the stack.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The partitions' supply pins are M6 straps. Over the partitions the M7 straps
# carry the partitions' current and are denser than over the spine; pdngen
# cuts the spine's straps at the partition edges.
lassign [fit_pairs 0 [um [$partition getWidth]] $::env(M7_PARTITION_PITCH) 0] pitch centre count
puts [format "pdn: %d M7 pairs every %.3f um over each partition" $count $pitch]
define_pdn_grid -name partition -macro -cells cpr_tributary -voltage_domains CORE -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid partition -layer M7 -width $::env(M7_WIDTH) -spacing $::env(M7_SPACING) \
  -pitch $pitch -offset [format %.3f $centre]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen

# Stop on any cell or partition that the grid does not reach.
file mkdir $::env(REPORT_DIR)
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/3_pdn_$net.txt
}

# Stop on a partition whose supply pins are not on the supply nets.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cpr_tributary"} {
    continue
  }
  foreach net {VDD VSS} {
    set iterm [$inst findITerm $net]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      error "[$inst getName] $net is not on the $net net"
    }
  }
}

# The DEF gives the bump plan its straps and the deck its layout.
write_db $::env(STAGE_DIR)/3_pdn.odb
write_def $::env(STAGE_DIR)/3_pdn.def
