# KVPF timing repair on the routed database
source $::env(PROJECT_DIR)/flow/views.tcl
source $::env(PROJECT_DIR)/flow/clock_tree.tcl
read_db $::env(KVPF_BUILD)/9_route.odb
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/flow_constraints.tcl

set block [ord::get_db_block]
set reports $::env(KVPF_BUILD)/reports
file mkdir $reports

# Read the routed parasitics for each corner on its own. Read once, the
# fast corner's hold was seen 6 ps off sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/eco_before.spef
read_spef -corner slow $reports/eco_before.spef
read_spef -corner fast $reports/eco_before.spef
puts "eco: before repair, [clock format [clock seconds] -format %T]"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators > $reports/eco_before_drv.rpt

# A cell counts as unchanged while it keeps its place and its footprint.
# Threshold-voltage flavors share one layout.
proc cell_signature {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} footprint
  return [list {*}[$inst getLocation] [$inst getOrient] $footprint]
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_signature $inst]
}

global_route -start_incremental
puts "eco: [protect_clock_trees] clock tree cells marked do-not-touch"

# Give the SLVT flavor to the last tree cells ahead of the flip-flops that
# see the slowest clock edges. Same layout, a stronger output, no new
# wires; the clock pin slew limit is judged at the typical corner.
set drivers {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_PIN_SLEW_PS)} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
set clock_swaps 0
foreach name [dict keys $drivers] {
  set inst [$block findInst [string map {\\ {}} $name]]
  if {$inst eq "NULL" || ![regexp {^((BUF|ICG)x[0-9a-z]+_ASAP7_75t_)L$} [[$inst getMaster] getName] -> stem]} {
    continue
  }
  set protected [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
  $inst setDoNotTouch $protected
  puts "eco: $name given the SLVT flavor"
  incr clock_swaps
}
puts "eco: $clock_swaps clock tree cells given the SLVT flavor"
source $::env(PROJECT_DIR)/flow/clock_vt.tcl

# Slew and capacitance first: the routed wires left inputs at up to 560 ps
# of slew against the 320 ps limit, on nets whose routes ran longer than
# their global route. The margins cover the new route: without them 57
# pins ended over the slew limit and one output 28% over its capacitance.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_CAP_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_REPAIR_TNS_PERCENT) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Pad the scan inputs that hold repair leaves short (RSZ-0064), with
# buffers of their own, one a round. Only the shift mode selects SI, and
# its 100 MHz leaves ample setup room.
set pad_cell BUFx2_ASAP7_75t_R
set padded 0
for {set round 0} {$round < 6} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    break
  }
  foreach pin $pins {
    incr padded
    insert_buffer -buffer_cell $pad_cell -load_pins [list $pin] \
      -buffer_name eco_si_pad_$padded -net_name eco_si_pad_net_$padded
  }
  puts "eco: round $round, [llength $pins] scan inputs padded"
}
puts "eco: $padded scan input pad buffers, [clock format [clock seconds] -format %T]"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Legalize only the new and resized cells: the rest are locked, so that
# their nets keep their guides
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_signature $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Take the wires off every signal net, so that the router lays them all
# again along their guides. Routed this way, with the untouched nets' wires
# kept, the router's first pass stood at 1.7 million violations and 40 GB
# a third of the way through.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: wires taken off $cleared nets"
# The incremental route after hold buffers once ran without end on the
# clock root's congestion, so its iterations are bounded, and the detailed
# router takes any overflow left
global_route -end_incremental -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $reports/eco_congestion.rpt

write_db $::env(KVPF_BUILD)/10_eco_repair.odb
