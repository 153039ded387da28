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

# Worst clock pin slew below each driver of a clock pin over the limit
proc slow_clock_drivers {} {
  set drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew <= $::env(ECO_CLOCK_PIN_SLEW_PS)} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
        dict set drivers $name $slew
      }
    }
  }
  return $drivers
}

# The delay pads of the tree take the early flip-flops of a leaf net
# wherever they lie: in the ECO rerun of runs/eco_routed.rst, SLVT pads
# drove 20 flip-flops over 30 to 40 um, one of them with a flip-flop 30 um
# from the rest, and their clock pins stayed at 72 to 98 ps at the slow
# corner even at BUFx8. A buffer over the limit with enough sinks is
# therefore split in two groups by location (two-means, seeded with two
# sinks far apart), and a clone on the same input takes the group whose
# center lies further from the buffer.
proc split_clock_buffer {inst} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  if {[llength $sinks] < $::env(ECO_CLOCK_SPLIT_SINKS)} {
    return 0
  }
  # Seeds: the sink furthest from the first, then the one furthest from it
  set seeds {}
  set from [lrange [lindex $sinks 0] 1 2]
  for {set pass 0} {$pass < 2} {incr pass} {
    set best -1
    foreach sink $sinks {
      set d [expr {abs([lindex $sink 1] - [lindex $from 0]) + abs([lindex $sink 2] - [lindex $from 1])}]
      if {$d > $best} {
        set best $d
        set far [lrange $sink 1 2]
      }
    }
    lappend seeds $far
    set from $far
  }
  for {set pass 0} {$pass < 10} {incr pass} {
    set groups [list {} {}]
    foreach sink $sinks {
      set d0 [expr {abs([lindex $sink 1] - [lindex $seeds 0 0]) + abs([lindex $sink 2] - [lindex $seeds 0 1])}]
      set d1 [expr {abs([lindex $sink 1] - [lindex $seeds 1 0]) + abs([lindex $sink 2] - [lindex $seeds 1 1])}]
      lset groups [expr {$d1 < $d0}] [concat [lindex $groups [expr {$d1 < $d0}]] [list $sink]]
    }
    set seeds [lmap group $groups {
      set x 0
      set y 0
      foreach sink $group {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
      }
      list [expr {$x / max(1, [llength $group])}] [expr {$y / max(1, [llength $group])}]
    }]
  }
  lassign [$inst getLocation] bx by
  set far_group [expr {abs([lindex $seeds 1 0] - $bx) + abs([lindex $seeds 1 1] - $by)
                       > abs([lindex $seeds 0 0] - $bx) + abs([lindex $seeds 0 1] - $by)}]
  set moved [lindex $groups $far_group]
  if {![llength $moved] || [llength $moved] == [llength $sinks]} {
    return 0
  }
  set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  set clone_net [odb::dbNet_create $block [$net getName]_split]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [$input getNet]
  [$clone findITerm Y] connect $clone_net
  set x 0
  set y 0
  foreach sink $moved {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $clone_net
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  $clone setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $clone setOrient [$inst getOrient]
  $clone setPlacementStatus PLACED
  $clone setSourceType TIMING
  $clone setDoNotTouch 1
  return [llength $moved]
}

set clock_splits 0
dict for {name slew} [slow_clock_drivers] {
  set inst [$block findInst [string map {\\ {}} $name]]
  if {$inst eq "NULL" || ![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set protected [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set moved [split_clock_buffer $inst]
  $inst setDoNotTouch $protected
  if {$moved} {
    puts "eco: $name split, $moved of its sinks to a clone (clock pin slew [format %.1f $slew] ps)"
    incr clock_splits
  }
}
sta::delays_invalid
puts "eco: $clock_splits clock buffers split"
source $::env(PROJECT_DIR)/flow/clock_vt.tcl

# The balance may give leaf cells the RVT flavor, and an SLVT pad buffer
# with a long row of flip-flops stayed at 79 ps at the typical corner in the
# first full rerun. So after the balance, the driver of every clock pin
# still over the limit takes the SLVT flavor, or, when it has it, the next
# drive strength. A larger cell is legalized with the other changed cells
# below, and every net is routed again.
set drive_ladders {
  BUF {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f}
  ICG {x1 x2 x3 x4 x5}
}
set clock_upsized 0
for {set round 0} {$round < $::env(ECO_CLOCK_SIZE_ROUNDS)} {incr round} {
  sta::delays_invalid
  set drivers [slow_clock_drivers]
  set changed 0
  dict for {name slew} $drivers {
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL" || ![regexp {^(BUF|ICG)(x[0-9a-z]+)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> kind size flavor]} {
      puts "eco: clock pin slew [format %.1f $slew] ps below $name, which is no tree buffer or gate"
      continue
    }
    if {$flavor ne "SL"} {
      set master ${kind}${size}_ASAP7_75t_SL
    } else {
      set ladder [dict get $drive_ladders $kind]
      set step [lsearch -exact $ladder $size]
      if {$step < 0 || $step == [llength $ladder] - 1} {
        puts "eco: clock pin slew [format %.1f $slew] ps below $name, which has no larger size"
        continue
      }
      set master ${kind}[lindex $ladder [expr {$step + 1}]]_ASAP7_75t_SL
    }
    set protected [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $protected
    puts "eco: round $round, $name to $master (clock pin slew [format %.1f $slew] ps)"
    incr changed
  }
  incr clock_upsized $changed
  if {!$changed} {
    break
  }
}
puts "eco: $clock_upsized tree cells changed for clock pin slew"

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
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}
legalize_changed $before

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

# The repair above timed the nets that it made without their wires, and the
# incremental global route took some of them round congested tiles: in the
# ECO rerun of runs/eco_routed.rst, a 27 um connection from an AOI21x1 to a
# repair buffer ran about 130 um over M4 to M7 and reached 28.0 fF against
# 23.04. Every net is also routed anew, and in the run of runs/eco_split.rst
# an OAI21x1 driving two gates 68 um away, untouched by the repair, went
# from 193 ps before the ECO to 329 ps against the 320 ps slew limit on its
# new route. So every net is checked on the global route's parasitics,
# with the layers' capacitance raised by the capacitance margin, and the
# driver of each net with a pin over its slew or capacitance limit gets a
# buffer beside it that takes the whole net. (repair_design on these
# parasitics stopped at RSZ-0074: it found the global route of a net to one
# of its six pins only.) Slew is judged against ECO_SLEW_TARGET_PS rather
# than the Liberty limit, so that the signed-off wires keep a margin.
set scale [expr {1.0 / (1.0 - $::env(ECO_CAP_MARGIN_PCT) / 100.0)}]
set rc_file [open $::env(SET_RC_TCL)]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer r c]} {
    set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
  }
}
close $rc_file
estimate_parasitics -global_routing
set_max_transition $::env(ECO_SLEW_TARGET_PS) [current_design]
report_check_types -max_slew -max_capacitance -violators > $reports/eco_grt_drv.rpt
set over {}
set kept {}
set rpt [open $reports/eco_grt_drv.rpt]
foreach line [split [read $rpt] "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> cell port]} {
    continue
  }
  set pin [get_pins -quiet $cell/$port]
  if {$pin eq ""} {
    error "eco: no pin $cell/$port of the report"
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    # Look the driver up through the timer, because a flip-flop's name
    # (u_stage.g_port[0].push_data[91]$_DFFE_PP_) is stored escaped
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst eq "NULL"} {
      error "eco: no instance for the driver [get_full_name $driver]"
    }
    # A strong buffer already drives the net, or the net is the tree's
    if {[regexp {^BUFx([4-9]|1[0-9]|24)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      dict set kept [get_full_name $net] 1
      continue
    }
    dict set over [get_full_name $net] $inst
  }
}
close $rpt
source $::env(SET_RC_TCL)
estimate_parasitics -placement
puts "eco: [dict size $over] nets over their slew or capacitance limit on the global route's parasitics with $::env(ECO_CAP_MARGIN_PCT)% margin, [dict size $kept] more with a strong or protected driver"

if {[dict size $over]} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_signature $inst]
  }
  global_route -start_incremental
  set count 0
  dict for {net inst} $over {
    incr count
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::env(ECO_CAP_BUFFER) -net [get_nets $net] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_cap_buf_$count -net_name eco_cap_net_$count
    puts "eco: [$inst getName] drives $net through eco_cap_buf_$count"
  }
  legalize_changed $before
  global_route -end_incremental -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $reports/eco_congestion2.rpt
}
report_worst_slack -max
report_tns -max
report_worst_slack -min

write_db $::env(KVPF_BUILD)/10_eco_repair.odb
