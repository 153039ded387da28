# KVPF clock arrival balance by threshold voltage

# The input that carries the clock
proc clock_input {inst} {
  set gate [regexp {^ICG} [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {!$gate || [[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  return "NULL"
}

# Tree cells from a sink up to the clock port
proc tree_path {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver $other
        break
      }
    }
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set input [clock_input $inst]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $cells
}

# Rising-edge arrival of core_clk at each sink and corner, in ps, midway
# between early and late as the skew target is measured
proc sink_arrivals {sinks} {
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {name iterm} $sinks {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times core_clk]} {
      error "clock_vt: no core_clk arrival at $name"
    }
    dict for {corner seconds} [dict get $times core_clk] {
      dict set arrivals $name $corner [expr {1e12 * $seconds}]
    }
  }
  return $arrivals
}

proc arrival_window {latency} {
  set window {}
  foreach corner {slow fast} {
    set values {}
    dict for {name corners} $latency {
      lappend values [dict get $corners $corner]
    }
    dict set window $corner [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $window
}

# Tree cells above the latest sinks take the SLVT flavor, one cell a sink
# and round, leaf first, unless their subtree reaches within the margin of
# the earliest sink. Then the leaf cells of the earliest sinks take the RVT
# flavor while their subtree stays within the margin of the latest. A first
# trial that also slowed cells above the leaves moved whole branches past
# the latest sink and lost 50 ps of hold.
set block [ord::get_db_block]
set sinks {}
set tree_paths {}
foreach iterm [tree_sinks [$block findNet core_clk]] {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  dict set sinks $name $iterm
  dict set tree_paths $name [tree_path $iterm]
}
puts "clock_vt: [dict size $sinks] core_clk sinks traced"

set balanced {}
foreach side {late early late early} {
  for {set round 0} {$round < $::env(ECO_SKEW_ROUNDS)} {incr round} {
    set latency [sink_arrivals $sinks]
    set window [arrival_window $latency]
    puts [format "clock_vt: %s sinks, round %d, arrivals %.1f to %.1f ps slow, %.1f to %.1f ps fast" $side $round \
      {*}[dict get $window slow] {*}[dict get $window fast]]

    # Earliest and latest sink below each tree cell
    set subtree {}
    dict for {name cells} $tree_paths {
      foreach corner {slow fast} {
        set time [dict get $latency $name $corner]
        foreach inst $cells {
          set key [list [$inst getName] $corner]
          if {![dict exists $subtree $key]} {
            dict set subtree $key [list $time $time]
          } else {
            lassign [dict get $subtree $key] low high
            dict set subtree $key [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
          }
        }
      }
    }

    # One cell above each sink out of the target
    set chosen {}
    dict for {name cells} $tree_paths {
      set out 0
      foreach corner {slow fast} {
        lassign [dict get $window $corner] earliest latest
        set time [dict get $latency $name $corner]
        if {($side eq "late" && $time > $earliest + $::env(ECO_SKEW_TARGET_PS))
            || ($side eq "early" && $time < $latest - $::env(ECO_SKEW_TARGET_PS))} {
          set out 1
        }
      }
      if {!$out} {
        continue
      }
      if {$side eq "early"} {
        set cells [lrange $cells 0 0]
      }
      foreach inst $cells {
        if {[dict exists $chosen [$inst getName]]
            || ![regexp {^(.+_ASAP7_75t_)L$} [[$inst getMaster] getName] -> stem]} {
          continue
        }
        set clear 1
        foreach corner {slow fast} {
          lassign [dict get $window $corner] earliest latest
          lassign [dict get $subtree [list [$inst getName] $corner]] low high
          if {($side eq "late" && $low < $earliest + $::env(ECO_SKEW_MARGIN_PS))
              || ($side eq "early" && $high > $latest - $::env(ECO_SKEW_MARGIN_PS))} {
            set clear 0
          }
        }
        if {$clear} {
          dict set chosen [$inst getName] [list $inst [expr {$side eq "late" ? "${stem}SL" : "${stem}R"}]]
          break
        }
      }
    }
    if {![dict size $chosen]} {
      break
    }
    dict for {name entry} $chosen {
      lassign $entry inst master
      set protected [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setDoNotTouch $protected
      dict set balanced $name $master
    }
    puts "clock_vt: $side sinks, round $round, [dict size $chosen] tree cells swapped"
  }
}

# Report the edges and the cells ahead of them
set latency [sink_arrivals $sinks]
set window [arrival_window $latency]
puts [format "clock_vt: %d tree cells swapped, arrivals %.1f to %.1f ps slow, %.1f to %.1f ps fast" \
  [dict size $balanced] {*}[dict get $window slow] {*}[dict get $window fast]]
set order [lsort -real -index 1 [lmap {name corners} $latency {list $name [dict get $corners slow]}]]
foreach entry [concat [lrange $order 0 4] [lrange $order end-4 end]] {
  lassign $entry name time
  set masters [lmap inst [dict get $tree_paths $name] {[$inst getMaster] getName}]
  puts [format "clock_vt: %-50s %6.1f ps slow, below %s" $name $time [join [lrange $masters 0 5] " "]]
}
