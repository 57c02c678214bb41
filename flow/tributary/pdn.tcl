# Tributary power grid
source flow/common/libraries.tcl
read_db $::env(STAGE_DIR)/2_floorplan.odb

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails, M5 and M6 straps, with the M6 straps as the supply pins that the top connects to
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_WIDTH) -spacing $::env(M5_SPACING) \
  -pitch $::env(M5_PITCH) -offset $::env(M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(M6_WIDTH) -spacing $::env(M6_SPACING) \
  -pitch $::env(M6_PITCH) -offset $::env(M6_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAM supply pins run along M4, so the M5 straps over each bank take them down.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

puts "pdn: building the grid"
pdngen

# Drop the pins that pdngen makes where the rails meet the die's side edges,
# so that the partition's supply pins are its M6 straps alone.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set dropped 0
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M6"} {
        odb::dbBox_destroy $box
        incr dropped
      }
    }
  }
  puts "pdn: dropped $dropped rail end pins of $net"
}

# Stop on any cell or macro that the grid does not reach.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/3_pdn_$net.txt
}

write_db $::env(STAGE_DIR)/3_pdn.odb
