# KVPF clock tree: the root gate cluster at the die center, one tree run for
# every branch of core_clk, the pclk tree on its own, and the SRAM clock pins
# moved onto their region's register tree afterwards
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

# The cluster: the four gates side by side on the row through the center.
# The tree builder drives them and the free-running branch from one tree,
# which does not recognize a buffer placed ahead of the free-running loads
# as a root of its own (it skips a net that already has a buffer).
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
# fanout limit's flip-flops. A wide gate otherwise gets a tree of its own
# below it, and its clock pin then arrives that tree's delay ahead of the
# registers that launch its enable, which takes most of the enable's cycle.
# Each clone shares the gate's clock, enable and test enable, and clocks the
# flip-flops of one part of the gate's area, split at the median along the
# longer side until each part is small enough.
proc split_by_place {sinks limit} {
  if {[llength $sinks] <= $limit} {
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
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_place [lrange $sorted $half end] $limit]]
}

set limit $::env(CTS_LEAF_GATE_FANOUT)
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
  set parts [split_by_place $sinks $limit]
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
global_connect
detailed_placement
puts "cts: $wide leaf gates wider than $limit flip-flops, $clones clones added"

# Take the SRAM clock pins off before the tree, so that the builder gives
# them no separate macro tree, and remember each one's net
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [macro_clock_iterms $inst] {
      dict set macro_clocks [list [$inst getName] [[$iterm getMTerm] getName]] [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "cts: [dict size $macro_clocks] macro clock pins taken off"

# One tree run for all clocks: core_clk from the port through the cluster,
# and pclk on its own. Clock wires are estimated on M5.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

# Hang each SRAM's clock pins on the leaf net of its region's register tree
# whose driver is nearest, through a buffer of its own beside the pins, so
# that the long wire to the SRAM carries one buffer input
set macro_pins {}
dict for {key net_name} $macro_clocks {
  lassign $key name pin
  dict lappend macro_pins $name [list $pin $net_name]
}
set index 0
dict for {name pins} $macro_pins {
  set inst [$block findInst $name]
  set net_name [lindex $pins 0 1]
  set first [$inst findITerm [lindex $pins 0 0]]
  lassign [iterm_location $first] px py
  set best "NULL"
  set best_distance 0
  foreach leaf [tree_leaf_nets [$block findNet $net_name]] {
    set driver "NULL"
    foreach candidate [$leaf getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [iterm_location $driver] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    set best [$block findNet $net_name]
  }
  set loads {}
  foreach entry $pins {
    set pin [lindex $entry 0]
    [$inst findITerm $pin] connect $best
    lappend loads [get_pins "$name/$pin"]
  }
  insert_buffer -buffer_cell $::env(CTS_MACRO_BUF) -net [$best getName] -load_pins $loads \
    -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
    -buffer_name clock_macro_$index -net_name clock_macro_$index
  puts [format "cts: %s on %s, %.1f um from its driver" $name [$best getName] [expr {double($best_distance) / $dbu}]]
  incr index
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
