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

# Read the routed parasitics for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/eco_vt.spef
read_spef -corner slow $reports/eco_vt.spef
read_spef -corner fast $reports/eco_vt.spef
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
source $::env(PROJECT_DIR)/flow/clock_vt.tcl

# Speed up the paths that the route left short, by flavor alone
repair_timing -setup -sequence VTSwapSpeed -setup_margin 0 -repair_tns 100 -skip_last_gasp
set setup_floor [expr {min($::env(ECO_VT_FLOOR_PS), [sta::worst_slack_cmd max])}]
puts "eco_vt: setup floor $setup_floor"

# Swap LVT cells to RVT where the slow corner's setup slack through them
# exceeds the threshold, then put back the swapped cells on every path that
# falls below the floor. Clock tree cells and clock gates keep their
# flavor, since their delay is insertion delay. The slower cells only add
# to hold slack.
proc vt_stem {cell flavor} {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst isDoNotTouch] || [$inst isFixed]} {
    return ""
  }
  set master_name [[$inst getMaster] getName]
  if {[regexp {^ICG} $master_name] || ![regexp "^(.+_ASAP7_75t_)$flavor\$" $master_name -> stem]} {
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
proc swapped_on_paths {paths swapped} {
  set found {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
      if {[dict exists $swapped $name]} {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

# Slow down the data paths that the earlier clock edges left short of hold,
# with RVT cells that have setup slack to spare
set held 0
for {set round 0} {$round < 10} {incr round} {
  set short [find_timing_paths -path_delay min -slack_max $::env(ECO_VT_FLOOR_PS) -group_path_count 500 -endpoint_path_count 1]
  if {![llength $short]} {
    break
  }
  set count 0
  foreach path $short {
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      set stem [vt_stem $cell L]
      if {$stem eq "" || [cell_slack $cell] <= $::env(ECO_VT_HOLD_SETUP_PS)} {
        continue
      }
      [sta::sta_to_db_inst $cell] swapMaster [$db findMaster ${stem}R]
      incr count
    }
  }
  puts "eco_vt: round $round, [llength $short] hold paths short, $count cells to RVT"
  incr held $count
  if {!$count} {
    break
  }
}
puts "eco_vt: $held cells to RVT for hold"

set swapped {}
foreach threshold $::env(ECO_VT_SLACK_PS) {
  set count 0
  foreach cell [get_cells *] {
    set stem [vt_stem $cell L]
    if {$stem eq "" || [dict exists $swapped [get_full_name $cell]] || [cell_slack $cell] <= $threshold} {
      continue
    }
    set slower [$db findMaster ${stem}R]
    if {$slower eq "NULL"} {
      continue
    }
    [sta::sta_to_db_inst $cell] swapMaster $slower
    dict set swapped [get_full_name $cell] [list $cell $stem]
    incr count
  }
  puts "eco_vt: $count cells to RVT above $threshold ps of slack"

  for {set round 0} {$round < 20} {incr round} {
    set late [find_timing_paths -path_delay max -slack_max $setup_floor -group_path_count 2000 -endpoint_path_count 1]
    set back [swapped_on_paths $late $swapped]
    if {![llength $back]} {
      break
    }
    foreach name $back {
      lassign [dict get $swapped $name] cell stem
      [sta::sta_to_db_inst $cell] swapMaster [$db findMaster ${stem}L]
      dict unset swapped $name
    }
    puts "eco_vt: round $round, [llength $back] cells put back to LVT"
  }
  if {[llength $back]} {
    error "eco_vt: paths below the floor after 20 rounds"
  }
}
puts "eco_vt: [dict size $swapped] cells swapped to RVT"

# Confirm that no swap changed a footprint
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $footprints $name]
      || [dict get $footprints $name] ne [list [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]} {
    error "eco_vt: $name changed its footprint"
  }
}

puts "eco_vt: after the swaps"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_power -corner slow
write_db $::env(KVPF_BUILD)/11_eco_vt.odb
