# KVPF clock tree padding and timing repair
source $::env(PROJECT_DIR)/flow/views.tcl
source $::env(PROJECT_DIR)/flow/clock_tree.tcl
read_db $::env(KVPF_BUILD)/6_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/flow_constraints.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set reports $::env(KVPF_BUILD)/reports
file mkdir $reports
set out [open $reports/cts_repair_branches.txt w]
puts $out "Insertion delay of each core_clk branch as built, without dummy loads, trimmed and padded, estimated parasitics"

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# Trim a late root gate branch: remove delay buffers from the single-load
# chain that the tree builder put ahead of its gate, about one for each
# delay step by which its mean lies above the median of the branches
proc trim_late_branches {tolerance step} {
  set latency [branch_latency [core_branches]]
  set means {}
  dict for {branch corners} $latency {
    lassign [dict get $corners slow] count low mean high
    if {$count > 0} {
      lappend means $mean
    }
  }
  set median [percentile $means 0.5]
  dict for {region gate} [root_gates] {
    lassign [dict get $latency $region slow] count low mean high
    set excess [expr {$mean - $median}]
    if {$excess <= $tolerance} {
      continue
    }
    set chain {}
    set net [[$gate findITerm CLK] getNet]
    while {1} {
      set loads 0
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$driver eq "NULL" || $loads != 1 || ![string match delaybuf* [$driver getName]]} {
        break
      }
      lappend chain [$driver getName]
      set net [[$driver findITerm A] getNet]
    }
    set count [expr {min([llength $chain], int($excess / $step))}]
    if {$count > 0} {
      puts [format "cts_repair: branch %s is %.1f ps above the median, %d of its %d delay buffers removed" \
        $region $excess $count [llength $chain]]
      remove_buffers {*}[lrange $chain 0 [expr {$count - 1}]]
    }
  }
}

# Remove the tree builder's dummy loads from core_clk. They even out the
# loads of the builder's own tree model, and the padding measures the tree
# without them and brings up whatever they leave early. The pclk tree is
# not padded, so its dummy loads stay.
proc remove_dummy_loads {} {
  set removed 0
  set pending [list [[ord::get_db_block] findNet core_clk]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![is_tree_cell $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      set next [output_net $inst]
      if {$next eq "NULL"} {
        odb::dbInst_destroy $inst
        incr removed
      } else {
        lappend pending $next
      }
    }
  }
  return $removed
}

# Padding sites below a net. The nodes of a net are its tree cells, its
# registers as one group and each SRAM's clock pins as another. A group is
# early when its mean slow-corner latency lies below the threshold, and a
# tree cell is early when every group below it is. Returns {early sites},
# where early tells whether every node of the net is early, and each site
# {net {load pins}} is an early node whose parent is not, so that one
# buffer there delays the whole early subtree.
proc padding_sites {net latency threshold} {
  set nodes {}
  set registers {}
  set macros {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[[$inst getMaster] isBlock]} {
      dict lappend macros [$inst getName] $name
    } elseif {[is_tree_cell $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend nodes [list [list $name] {*}[padding_sites $next $latency $threshold]]
      }
    } else {
      lappend registers $name
    }
  }

  # Registers and SRAMs of this net, by their mean latency
  foreach pins [concat [list $registers] [dict values $macros]] {
    set sum 0.0
    set count 0
    foreach pin $pins {
      if {[dict exists $latency $pin slow]} {
        set sum [expr {$sum + [dict get $latency $pin slow]}]
        incr count
      }
    }
    if {$count > 0} {
      lappend nodes [list $pins [expr {$sum / $count < $threshold}] {}]
    } elseif {[llength $pins]} {
      lappend nodes [list $pins 0 {}]
    }
  }

  set early [expr {[llength $nodes] > 0}]
  set sites {}
  foreach node $nodes {
    lassign $node pins node_early below
    if {$node_early} {
      lappend sites [list [$net getName] $pins]
    } else {
      set early 0
      lappend sites {*}$below
    }
  }
  return [list $early $sites]
}

# Pad the early nodes, one buffer a round ahead of each highest one, until
# none is early. The late edge is a high percentile of the registers'
# latency, taken once before padding, and the threshold lies the window
# below it.
proc pad_early_nodes {window rounds} {
  set registers {}
  dict for {name corners} [sink_latency] {
    if {![string match "*/clk" $name] && ![string match "*/?clk" $name]} {
      lappend registers [dict get $corners slow]
    }
  }
  set late [percentile $registers $::env(CTS_PAD_PERCENTILE)]
  set threshold [expr {$late - $window}]
  puts [format "cts_repair: late edge %.1f ps, groups below %.1f ps are early" $late $threshold]
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set sites [lindex [padding_sites [[ord::get_db_block] findNet core_clk] [sink_latency] $threshold] 1]
    set padded 0
    foreach site $sites {
      lassign $site net_name pins
      set loads {}
      foreach pin $pins {
        lappend loads [get_pins $pin]
      }
      insert_buffer -buffer_cell $::env(CTS_PAD_CELL) -net $net_name -load_pins $loads \
        -buffer_name clock_pad_${round}_$padded -net_name clock_pad_${round}_$padded
      incr padded
    }
    puts [format "cts_repair: round %d, %d early nodes padded" $round $padded]
    if {$padded == 0} {
      break
    }
    incr total $padded
    detailed_placement
    estimate_parasitics -placement
  }
  return $total
}

set branches [core_branches]
report_branches $branches $out before

# Take off the dummy loads
puts "cts_repair: [remove_dummy_loads] dummy loads removed from core_clk"
estimate_parasitics -placement
report_branches $branches $out unloaded

# Trim late root branches
trim_late_branches $::env(CTS_PAD_TOLERANCE_PS) $::env(CTS_PAD_STEP_PS)
estimate_parasitics -placement
report_branches $branches $out trimmed

# Pad early subtrees
puts "cts_repair: [pad_early_nodes $::env(CTS_PAD_WINDOW_PS) $::env(CTS_PAD_MAX_BUFFERS)] delay pads"
report_branches [core_branches] $out padded
close $out
write_db $::env(KVPF_BUILD)/7_cts_padded.odb
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end

# Setup first, then hold with a margin at both corners, with the trees
# kept as padded
puts "cts_repair: [protect_clock_trees] clock tree cells marked do-not-touch"
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -corner slow -format end -group_path_count 1
report_checks -path_delay min -corner fast -format end -group_path_count 1
report_design_area
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/cts_repair_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 > $reports/cts_repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_repair_drv.rpt

write_db $::env(KVPF_BUILD)/7_cts_repair.odb
