# Scan chain order along the clock tree

# Neighbours on different leaf nets see the derate on every buffer below
# their common point, which cost each such shift path about 17 ps of hold
# slack at the fast corner and took one or two hold buffers each. The
# core_clk flip-flops are therefore stitched again once the tree is built,
# in the order of a walk down the tree, so that chain neighbours share a
# leaf net or a near branch point. The pclk head of chain 0 and its lockup
# latch stay as they were, and the chains keep equal lengths.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flip-flops by nearest neighbour, starting from the cursor
proc nearest_order {insts} {
  set left $insts
  set ordered {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $left {
      lassign [inst_center $inst] x y
      set distance [expr {abs($x - [lindex $::scan_cursor 0]) + abs($y - [lindex $::scan_cursor 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend ordered $inst
    set ::scan_cursor [inst_center $inst]
    set left [lreplace $left $best $best]
  }
  return $ordered
}

# Mean location of the scan flip-flops below a net
proc subtree_center {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [tree_sinks $net] {
    set inst [$iterm getInst]
    if {[scan_flop $inst]} {
      lassign [inst_center $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Walk the tree below a net: its own flip-flops first, then each branch,
# nearest branch first
proc tree_order {net} {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    } elseif {[is_tree_cell $inst] && ![[$inst getMaster] isBlock] && [output_net $inst] ne "NULL"} {
      set center [subtree_center [output_net $inst]]
      if {[llength $center]} {
        lappend branches [list [output_net $inst] $center]
      }
    }
  }
  set ordered [nearest_order $flops]
  while {[llength $branches]} {
    set best 0
    set best_distance -1
    set index 0
    foreach branch $branches {
      lassign [lindex $branch 1] x y
      set distance [expr {abs($x - [lindex $::scan_cursor 0]) + abs($y - [lindex $::scan_cursor 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set next [lindex $branches $best 0]
    set branches [lreplace $branches $best $best]
    lappend ordered {*}[tree_order $next]
  }
  return $ordered
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_QN_scan"]
    $iterm connect $net
  }
  return $net
}

# Leaf net of a flip-flop's clock pin
proc clock_net_name {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

# Count chain neighbours on one leaf net
proc same_leaf_pairs {} {
  set pairs 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![scan_flop $inst]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![scan_flop [$driver getInst]]} {
      continue
    }
    incr total
    if {[clock_net_name $inst] eq [clock_net_name [$driver getInst]]} {
      incr pairs
    }
  }
  return [list $pairs $total]
}

# The pclk flip-flops keep their place at the head of chain 0
set pclk_count 0
set pclk_flops {}
foreach inst [all_registers -clock pclk -cells] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[scan_flop $db_inst]} {
    lappend pclk_flops [$db_inst getName]
    incr pclk_count
  }
}
set core_flops {}
foreach inst [$block getInsts] {
  if {[scan_flop $inst] && [lsearch -exact $pclk_flops [$inst getName]] < 0} {
    lappend core_flops $inst
  }
}

lassign [same_leaf_pairs] pairs total_pairs
puts "scan: before the walk, $pairs of $total_pairs chain neighbours share a leaf net"

# Walk core_clk from its port
set root [[$block findBTerm core_clk] getNet]
set ::scan_cursor [inst_center [lindex $core_flops 0]]
set order [tree_order $root]
set seen [dict create]
foreach inst $order {
  dict set seen [$inst getName] 1
}
set missed 0
foreach inst $core_flops {
  if {![dict exists $seen [$inst getName]]} {
    lappend order $inst
    incr missed
  }
}
if {[llength $order] != [llength $core_flops] || [dict size $seen] != [llength $order] - $missed} {
  error "scan: the walk found [llength $order] flip-flops for [llength $core_flops]"
}
puts "scan: [llength $order] core_clk flip-flops in tree order, $missed outside the tree appended"

# Buffers on a net with one load, such as port buffers and hold buffers
proc single_buffer_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return "NULL"
  }
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [output_net $inst] eq "NULL"} {
    return "NULL"
  }
  return $inst
}

# The net that feeds a chain's first scan input, past the buffers from the
# port or the latch
proc chain_head_net {net} {
  while {[set buffer [single_buffer_load $net]] ne "NULL"} {
    set net [output_net $buffer]
  }
  return $net
}

# Sinks of a net: input pins and ports
proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# The pin that takes a chain's last output: the first of the buffers in
# front of the scan_out port, or the port itself. Stop at a net with any
# other sink. The placement repair can leave a buffer whose output feeds
# functional loads between the chain's last output and the port, and moving
# that buffer to the new chain end would move those loads with it.
proc chain_tail_pin {port} {
  set net [$port getNet]
  set pin $port
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]
        || [sink_count $net] != 1} {
      return $pin
    }
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
  }
}

# Cut into chains, chain 0 after the lockup latch
set total [expr {$pclk_count + [llength $order]}]
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == 0} {
    lappend heads [chain_head_net [[[$block findInst scan_lockup] findITerm Q] getNet]]
  } else {
    lappend heads [chain_head_net [[$block findBTerm scan_in\[$chain\]] getNet]]
  }
  lappend tails [chain_tail_pin [$block findBTerm scan_out\[$chain\]]]
}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  if {$chain == 0} {
    set length [expr {$length - $pclk_count}]
  }
  set previous [lindex $heads $chain]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]

  # Move a synchronizer's first stage away from the end of the chain
  if {[string match *_sync.meta* [[lindex $members end] getName]]} {
    set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
  }

  foreach flop $members {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [scan_output_net $flop]
  }
  # Rename a port's own net before the port leaves it, because the netlist
  # would otherwise give the port's name to the functional loads left on it
  set tail [lindex $tails $chain]
  if {[string match *dbBTerm $tail] && [[$tail getNet] getName] eq [$tail getName]} {
    [$tail getNet] rename [regsub -all {[][]} "[$tail getName]_loads" _]
  }
  $tail disconnect
  $tail connect $previous
  puts "scan: chain $chain has [expr {[llength $members] + ($chain == 0 ? $pclk_count : 0)}] flip-flops, ends on [[lindex $members end] getName]"
}

# Remove the buffers of the old links, which now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set found 1
  }
}
puts "scan: $removed buffers of the old links removed"

# Every scan output and every scan-only net drives exactly one load
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  set scan_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "SI"} {
      incr scan_loads
    }
  }
  if {$scan_loads > 1} {
    error "scan: [$net getName] drives $scan_loads scan inputs"
  }
}
foreach net [$block getNets] {
  if {[string match *_QN_scan [$net getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    error "scan: [$net getName] lost its load"
  }
}

lassign [same_leaf_pairs] pairs total_pairs
puts "scan: after the walk, $pairs of $total_pairs chain neighbours share a leaf net"
