# Feed points of the bumps over the block

# The bumps form one array of 50 um pitch, whose sites the two rails share,
# alternating in both directions: a site is VDD where its column and row
# indices sum to an even number, VSS where they sum to an odd one. Each pad
# is 16 um. The feed points are the M9 strap points of the pad's net inside
# each pad.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set bump_pitch 50.0
set pad_size 16.0

# Center the array on the span where a whole pad fits
set starts {}
foreach size [list $die_width $die_height] {
  set span [expr {$size - $pad_size}]
  set spare [expr {$span - floor($span / $bump_pitch) * $bump_pitch}]
  lappend starts [expr {($pad_size + $spare) / 2.0}]
}
lassign $starts start_x start_y

set lines {}
foreach net_name {VDD VSS} parity {0 1} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }

  set points {}
  set pads 0
  set column 0
  for {set x $start_x} {$x <= $die_width - $pad_size / 2.0} {set x [expr {$x + $bump_pitch}]} {
    set row 0
    for {set y $start_y} {$y <= $die_height - $pad_size / 2.0} {set y [expr {$y + $bump_pitch}]} {
      incr row
      if {($column + $row - 1) % 2 != $parity} {
        continue
      }
      incr pads
      set pad_points 0
      foreach strap $straps {
        lassign $strap left right bottom top
        set middle [expr {($left + $right) / 2.0}]
        if {abs($middle - $x) <= $pad_size / 2.0 && $y >= $bottom && $y <= $top} {
          lappend points [format {["M9", %.3f, %.3f]} $middle $y]
          incr pad_points
        }
      }
      if {$pad_points == 0} {
        error "bumps: the $net_name pad at ($x, $y) covers no $net_name strap on M9"
      }
      puts [format "bumps: %s pad at (%.2f, %.2f), %d feed points" $net_name $x $y $pad_points]
    }
    incr column
  }
  puts "bumps: $net_name has $pads pads and [llength $points] feed points"
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
}

set out [open $::env(KVPF_BUILD)/power_sources.toml w]
puts $out "\[power\]"
puts $out [join $lines "\n"]
close $out
puts "bumps: wrote $::env(KVPF_BUILD)/power_sources.toml"
