# KVPF threshold-voltage swaps on the routed database
source $::env(PROJECT_DIR)/flow/views.tcl
source $::env(PROJECT_DIR)/flow/clock_tree.tcl
read_db $::env(KVPF_BUILD)/10_eco.odb
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/flow_constraints.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(KVPF_BUILD)/reports
file mkdir $reports

# Read the parasitics that the ECO's route wrote. An extraction in this
# session would strip the router's patch shapes from the wires (183,307 in
# the DEF before, 461 after), and they would be lost with the database.
read_spef -corner slow $reports/eco_after.spef
read_spef -corner fast $reports/eco_after.spef
puts "eco_vt: before the swaps"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_power -corner slow

# The flavors of a cell share one layout (only the implant layers differ),
# so every swap here leaves the routing as it is and needs no new wires.
# Footprints are compared at the end to make sure of it.
set footprints {}
foreach inst [$block getInsts] {
  dict set footprints [$inst getName] [list [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]
}
puts "eco_vt: [protect_clock_trees] clock tree cells marked do-not-touch"

# Hold every slew inside ECO_SLEW_TARGET_PS, below the Liberty limit, so
# that the swaps below keep the signed-off margin
set_max_transition $::env(ECO_SLEW_TARGET_PS) [current_design]

# Cells that may change flavor. Clock tree cells and clock gates keep
# theirs, since their delay is insertion delay. The slow RVT view of the
# XOR and XNOR cells lacks the B to Y arcs, so they never become RVT.
proc vt_stem {cell flavor} {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst isDoNotTouch] || [$inst isFixed]} {
    return ""
  }
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(ICG|XOR|XNOR)} $master_name] || ![regexp "^(.+_ASAP7_75t_)$flavor\$" $master_name -> stem]} {
    return ""
  }
  return $stem
}
proc cell_slack {cell} {
  set slack 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}
# Cells along a list of paths, each once. Gather them all before any swap,
# since a swap frees the paths that the timer returned.
proc path_cells {paths} {
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  return [dict values $cells]
}

# Give every RVT XOR and XNOR cell the LVT flavor, since the slow RVT view
# lacks their B to Y arcs and would leave paths through them untimed
set arcless 0
foreach inst [$block getInsts] {
  if {[regexp {^((XOR|XNOR)[0-9a-z]+_ASAP7_75t_)R$} [[$inst getMaster] getName] -> stem]} {
    $inst swapMaster [$db findMaster ${stem}L]
    incr arcless
  }
}
sta::delays_invalid
puts "eco_vt: $arcless XOR and XNOR cells from RVT to LVT"

# Driver cells of the nets with a pin over its slew or capacitance limit,
# and the count of such pins
proc limit_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers {}
  set misses 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      continue
    }
    incr misses
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      if {$cell ne ""} {
        dict set drivers [get_full_name $cell] $cell
      }
    }
  }
  return [list $misses [dict values $drivers]]
}

# Clock pins still over the limit on the new wires: their tree drivers take
# the SLVT flavor, on the same layout. The limit is judged at the typical
# corner, and ECO_CLOCK_PIN_SLEW_PS at the slow corner stands for it as in
# the ECO. The setup and hold rounds below take up the earlier edges.
proc slow_clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_PIN_SLEW_PS)} {
      lappend pins $pin
    }
  }
  return $pins
}
for {set round 0} {$round < 2} {incr round} {
  set slow [slow_clock_pins]
  set faster {}
  foreach pin $slow {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[regexp {^(.+_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavor]} {
        dict set faster [$inst getName] [list $inst [$db findMaster ${stem}SL]]
      }
    }
  }
  dict for {name entry} $faster {
    lassign $entry inst master
    set protected [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $protected
  }
  sta::delays_invalid
  puts "eco_vt: round $round, [llength $slow] clock pins over $::env(ECO_CLOCK_PIN_SLEW_PS) ps, [dict size $faster] drivers to SLVT"
  if {![dict size $faster]} {
    break
  }
}

# Speed up the paths that the route left short, one flavor step a round.
# The resizer's own swap-only repair had not ended after 20 minutes on
# 433 endpoints.
for {set round 0} {$round < 10} {incr round} {
  set short [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $short]} {
    break
  }
  set faster {}
  foreach cell [path_cells $short] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch] || [$inst isFixed] || [regexp {^ICG} [[$inst getMaster] getName]]
        || ![regexp {^(.+_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavor]} {
      continue
    }
    set master [$db findMaster $stem[expr {$flavor eq "R" ? "L" : "SL"}]]
    if {$master ne "NULL"} {
      dict set faster [$inst getName] [list $inst $master]
    }
  }
  dict for {name entry} $faster {
    lassign $entry inst master
    $inst swapMaster $master
  }
  sta::delays_invalid
  puts "eco_vt: round $round, [llength $short] setup paths short, [dict size $faster] cells one flavor faster"
  if {![dict size $faster]} {
    break
  }
}
# Give the drivers of pins over the slew limit a faster flavor, which
# sharpens their edges on the same wires
for {set round 0} {$round < 3} {incr round} {
  lassign [limit_drivers] misses drivers
  set faster {}
  foreach cell $drivers {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch] || [$inst isFixed] || [regexp {^ICG} [[$inst getMaster] getName]]
        || ![regexp {^(.+_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavor]} {
      continue
    }
    set master [$db findMaster $stem[expr {$flavor eq "R" ? "L" : "SL"}]]
    if {$master ne "NULL"} {
      dict set faster [$inst getName] [list $inst $master]
    }
  }
  dict for {name entry} $faster {
    lassign $entry inst master
    $inst swapMaster $master
  }
  sta::delays_invalid
  puts "eco_vt: round $round, $misses slew and capacitance misses, [dict size $faster] drivers one flavor faster"
  if {![dict size $faster]} {
    break
  }
}
report_worst_slack -max
# The floor stays at ECO_VT_FLOOR_PS even while some path misses: a floor
# lowered to the worst slack let the slower flavors below pull every path
# down to it. Cells on a path that misses were never chosen, since their
# own slack is below every threshold, so such paths end no round.
set setup_floor $::env(ECO_VT_FLOOR_PS)
puts "eco_vt: setup floor $setup_floor ps"

# Slow down the data paths that the earlier clock edges left short of hold,
# with RVT cells that have setup slack to spare
set held 0
for {set round 0} {$round < 10} {incr round} {
  set short [find_timing_paths -path_delay min -slack_max $::env(ECO_VT_FLOOR_PS) -group_path_count 500 -endpoint_path_count 1]
  if {![llength $short]} {
    break
  }
  set slower {}
  foreach cell [path_cells $short] {
    set stem [vt_stem $cell L]
    if {$stem ne "" && [cell_slack $cell] > $::env(ECO_VT_HOLD_SETUP_PS)} {
      lappend slower [sta::sta_to_db_inst $cell] [$db findMaster ${stem}R]
    }
  }
  foreach {inst master} $slower {
    $inst swapMaster $master
  }
  sta::delays_invalid
  set count [expr {[llength $slower] / 2}]
  puts "eco_vt: round $round, [llength $short] hold paths short, $count cells to RVT"
  incr held $count
  if {!$count} {
    break
  }
}
puts "eco_vt: $held cells to RVT for hold"

# A hold miss at a macro input that the data path cannot take up, its cells
# being RVT already, moves the macro's capture edge earlier instead: the
# tree buffers that feed the capturing clock pin and nothing else take a
# faster flavor, one step a round. They change no wire and reach no other
# sink. A macro whose input setup slack would fall below the floor keeps
# its old flavors.
proc macro_clock_branch {inst clock_pin} {
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ne $clock_pin} {
      continue
    }
    while {[llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
      set driver "NULL"
      foreach term [$net getITerms] {
        if {[$term getIoType] eq "OUTPUT"} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "NULL" || ![regexp {^BUFx} [[$driver getMaster] getName]]} {
        break
      }
      lappend cells $driver
      set net [[$driver findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
  }
  return $cells
}
# Worst setup slack at a macro's data inputs: every input pin but those on
# clock nets
proc macro_setup_slack {cell inst} {
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clock_pins [[$iterm getMTerm] getName]
    }
  }
  set slack 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] ni $clock_pins} {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
  }
  return $slack
}
set macro_clock_swaps 0
for {set round 0} {$round < 2} {incr round} {
  set short [find_timing_paths -path_delay min -slack_max $::env(ECO_VT_FLOOR_PS) -group_path_count 500 -endpoint_path_count 1]
  set macros {}
  foreach path $short {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    set inst [sta::sta_to_db_inst $cell]
    set clock_pin [get_property [get_property $path endpoint_clock_pin] lib_pin_name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      dict set macros "[$inst getName]/$clock_pin" [list $cell $inst $clock_pin]
    }
  }
  set changed 0
  dict for {name entry} $macros {
    lassign $entry macro inst clock_pin
    set undo {}
    foreach cell [macro_clock_branch $inst $clock_pin] {
      if {![regexp {^(.+_ASAP7_75t_)(R|L)$} [[$cell getMaster] getName] -> stem flavor]} {
        continue
      }
      lappend undo $cell [$cell getMaster]
      set protected [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      $cell swapMaster [$db findMaster $stem[expr {$flavor eq "R" ? "L" : "SL"}]]
      $cell setDoNotTouch $protected
    }
    if {![llength $undo]} {
      puts "eco_vt: round $round, hold short at $name, whose clock branch has no faster flavor"
      continue
    }
    sta::delays_invalid
    set slack [macro_setup_slack $macro $inst]
    if {$slack < $setup_floor} {
      foreach {cell master} $undo {
        set protected [$cell isDoNotTouch]
        $cell setDoNotTouch 0
        $cell swapMaster $master
        $cell setDoNotTouch $protected
      }
      sta::delays_invalid
      puts "eco_vt: round $round, hold short at $name, kept: its setup slack would be [format %.1f $slack] ps"
      continue
    }
    puts "eco_vt: round $round, hold short at $name, [expr {[llength $undo] / 2}] clock branch cells one flavor faster"
    incr changed [expr {[llength $undo] / 2}]
  }
  incr macro_clock_swaps $changed
  if {!$changed} {
    break
  }
}
puts "eco_vt: $macro_clock_swaps macro clock branch cells one flavor faster for hold"

# Move SLVT and LVT cells one flavor slower where the slow corner's setup
# slack through them exceeds the threshold, then put back the swapped cells
# on every path that falls below the floor or drives a pin over its slew
# or capacitance limit. An SLVT cell leaks about six
# times as much as an LVT one, and an LVT cell seven times as much as an
# RVT one. The slower cells only add to hold slack.
set swapped {}
foreach threshold $::env(ECO_VT_SLACK_PS) {
  set chosen {}
  foreach cell [get_cells *] {
    foreach {flavor slower} {SL L L R} {
      set stem [vt_stem $cell $flavor]
      if {$stem ne "" && [$db findMaster $stem$slower] ne "NULL" && [cell_slack $cell] > $threshold} {
        lappend chosen $cell $stem$flavor $stem$slower
      }
    }
  }
  foreach {cell from to} $chosen {
    [sta::sta_to_db_inst $cell] swapMaster [$db findMaster $to]
    dict set swapped [get_full_name $cell] [list $cell $from]
  }
  sta::delays_invalid
  puts "eco_vt: [expr {[llength $chosen] / 3}] cells one flavor slower above $threshold ps of slack"

  for {set round 0} {$round < 20} {incr round} {
    set late [find_timing_paths -path_delay max -slack_max $setup_floor -group_path_count 2000 -endpoint_path_count 1]
    set back {}
    foreach cell [concat [path_cells $late] [lindex [limit_drivers] 1]] {
      if {[dict exists $swapped [get_full_name $cell]] && [get_full_name $cell] ni $back} {
        lappend back [get_full_name $cell]
      }
    }
    if {![llength $back]} {
      break
    }
    foreach name $back {
      lassign [dict get $swapped $name] cell from
      [sta::sta_to_db_inst $cell] swapMaster [$db findMaster $from]
      dict unset swapped $name
    }
    sta::delays_invalid
    puts "eco_vt: round $round, [llength $back] cells put back"
  }
  if {[llength $back]} {
    error "eco_vt: paths below the floor after 20 rounds"
  }
}
puts "eco_vt: [dict size $swapped] cells one flavor slower"

# Confirm that no swap changed a footprint
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $footprints $name]
      || [dict get $footprints $name] ne [list [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]} {
    error "eco_vt: $name changed its footprint"
  }
}

puts "eco_vt: after the swaps, [llength [slow_clock_pins]] clock pins over $::env(ECO_CLOCK_PIN_SLEW_PS) ps"
puts "eco_vt: after the swaps, [lindex [limit_drivers] 0] pins over $::env(ECO_SLEW_TARGET_PS) ps of slew or their capacitance limit"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_power -corner slow
write_db $::env(KVPF_BUILD)/11_eco_vt.odb
