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

# M1 and M2 rails, M7 straps and an M8 and M9 mesh, with the M9 straps as the top's supply pins
# M6 stays free in the spine for signals, so the rails reach M7 through via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $::env(M7_WIDTH) -spacing $::env(M7_SPACING) \
  -pitch $::env(M7_PITCH) -offset $::env(M7_OFFSET) -extend_to_boundary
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

# The partitions' supply pins are M6 straps, which the top's M7 straps cross.
define_pdn_grid -name partition -macro -cells cpr_tributary -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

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
