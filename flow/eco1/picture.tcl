# Cells of a top database for scripts/eco_picture.py: the die, the
# partitions' boxes and every standard cell but fill and taps (name, master,
# centre in um), one line each.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(CELL_DUMP) w]
set die [$block getDieArea]
puts $out "die\t[expr {[$die xMax] / 1000.0}]\t[expr {[$die yMax] / 1000.0}]"
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $out "block\t[$inst getName]\t[expr {[$box xMin] / 1000.0}]\t[expr {[$box yMin] / 1000.0}]\t[expr {[$box xMax] / 1000.0}]\t[expr {[$box yMax] / 1000.0}]"
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  puts $out "cell\t[$inst getName]\t[$master getName]\t[expr {([$box xMin] + [$box xMax]) / 2000.0}]\t[expr {([$box yMin] + [$box yMax]) / 2000.0}]"
  incr cells
}
close $out
puts "eco picture: $cells cells of $::env(PICTURE_DB) in $::env(CELL_DUMP)"
