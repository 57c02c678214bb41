# Top power grid alone
read_db $::env(STAGE_DIR)/3_pdn.odb

# Remove the cells that placement has yet to place, so that the deck judges
# the grid, the taps and the partitions, and the database equals the layout.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "grid_only: removed $removed unplaced cells, kept [llength [$block getInsts]]"

write_db $::env(STAGE_DIR)/3_pdn_grid.odb
write_def $::env(STAGE_DIR)/3_pdn_grid.def
