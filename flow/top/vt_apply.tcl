# Apply the top's threshold-voltage swaps to its routed database
read_db $::env(STAGE_DIR)/7_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set list [open $::env(STAGE_DIR)/7_1_vt_swaps.txt]
set count 0
while {[gets $list line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "vt apply: no instance $name"
  }
  $inst swapMaster [$db findMaster $master]
  incr count
}
close $list
puts "vt apply: $count cells swapped"
write_db $::env(STAGE_DIR)/7_1_vt.odb
