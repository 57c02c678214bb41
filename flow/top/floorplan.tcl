# Top floorplan
source flow/common/libraries.tcl
set platform $::env(PLATFORM_DIR)
set stage $::env(STAGE_DIR)

# read the layouts and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
read_lef $::env(PARTITION_LEF)
read_verilog $stage/1_synth.v
link_design cpr_top

set db [ord::get_db]
set tech [$db getTech]
set partition [$db findMaster cpr_tributary]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# partition outline, which must be whole row pairs so that the MX copies stay on the row grid
set partition_width [$partition getWidth]
set partition_height [$partition getHeight]
if {$partition_height % (2 * $row_height) != 0} {
  error "the partition height [um $partition_height] um is not a whole number of row pairs"
}
puts "floorplan: partition [um $partition_width] x [um $partition_height] um"

# Put the partitions' x origins on a grid of sites and of the pitches of the
# layers that their pins use, so that every copy's pins stay on the top's tracks.
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set grid $site_width
set pin_layers {}
foreach mterm [$partition getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {[lsearch $pin_layers [$layer getName]] < 0} {
        lappend pin_layers [$layer getName]
        set pitch [$layer getPitch]
        set grid [expr {$grid / [gcd $grid $pitch] * $pitch}]
      }
    }
  }
}
puts "floorplan: partition pins on $pin_layers, column grid [um $grid] um"

# spine height from its track count
source $::env(SPINE_FILE)
set spine [ord::microns_to_dbu $spine_height]
if {$spine % (2 * $row_height) != 0} {
  error "the spine height $spine_height um is not a whole number of row pairs"
}

# Swap in the scan flip-flops before any of them is fenced, because the swap
# creates each flip-flop anew.
source flow/common/scan.tcl
swap_scan_flops scan_en

# Find the flip-flops at a set of ports, and the cells between them: the
# flip-flops on a port's net, and for an output the flip-flop behind a chain
# of single-input cells that drives it (one inverter after a flip-flop with
# only a QN output, or more where synthesis shared the inverted output with
# the alignment logic). fec_data[233] sat behind two inverters, escaped a
# search that followed one, and was clocked with the stations 115 ps after
# the other alignment registers (sig-top-3).
proc single_input {inst} {
  set inputs {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend inputs $input
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc port_flops {pattern} {
  set block [ord::get_db_block]
  set found {}
  foreach port [get_ports $pattern] {
    set net [$block findNet [get_full_name $port]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set found [$inst getName] $inst
      }
    }
    # back from the port through its driver, at most three cells deep
    set path {}
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] isBlock]} {
        break
      }
      if {[[$driver getMaster] isSequential]} {
        if {$depth > 0} {
          dict set found [$driver getName] $driver
          foreach cell $path {
            dict set found [$cell getName] $cell
          }
        }
        break
      }
      set input [single_input $driver]
      if {$input eq ""} {
        break
      }
      lappend path $driver
      set net [$input getNet]
    }
  }
  return [dict values $found]
}

# Size each end of the spine for the flip-flops at its ports, at the end
# utilization over the spine's height.
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Take in every cell of the capture and alignment units as well: a valid
# flip-flop whose output also feeds logic in the spine escaped the port
# search and was placed 270 um from its pin.
proc unit_cells {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}
# The capture valid registers take their name from the station input that
# they feed (tributary[t].u_station_in.spine_valid) and sit behind a gate, so
# that neither the port search nor the unit's name found them: left out,
# they were clocked with the stations and missed the equalizer hold by 82 ps
# (top-flow-11). The configuration's overflow-clear registers count among
# the port registers, so they stand with the capture registers on the west
# tap; and the low-confidence flags, which the alignment registers feed
# directly, stand with those on the east tap.
# Distinct cells in the order of their names. A database handle's name holds
# the object's address, so a list sorted by handles changes from one session
# to the next, and with it the order of the fences' members and the placement
# (the top's floorplan differed between two builds from the same inputs in
# release-1).
proc by_name {insts} {
  set named {}
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  set sorted {}
  foreach name [lsort [dict keys $named]] {
    lappend sorted [dict get $named $name]
  }
  return $sorted
}
set west_flops [by_name [concat [port_flops eq_*] \
  [unit_cells {*.u_west_capture.* capture_valid* *.u_station_in.spine_valid* config_overflow_clear*}]]]
set east_flops [by_name [concat [port_flops fec_*] \
  [unit_cells {*.u_east_align.* *.u_lowconf.low_q* *.u_lowconf.low_valid_q*}]]]
# Count the port buffer of every pin and the hold buffers that the clock-tree
# stage expects on every input into the ends' area.
set buffer [$db findMaster $::env(END_BUFFER)]
set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
set west_area [expr {[cell_area $west_flops] + [llength [get_ports eq_*]] * (1 + $::env(END_HOLD_BUFFERS)) * $buffer_area}]
set east_area [expr {[cell_area $east_flops] + [llength [get_ports fec_*]] * $buffer_area}]
set end_area [expr {max($west_area, $east_area)}]
set end_width [expr {int(ceil(($end_area / ($spine_height * $::env(END_UTILIZATION))) / [um $grid])) * $grid}]
puts [format "floorplan: port cells %.1f um2 west, %.1f um2 east, ends %.3f um wide" $west_area $east_area [um $end_width]]

# columns at the widest channel that the grid allows within the limit
set column_pitch [expr {(($partition_width + [ord::microns_to_dbu $::env(CHANNEL_MAX)]) / $grid) * $grid}]
set channel [expr {$column_pitch - $partition_width}]
if {$channel <= 0} {
  error "no channel fits within $::env(CHANNEL_MAX) um"
}
set columns 4

# Keep the core a row pair and a column grid step inside the die, because
# pdngen drops the vias of rails that lie on the die edge.
set margin_x $grid
set margin_y [expr {2 * $row_height}]
set core_width [expr {2 * $end_width + $columns * $partition_width + ($columns - 1) * $channel}]
set core_height [expr {2 * $partition_height + $spine}]
set width [expr {$core_width + 2 * $margin_x}]
set height [expr {$core_height + 2 * $margin_y}]
set spine_bottom [expr {$margin_y + $partition_height}]
set spine_top [expr {$spine_bottom + $spine}]
puts "floorplan: die [um $width] x [um $height] um, channels [um $channel] um, spine [um $spine_bottom] to [um $spine_top] um"

# outline, rows and tracks
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 [um $width] [um $height]] \
  -core_area [list [um $margin_x] [um $margin_y] [um [expr {$width - $margin_x}]] [um [expr {$height - $margin_y}]]]
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# partitions: south row R0 with its pins up, north row MX with its pins down
set placed 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition} {
    continue
  }
  if {![regexp {^u_tributary_([sn])([0-3])$} [$inst getName] -> row column]} {
    error "unexpected partition [$inst getName]"
  }
  set x [expr {$margin_x + $end_width + $column * $column_pitch}]
  if {$row eq "s"} {
    set y $margin_y
    set orient R0
  } else {
    set y $spine_top
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orient -exact
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    error "[$inst getName] landed at ([um [$box xMin]], [um [$box yMin]]) instead of ([um $x], [um $y])"
  }
  puts "floorplan: [$inst getName] at ([um $x], [um $y]) $orient"
  incr placed
}
if {$placed != 8} {
  error "expected 8 partitions, placed $placed"
}

# Fence the flip-flops at the west and east ports into their ends of the spine.
# Left free, they drift towards the stations and lengthen the port paths.
proc fence {name insts x0 x1 y0 y1} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "floorplan: [llength $insts] cells fenced in $name"
}
set west_edge $margin_x
set east_edge [expr {$width - $margin_x}]
fence west_capture $west_flops $west_edge [expr {$west_edge + $end_width}] $spine_bottom $spine_top
fence east_align $east_flops [expr {$east_edge - $end_width}] $east_edge $spine_bottom $spine_top

# West and east pins lie in the spine's height, each tributary's bus next to the
# row that it serves: inputs leave the spine nearest first, outputs join it nearest last.
proc bus_pins {prefix width tributary} {
  set pins [list ${prefix}_valid\[$tributary\]]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins ${prefix}_data\[[expr {$tributary * $width + $bit}]\]
  }
  return $pins
}
set west_pins {}
foreach tributary {0 1 2 3} {
  lappend west_pins {*}[bus_pins eq 128 $tributary]
}
# The DSP clock and reset enter in the middle, where the trunk starts.
lappend west_pins dsp_clk dsp_rst_n
foreach tributary {7 6 5 4} {
  lappend west_pins {*}[bus_pins eq 128 $tributary]
}
set east_pins {}
foreach tributary {3 2 1 0 4 5 6 7} {
  lappend east_pins {*}[bus_pins fec 64 $tributary]
}

# Spread a list of pins evenly, in order, over the M4 and M6 tracks of one edge
# between y0 and y1, because neither layer alone holds the west bus.
proc place_edge_pins {pins x y0 y1} {
  set block [ord::get_db_block]
  set slots {}
  foreach name {M4 M6} {
    set layer [[ord::get_db_tech] findLayer $name]
    foreach y [[$block findTrackGrid $layer] getGridY] {
      if {$y > $y0 && $y < $y1} {
        lappend slots [list $y $name [$layer getWidth]]
      }
    }
  }
  set slots [lsort -integer -index 0 $slots]
  set count [llength $pins]
  if {$count > [llength $slots]} {
    error "$count pins do not fit on [llength $slots] tracks"
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {($index * [llength $slots]) / $count}]] y name thickness
    place_pin -pin_name [lindex $pins $index] -layer $name -location [list [um $x] [um $y]] \
      -pin_size [list 0.24 [um $thickness]] -force_to_die_boundary
  }
  puts "floorplan: $count pins on [llength $slots] tracks at x = [um $x]"
}
# Spread the east pins a little beyond the spine's height into the end
# region beside the partitions, so that pin access does not crowd the fence
# (72 of the 89 router violations of top-flow-5 sat in the east fence). The
# west pins stay within the spine: spread there, their nets and the hold
# buffers overflowed global routing beside the partitions (topdev-flow-8).
set west_spread [ord::microns_to_dbu $::env(PIN_SPREAD_WEST)]
set east_spread [ord::microns_to_dbu $::env(PIN_SPREAD_EAST)]
place_edge_pins $west_pins 0 [expr {$spine_bottom - $west_spread}] [expr {$spine_top + $west_spread}]
place_edge_pins $east_pins $width [expr {$spine_bottom - $east_spread}] [expr {$spine_top + $east_spread}]

# The AHB, fabric clock and scan pins sit under the central channel of the south row.
set channel_left [expr {$margin_x + $end_width + 2 * $column_pitch - $channel}]
set channel_right [expr {$margin_x + $end_width + 2 * $column_pitch}]
set south_pins {}
foreach port [get_ports {ahb_* fab_* scan_*}] {
  lappend south_pins [get_full_name $port]
}
set_io_pin_constraint -region bottom:[um $channel_left]-[um $channel_right] -pin_names $south_pins

# Vertical pins on M5 only: on M7 they lay under the supply straps, and the
# router could not reach them without shorts (top-route-1).
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 1 -min_distance_in_tracks

# well taps and end caps
set tap TAPCELL_ASAP7_75t_[string map {LVT L RVT R SLVT SL} [lindex $::env(FLOW_VT) 0]]
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# report the outline
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
file mkdir $::env(REPORT_DIR)
set report [open $::env(REPORT_DIR)/2_floorplan.txt w]
foreach {label value} [list \
  "die (um)" "[um $width] x [um $height]" \
  "partition (um)" "[um $partition_width] x [um $partition_height]" \
  "spine (um)" "[um $spine] from y = [um $spine_bottom]" \
  "channel (um)" [um $channel] \
  "end width (um)" [um $end_width] \
  "column pitch (um)" [um $column_pitch] \
  "top cell area with taps (um2)" [format %.1f $cell_area] \
  "row area outside the partitions (um2)" [format %.1f $row_area] \
  "top utilization of its rows" [format %.4f [expr {$cell_area / $row_area}]]] {
  puts $report [format "%-40s %s" $label $value]
  puts [format "floorplan: %-40s %s" $label $value]
}
close $report

write_db $stage/2_floorplan.odb
