# Feed points of the bumps over the block

# Each rail has 16 um pads on a 50 um grid, VSS offset by half a pitch in
# both directions. The feed points are the M9 strap points of the pad's net
# inside each pad.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set bump_pitch 50.0
set pad_size 16.0

# Center the pads of both rails, together a grid of half the pitch, on the
# span where a whole pad fits. A grid centered on one rail can leave the
# other rail's edge pads half off the die.
set half_pitch [expr {$bump_pitch / 2.0}]
set starts {}
foreach size [list $die_width $die_height] {
  set span [expr {$size - $pad_size}]
  set spare [expr {$span - floor($span / $half_pitch) * $half_pitch}]
  lappend starts [expr {($pad_size + $spare) / 2.0}]
}
lassign $starts start_x start_y

set lines {}
foreach net_name {VDD VSS} offset {0.0 0.5} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }

  set first_x [expr {$start_x + $offset * $bump_pitch}]
  set first_y [expr {$start_y + $offset * $bump_pitch}]
  set points {}
  set pads 0
  for {set x $first_x} {$x <= $die_width - $pad_size / 2.0} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first_y} {$y <= $die_height - $pad_size / 2.0} {set y [expr {$y + $bump_pitch}]} {
      incr pads
      foreach strap $straps {
        lassign $strap left right bottom top
        set middle [expr {($left + $right) / 2.0}]
        if {abs($middle - $x) <= $pad_size / 2.0 && $y >= $bottom && $y <= $top} {
          lappend points [format {["M9", %.3f, %.3f]} $middle $y]
        }
      }
    }
  }
  puts "bumps: $net_name has $pads pads and [llength $points] feed points"
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
}

set out [open $::env(KVPF_BUILD)/power_sources.toml w]
puts $out "\[power\]"
puts $out [join $lines "\n"]
close $out
puts "bumps: wrote $::env(KVPF_BUILD)/power_sources.toml"
