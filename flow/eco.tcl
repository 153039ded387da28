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

# Parasitics from the routed wires, read for each corner on its own. Read
# once, the fast corner's hold was seen 6 ps off sign-off's.
define_process_corner -ext_model_index 0 X
proc read_extracted {path} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $path
  read_spef -corner slow $path
  read_spef -corner fast $path
}
read_extracted $reports/eco_before.spef
puts "eco: before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Each instance's place and master before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
puts "eco: [protect_clock_trees] clock tree cells marked do-not-touch"

# Slew and capacitance first: global routing left inputs at up to 600 ps
# of slew against the 320 ps limit, on nets whose routes ran longer than
# their estimate
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) -skip_last_gasp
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
puts "eco: $padded scan input pad buffers"
detailed_placement

# Take the wires off every signal net with a new, moved or resized
# instance, so that the router routes those nets again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
# The incremental route after hold buffers once ran without end on the
# clock root's congestion, so its iterations are bounded, and the detailed
# router takes any overflow left
global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

write_db $::env(KVPF_BUILD)/10_eco.odb

# Timing after the repair, from the new wires
read_extracted $reports/eco_after.spef
puts "eco: after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
