# Clock tree of the routed top, for scripts/clock_picture.py: every clock
# net's driver and loads with their places (um) and the group of the tap it
# descends from, one line per connection, and the partitions' boxes.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(CLOCK_DUMP) w]
set die [$block getDieArea]
puts $out "die\t[expr {[$die xMax] / 1000.0}]\t[expr {[$die yMax] / 1000.0}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "block\t[$inst getName]\t[expr {[$box xMin] / 1000.0}]\t[expr {[$box yMin] / 1000.0}]\t[expr {[$box xMax] / 1000.0}]\t[expr {[$box yMax] / 1000.0}]"
  }
}
proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
# the group of each net: the tap it descends from, by walking from the taps
set group {}
foreach net [$block getNets] {
  if {[regexp {^(dsp|fab)_clk_tap_(.+?)(_delay_(trim_)?\d+)?_net$} [$net getName] -> clock name]} {
    set pending [list $net]
    while {[llength $pending] > 0} {
      set pending [lassign $pending current]
      if {[dict exists $group [$current getName]]} {
        continue
      }
      dict set group [$current getName] $name
      foreach iterm [$current getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([string match BUF* [$master getName]] || [string match ICG* [$master getName]])} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
  }
}
set lines 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [centre $iterm]
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set driver [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set name [expr {[dict exists $group [$net getName]] ? [dict get $group [$net getName]] : "trunk"}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set kind [expr {[[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] isBlock] ? "sink" : "cell"}]
      puts $out "wire\t$name\t$kind\t[join $driver \t]\t[join [centre $iterm] \t]"
      incr lines
    }
  }
}
close $out
if {$lines == 0} {
  error "clock_picture: no clock net found"
}
puts "clock_picture: $lines connections in $::env(CLOCK_DUMP)"
