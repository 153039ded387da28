# KVPF LEF abstract

# The stock abstract gives the outline and the signal pins. Its supply pins
# are the M9 straps alone, and its obstructions cover every layer, the
# signal pins and the M8 and M9 straps included. Both are written again
# below from the database.
set lef $::env(VIEWS_DIR)/kvpf.lef
write_abstract_lef -bloat_occupied_layers $lef

set block [ord::get_db_block]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc lef_rect {box} {
  lassign $box x0 y0 x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  format "        RECT %.3f %.3f %.3f %.3f ;" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]
}

# Supply pins on the M8 and M9 straps, which the bumps land on
set supply_pins {}
foreach net_name {VDD VSS} use {POWER GROUND} {
  set lines [list "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
  foreach layer_name {M9 M8} {
    set rects {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend rects [lef_rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
    }
    if {![llength $rects]} {
      error "views_abstract: $net_name has no strap on $layer_name"
    }
    lappend lines "      LAYER $layer_name ;" {*}[lsort -unique $rects]
    puts "views_abstract: $net_name has [llength [lsort -unique $rects]] straps on $layer_name"
  }
  lappend lines "    END" "  END $net_name"
  lappend supply_pins {*}$lines
}

# Cut each signal pin out of its layer's obstruction with the layer's
# spacing around it, so that the chip's router can reach it
set cutouts [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      dict lappend cutouts [$layer getName] [list \
        [expr {max([$box xMin] - $spacing, [$die xMin])}] [expr {max([$box yMin] - $spacing, [$die yMin])}] \
        [expr {min([$box xMax] + $spacing, [$die xMax])}] [expr {min([$box yMax] + $spacing, [$die yMax])}]]
    }
  }
}

# Obstruction rectangles of one layer, the die less its cutouts, swept in
# bands between the cutouts' edges and merged upward where they line up
proc obstruction_rects {die_box cutouts} {
  lassign $die_box die_x0 die_y0 die_x1 die_y1
  set edges [list $die_y0 $die_y1]
  foreach cutout $cutouts {
    lappend edges [lindex $cutout 1] [lindex $cutout 3]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set spans {}
    foreach cutout $cutouts {
      lassign $cutout x0 y0 x1 y1
      if {$y0 <= $bottom && $y1 >= $top} {
        lappend spans [list $x0 $x1]
      }
    }
    set x $die_x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend rects [list $x $bottom $x0 $top]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $die_x1} {
      lappend rects [list $x $bottom $die_x1 $top]
    }
  }
  set merged {}
  foreach rect [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $rects]]] {
    set last [lindex $merged end]
    if {[llength $last] && [lindex $last 0] == [lindex $rect 0] && [lindex $last 2] == [lindex $rect 2]
        && [lindex $last 3] == [lindex $rect 1]} {
      lset merged end 3 [lindex $rect 3]
    } else {
      lappend merged $rect
    }
  }
  return $merged
}

# Obstructions over the signal layers M1 to M7, none over M8 and M9
set obstruction [list "  OBS"]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer_cutouts [expr {[dict exists $cutouts $layer_name] ? [dict get $cutouts $layer_name] : {}}]
  set rects [obstruction_rects $die_box $layer_cutouts]
  lappend obstruction "    LAYER $layer_name ;"
  foreach rect $rects {
    lappend obstruction [string range [lef_rect $rect] 2 end]
  }
  puts "views_abstract: $layer_name obstruction of [llength $rects] rectangles around [llength $layer_cutouts] pins"
}
lappend obstruction "  END"

# Replace the stock supply pins and obstructions
set file [open $lef]
set text [read $file]
close $file
foreach name {VDD VSS} {
  if {![regsub "  PIN $name\n.*?  END $name\n" $text "" text]} {
    error "views_abstract: no pin $name in the stock abstract"
  }
}
if {![regsub {  OBS\n.*?  END\nEND kvpf\n} $text "[join [concat $supply_pins $obstruction] \n]\nEND kvpf\n" text]} {
  error "views_abstract: no obstructions at the end of the stock abstract"
}
set file [open $lef w]
puts -nonewline $file $text
close $file
puts "views_abstract: wrote $lef"
