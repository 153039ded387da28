# KVPF timing repair after the clock tree: early branches padded first, then
# setup and hold repair with propagated clocks at both corners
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
puts $out "Insertion delay of each core_clk branch before and after padding, estimated parasitics"

# The leaf gate that drives a net, directly or through buffers, or NULL
proc leaf_gate_above {net} {
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set master [[$driver getMaster] getName]
    if {$master eq $::env(CTS_LEAF_GATE_CELL)} {
      return $driver
    }
    if {![string match "BUF*" $master]} {
      return "NULL"
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc dict_get_or {groups key index} {
  if {[dict exists $groups $key]} {
    return [lindex [dict get $groups $key] $index]
  }
  return {}
}

# Sink groups of the core_clk tree: the registers on each net of the tree,
# and each macro clock pin alone. Returns {key {net {load pins} {sink pins}}}:
# a buffer goes on the net ahead of the load pins, and the sinks' latency
# decides.
proc sink_groups {} {
  set groups {}
  set pending [list [[ord::get_db_block] findNet core_clk]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[[$inst getMaster] isBlock]} {
        dict set groups $name [list [$net getName] [list $name] [list $name]]
      } elseif {[is_tree_cell $inst]} {
        # The tree builder's dummy loads have no output net
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } else {
        lappend registers $name
      }
    }
    # Registers behind a leaf gate, directly or through the gate's own
    # buffers, are padded ahead of the gate, so that the gate's clock moves
    # with them
    if {[llength $registers]} {
      set gate [leaf_gate_above $net]
      if {$gate ne "NULL"} {
        set clock_pin [$gate findITerm CLK]
        dict set groups "[$gate getName]/CLK" [list [[$clock_pin getNet] getName] [list "[$gate getName]/CLK"] \
          [concat [dict_get_or $groups "[$gate getName]/CLK" 2] $registers]]
      } else {
        dict set groups [$net getName] [list [$net getName] $registers $registers]
      }
    }
  }
  return $groups
}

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

# Pad each sink group whose mean slow-corner latency lies more than the
# window below the late edge of the registers, one buffer a round at the
# group's net. The late edge is a high percentile of the registers'
# latency, taken once before padding.
proc pad_early_groups {window rounds} {
  set registers {}
  dict for {name corners} [sink_latency] {
    if {![string match "*/clk" $name] && ![string match "*/?clk" $name]} {
      lappend registers [dict get $corners slow]
    }
  }
  set late [percentile $registers $::env(CTS_PAD_PERCENTILE)]
  set threshold [expr {$late - $window}]
  puts [format "cts_repair: late edge %.1f ps, groups below %.1f ps are padded" $late $threshold]
  for {set round 0} {$round < $rounds} {incr round} {
    set latency [sink_latency]
    set padded 0
    dict for {key group} [sink_groups] {
      lassign $group net_name load_pins pins
      set sum 0.0
      set count 0
      foreach pin $pins {
        if {[dict exists $latency $pin slow]} {
          set sum [expr {$sum + [dict get $latency $pin slow]}]
          incr count
        }
      }
      if {$count == 0 || $sum / $count >= $threshold} {
        continue
      }
      set loads {}
      foreach pin $load_pins {
        lappend loads [get_pins $pin]
      }
      insert_buffer -buffer_cell $::env(CTS_PAD_CELL) -net $net_name -load_pins $loads \
        -buffer_name clock_pad_${round}_$padded -net_name clock_pad_${round}_$padded
      incr padded
    }
    puts [format "cts_repair: round %d, %d groups padded" $round $padded]
    if {$padded == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

set tolerance $::env(CTS_PAD_TOLERANCE_PS)
set branches [core_branches]
report_branches $branches $out before
trim_late_branches $tolerance $::env(CTS_PAD_STEP_PS)
estimate_parasitics -placement
report_branches $branches $out trimmed
pad_early_groups $::env(CTS_PAD_WINDOW_PS) $::env(CTS_PAD_MAX_BUFFERS)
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
