# Tributary floorplan
source flow/common/libraries.tcl

# read the layouts and the netlist
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(STAGE_DIR)/1_synth.v
link_design $::env(DESIGN)

# outline, rows and tracks; the core stands clear of the south and north
# edges so that the outer rails keep their vias
set width $::env(CORE_WIDTH)
set margin $::env(CORE_MARGIN)
set core_top [expr {$margin + $::env(CORE_HEIGHT)}]
set height [expr {$core_top + $margin}]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" -core_area "0 $margin $width $core_top"
source $platform/openRoad/make_tracks.tcl
source flow/common/constraints.tcl

set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_pair [expr {2 * [ord::dbu_to_microns [$site getHeight]]}]
if {abs($height / $row_pair - round($height / $row_pair)) > 1e-6} {
  error "the die height $height um is not a whole number of $row_pair um row pairs"
}

# SRAM banks: input banks in two rows of four on the west edge with their pins
# turned east, output banks in two rows of two on the east edge with their pins
# turned west, each with a channel on its pin side
set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set channel $::env(MACRO_CHANNEL)
set column_pitch [expr {ceil(($sram_width + $channel) / $site_width) * $site_width}]
set row_pitch [expr {ceil($sram_height / $row_pair) * $row_pair}]

# Lift each SRAM so that its pins, which lie on the M4 pitch, sit on the M4
# tracks. Half a track off, the router found no path to the pins
# (DRT-0255 on the output bank at the die's south-east corner).
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track0 [lindex $m4_tracks 0]
set track_step [expr {[lindex $m4_tracks 1] - $track0}]
set pin_box [[lindex [[$sram findMTerm clk] getMPins] 0] getBBox]
set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
proc on_track {y} {
  global track0 track_step pin_center
  set y [ord::microns_to_dbu $y]
  set lift [expr {($track0 - $pin_center - $y) % $track_step}]
  return [ord::dbu_to_microns [expr {$y + $lift}]]
}

set placed {input 0 output 0}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_input_turn.*g_bank\\?\[(\d+)\\?\].*u_bank.*u_macro} $name -> bank]} {
    set turn input
    set x [expr {($bank % 4) * $column_pitch}]
    set y [expr {$margin + ($bank / 4) * $row_pitch}]
    set orient MY
  } elseif {[regexp {u_output_turn.*g_bank\\?\[(\d+)\\?\].*u_bank.*u_macro} $name -> bank]} {
    set turn output
    set x [expr {$width - $sram_width - ($bank % 2) * $column_pitch}]
    set x [expr {floor($x / $site_width) * $site_width}]
    set y [expr {$margin + ($bank / 2) * $row_pitch}]
    set orient R0
  } else {
    error "SRAM $name belongs to neither corner turn"
  }
  set y [on_track $y]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  dict incr placed $turn
  puts "floorplan: $turn bank $bank at ($x, $y) $orient"
}
if {[dict get $placed input] != 8 || [dict get $placed output] != 4} {
  error "expected 8 input and 4 output banks, placed $placed"
}

# Keep the pin channels free of logic during global placement, so that the
# SRAM hold buffers and the pin access find room there later.
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram} {
    continue
  }
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $x1 $y0 [expr {$x1 + $channel}] $y1] -soft
  } else {
    create_blockage -region [list [expr {$x0 - $channel}] $y0 $x0 $y1] -soft
  }
}

# spine edge pins in the stations' bit order
set pins [open $::env(PIN_FILE)]
set pin_count 0
while {[gets $pins line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line pin x layer
  place_pin -pin_name $pin -layer $layer -location [list $x $height] -pin_size {0.024 0.240} -force_to_die_boundary
  incr pin_count
}
close $pins
if {$pin_count != [llength [$block getBTerms]]} {
  error "the pin file places $pin_count of [llength [$block getBTerms]] ports"
}

# well taps and end caps
set tap TAPCELL_ASAP7_75t_[string map {LVT L RVT R SLVT SL} [lindex $::env(FLOW_VT) 0]]
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# scan flip-flops
source flow/common/scan.tcl
swap_scan_flops $::env(SCAN_ENABLE)

# report the outline that the netlist asks for at the target utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$width * $::env(CORE_HEIGHT)}]
set wanted [expr {($cell_area + $macro_area) / $::env(UTILIZATION)}]
set wanted_height [expr {round(sqrt($wanted / 1.6) / $row_pair) * $row_pair}]
set wanted_width [expr {ceil($wanted / $wanted_height / $site_width) * $site_width}]
set report [open $::env(REPORT_DIR)/2_floorplan.txt w]
foreach {label value} [list \
  "die (um)" "$width x $height" \
  "core (um)" "$width x $::env(CORE_HEIGHT)" \
  "cell area with scan flops and taps (um2)" [format %.1f $cell_area] \
  "macro area (um2)" [format %.1f $macro_area] \
  "utilization" [format %.4f [expr {($cell_area + $macro_area) / $core_area}]] \
  "core at $::env(UTILIZATION) and 1.6:1 (um)" "$wanted_width x $wanted_height"] {
  puts $report [format "%-45s %s" $label $value]
  puts [format "floorplan: %-45s %s" $label $value]
}
close $report

# Stop when the outline no longer gives the planned utilization, so that a
# grown netlist is met by a new outline and not by a denser core.
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {abs($utilization - $::env(UTILIZATION)) > 0.01} {
  error [format "utilization %.4f is more than a point off %.2f: set the core to %s x %s um" \
    $utilization $::env(UTILIZATION) $wanted_width $wanted_height]
}

write_db $::env(STAGE_DIR)/2_floorplan.odb
