# Abstract view
set partition cpr_tributary

# name the top for its own hand-off abstract
if {[info exists ::env(ABSTRACT_DESIGN)]} {
  set partition $::env(ABSTRACT_DESIGN)
}
set lef_out $::env(ABSTRACT_LEF)
file mkdir [file dirname $lef_out]

if {$::env(ABSTRACT_SOURCE) ne ""} {
  # write the abstract of the partition's own database
  puts "abstract: from $::env(ABSTRACT_SOURCE)"
  read_db $::env(ABSTRACT_SOURCE)
} else {
  # Until the partition has a power grid, stand in for it with its planned
  # outline, its pin file and the M6 straps of its grid.
  puts "abstract: provisional, from the planned outline"
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_verilog $::env(PORTS_FILE)
  link_design $partition

  set width $::env(PARTITION_WIDTH)
  set height $::env(PARTITION_HEIGHT)
  initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" -core_area "0 0 $width $height"
  source $platform/openRoad/make_tracks.tcl

  # place the spine edge pins from the partition's pin file
  set pins [open $::env(PIN_FILE)]
  while {[gets $pins line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line pin x layer
    place_pin -pin_name $pin -layer $layer -location [list $x $height] -pin_size {0.024 0.240} -force_to_die_boundary
  }
  close $pins

  # draw the supply pins as the partition's M6 straps, VDD first in each pair
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set strap_width $::env(M6_WIDTH)
  set strap_step [expr {$::env(M6_WIDTH) + $::env(M6_SPACING)}]
  foreach {name use shift} [list VDD POWER 0 VSS GROUND $strap_step] {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $use
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType $use
    for {set y [expr {$::env(M6_OFFSET) + $shift}]} {$y + $strap_width <= $height} {set y [expr {$y + $::env(M6_PITCH)}]} {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m6 0 [ord::microns_to_dbu $y] [ord::microns_to_dbu $width] \
        [ord::microns_to_dbu [expr {$y + $strap_width}]]
      $bpin setPlacementStatus FIRM
    }
  }

  # block the partition's own routing layers
  foreach name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] 0 0 \
      [ord::microns_to_dbu $width] [ord::microns_to_dbu $height]
  }
}

set block [ord::get_db_block]
if {[$block getName] ne $partition} {
  error "expected the block $partition, found [$block getName]"
}

# Stop on a block without supply pins, because the grid above could not reach it.
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || [llength [$supply getBTerms]] == 0} {
    error "$partition has no $net pins"
  }
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced pins of $partition are not placed"
}

write_abstract_lef -bloat_occupied_layers $lef_out
set die [$block getDieArea]
puts "abstract: $lef_out, [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um,\
  [llength [$block getBTerms]] pins"
