# KVPF clock tree
source $::env(PROJECT_DIR)/flow/views.tcl
source $::env(PROJECT_DIR)/flow/clock_tree.tcl
read_db $::env(KVPF_BUILD)/5_place_repair.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_DIR)/flow/flow_constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(KVPF_BUILD)/reports
file mkdir $reports

# The root point: the die center, which lies in the corridor between the
# list macro stacks, just south of the bitmap row
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]

set gates [root_gates]
if {[dict size $gates] != 4} {
  error "cts: expected four root clock gates, found [dict keys $gates]"
}

# Give every clock gate the tree buffers' threshold voltage. The gates sit
# in series with the buffers, so their delay is insertion delay, and each
# 5% derate counts on it twice.
regexp {_ASAP7_75t_([A-Z]+)$} $::env(CTS_ROOT_BUF) -> clock_flavor
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9]+_ASAP7_75t_)([A-Z]+)$} $master_name -> stem flavor] && $flavor ne $clock_flavor} {
    $inst swapMaster [[ord::get_db] findMaster $stem$clock_flavor]
    incr swapped
  }
}
puts "cts: $swapped clock gates swapped to flavor $clock_flavor"

# Start the four gates side by side on the row through the center. The
# tree builder then moves each to the middle of its region. It drives them
# and the free-running branch from one tree, and does not recognize a
# buffer placed ahead of the free-running loads as a root of its own (it
# skips a net that already has a buffer).
set row_height [expr {round(0.27 * $dbu)}]
set site [expr {round(0.054 * $dbu)}]
set core [$block getCoreArea]
set row_y [expr {[$core yMin] + int(($center_y - [$core yMin]) / $row_height) * $row_height}]
set cluster [list [dict get $gates front] [dict get $gates port0] [dict get $gates port1] [dict get $gates bist]]
set width 0
foreach inst $cluster {
  incr width [[$inst getMaster] getWidth]
}
set x [expr {[$core xMin] + int(($center_x - $width / 2 - [$core xMin]) / $site) * $site}]
foreach inst $cluster {
  $inst setOrient R0
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  puts [format "cts: %s at (%.3f, %.3f)" [$inst getName] [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]]
  incr x [[$inst getMaster] getWidth]
}
detailed_placement
foreach inst $cluster {
  $inst setPlacementStatus PLACED
}

# Clone each wide leaf gate, so that no leaf gate clocks more than the
# fanout limit's flip-flops, nor flip-flops further apart than the span. A wide gate otherwise gets a tree of its own
# below it, and its clock pin then arrives that tree's delay ahead of the
# registers that launch its enable, which takes most of the enable's cycle.
# Each clone shares the gate's clock, enable and test enable, and clocks the
# flip-flops of one part of the gate's area, split at the median along the
# longer side until each part is small enough. Each leaf gate then drives
# its flip-flops directly, without buffers below it: a gate of the stronger
# leaf size drives 16 flip-flops within the span at a clock pin slew well
# inside the kit's limit.
proc split_by_place {sinks limit span} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && max($width, $height) <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_place [lrange $sorted $half end] $limit $span]]
}

set limit $::env(CTS_LEAF_GATE_FANOUT)
set span [expr {round($::env(CTS_LEAF_GATE_SPAN_UM) * $dbu)}]
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set clones 0
set wide 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $leaf_master || [string match *_clone_* [$gate getName]]} {
    continue
  }
  set gclk [output_net $gate]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  set parts [split_by_place $sinks $limit $span]
  if {[llength $parts] == 1} {
    continue
  }
  incr wide
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set name "[$gate getName]_clone_$index"
    set clone [odb::dbInst_create $block $leaf_master $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $part {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
  # Move the original gate to the middle of the part it keeps
  set sum_x 0
  set sum_y 0
  foreach iterm [lindex $parts 0] {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $gate setLocation [expr {$sum_x / [llength [lindex $parts 0]]}] [expr {$sum_y / [llength [lindex $parts 0]]}]
}
# Every leaf gate, clone or not, takes the stronger leaf size
set leaf_size [[ord::get_db] findMaster $::env(CTS_LEAF_GATE_CELL)]
set leaf_nets {}
foreach gate [$block getInsts] {
  if {[$gate getMaster] eq $leaf_master} {
    $gate swapMaster $leaf_size
    lappend leaf_nets [[output_net $gate] getName]
  }
}
global_connect
detailed_placement
puts "cts: $wide leaf gates wider than $limit flip-flops or $::env(CTS_LEAF_GATE_SPAN_UM) um, $clones clones added"
puts "cts: [llength $leaf_nets] leaf gates of $::env(CTS_LEAF_GATE_CELL)"

# One tree run for all clocks: core_clk from the port through the root
# gates, and pclk on its own. The leaf gates' output nets are marked special
# for the run, so that the builder puts no buffers below the leaf gates (it
# skips special nets, and still balances the tree through the gates). The
# SRAM clock pins stay on their nets: the builder clusters them by place,
# so that their 25 fF pins don't load the register leaves. Clock wires are
# estimated on M5.
foreach net_name $leaf_nets {
  [$block findNet $net_name] setSpecial
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_MACRO_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER) \
  -repair_clock_nets
foreach net_name $leaf_nets {
  [$block findNet $net_name] clearSpecial
}

# Each SRAM gets a buffer of its own beside its clock pins, one per clock
# net of its pins, so that the long wire to the SRAM carries one buffer
# input and the pins' load sits at the end of a short wire
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set by_net {}
  foreach iterm [macro_clock_iterms $inst] {
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  dict for {net_name iterms} $by_net {
    set loads {}
    foreach iterm $iterms {
      lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    lassign [iterm_location [lindex $iterms 0]] px py
    insert_buffer -buffer_cell $::env(CTS_MACRO_BUF) -net $net_name -load_pins $loads \
      -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
      -buffer_name clock_macro_$index -net_name clock_macro_$index
    incr index
  }
}
puts "cts: $index SRAM clock buffers"

# Where the builder put the root gates
foreach inst $cluster {
  lassign [$inst getLocation] gx gy
  puts [format "cts: root gate %s at (%.3f, %.3f) after the tree" [$inst getName] \
    [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}]]
}

detailed_placement
check_placement

# Restitch the chains along the tree
source $::env(PROJECT_DIR)/flow/scan_reorder.tcl

# Propagated clocks from here on
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/flow_constraints.tcl
estimate_parasitics -placement

# Insertion delay of each branch at both corners
set out [open $reports/cts_branches.txt w]
puts $out "Insertion delay of each core_clk branch after the tree, estimated parasitics"
report_branches [core_branches] $out tree
close $out
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $::env(KVPF_BUILD)/6_cts.odb
