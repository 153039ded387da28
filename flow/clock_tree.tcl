# Procedures shared by the clock tree stages

# Instances of the clock tree: buffers, inverters and clock gates
proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|ICG|CKINV|HB)} $master]
}

# Sink pins below a net, through buffers, inverters and clock gates, except
# below the instances of the stop list
proc tree_sinks {net {stop {}}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst getName] in $stop} {
      continue
    }
    if {[is_tree_cell $inst] && ![[$inst getMaster] isBlock]} {
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$out getNet] $stop]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The root clock gates, by the region that each one clocks
proc root_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "ICGx2_ASAP7_75t_*" [[$inst getMaster] getName]]} {
      regexp {u_gate_([a-z0-9]+)} [$inst getName] -> region
      dict set gates $region $inst
    }
  }
  return $gates
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Clock pins of a macro: clk of the single-port RAMs, wclk and rclk of
# the register files
proc macro_clock_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend found $iterm
    }
  }
  if {[llength $found] == 0} {
    error "clock_tree: [$inst getName] has no clock pin"
  }
  return $found
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  set average [$iterm getAvgXY]
  if {[lindex $average 0]} {
    return [lrange $average 1 2]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Branches of core_clk: each root gate's region, and the free-running branch
# of every sink that no root gate clocks. Returns {branch {sink pins}}.
proc core_branches {} {
  set branches {}
  set stop {}
  dict for {region gate} [root_gates] {
    lappend stop [$gate getName]
    set pins {}
    foreach iterm [tree_sinks [output_net $gate]] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set branches $region $pins
  }
  set pins {}
  foreach iterm [tree_sinks [[ord::get_db_block] findNet core_clk] $stop] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set branches free $pins
  return $branches
}

# Latency of every core_clk sink at each corner, in ps, by pin name. The
# SRAM clock pins are taken at their own rising edge, because the timer
# counts a register file's wclk, which launches nothing, as no register
# clock pin.
proc sink_latency {} {
  set by_pin {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne "core_clk"} {
      continue
    }
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      dict for {corner seconds} $corners {
        dict set by_pin $name $corner [expr {1e12 * $seconds}]
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [macro_clock_iterms $inst] {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set vertex [lindex [[get_pins $name] vertices] 0]
      dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
        if {$clock ne "core_clk"} {
          continue
        }
        dict for {corner seconds} $corners {
          dict set by_pin $name $corner [expr {1e12 * $seconds}]
        }
      }
    }
  }
  return $by_pin
}

# Latency of each branch's sinks at each corner, in ps: the active edge's
# arrival midway between early and late, as the sign-off SDC helper measures
# it for the port budgets. Returns {branch {corner {count min mean max}}}.
proc branch_latency {branches} {
  set by_pin [sink_latency]
  set result {}
  dict for {branch pins} $branches {
    foreach corner {slow fast} {
      set values {}
      foreach name $pins {
        if {[dict exists $by_pin $name $corner]} {
          lappend values [dict get $by_pin $name $corner]
        }
      }
      if {[llength $values] == 0} {
        dict set result $branch $corner [list 0 0 0 0]
        continue
      }
      set sum 0.0
      foreach value $values {
        set sum [expr {$sum + $value}]
      }
      dict set result $branch $corner [list [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
  }
  return $result
}

proc report_branches {branches out label} {
  set latency [branch_latency $branches]
  dict for {branch corners} $latency {
    dict for {corner values} $corners {
      lassign $values count low mean high
      set line [format "%-10s %-5s %-6s %6d sinks  min %6.1f  mean %6.1f  max %6.1f ps" $label $corner $branch $count $low $mean $high]
      puts $line
      puts $out $line
    }
  }
  return $latency
}

# Keep timing repair off the clock trees: every buffer and inverter below
# the clock ports is marked do-not-touch. The setup repair after
# the tree once swapped the core_clk root buffer, a trunk buffer and two
# delay buffers to SLVT, which moved the branches below them about 40 ps
# earlier than the rest (runs/skew_protect.rst). Returns the count marked.
proc protect_clock_trees {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port {core_clk pclk} {
    set net [$block findNet $port]
    if {$net eq "NULL"} {
      error "clock_tree: no net $port"
    }
    lappend pending $net
  }
  set marked 0
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_tree_cell $inst] || [[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      # Clock gates stay free, since repair buffers the nets of their
      # enables; every gate master is excluded from use, so none is swapped
      if {![string match "ICG*" [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr marked
      }
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
  return $marked
}
