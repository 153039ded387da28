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

# Tree cells above the latest sinks take the SLVT flavor, and those above
# the earliest the RVT flavor, leaf first, one cell a sink and round, until
# every sink lies within the target of the others. A cell keeps its flavor
# where its subtree reaches within the margin of the other edge, so that
# the change never widens the spread.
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
for {set round 0} {$round < $::env(ECO_SKEW_ROUNDS)} {incr round} {
  set latency [sink_arrivals $sinks]
  set window [arrival_window $latency]
  puts [format "clock_vt: round %d, arrivals %.1f to %.1f ps slow, %.1f to %.1f ps fast" $round \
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

  # One cell above each late or early sink, leaf first
  set chosen {}
  dict for {name cells} $tree_paths {
    set late 0
    set early 0
    foreach corner {slow fast} {
      lassign [dict get $window $corner] earliest latest
      set time [dict get $latency $name $corner]
      if {$time > $earliest + $::env(ECO_SKEW_TARGET_PS)} {
        set late 1
      }
      if {$time < $latest - $::env(ECO_SKEW_TARGET_PS)} {
        set early 1
      }
    }
    if {$late == $early} {
      continue
    }
    set flavor [expr {$late ? "SL" : "R"}]
    foreach inst $cells {
      if {[dict exists $chosen [$inst getName]]
          || ![regexp {^(.+_ASAP7_75t_)L$} [[$inst getMaster] getName] -> stem]
          || [[ord::get_db] findMaster $stem$flavor] eq "NULL"} {
        continue
      }
      set clear 1
      foreach corner {slow fast} {
        lassign [dict get $window $corner] earliest latest
        lassign [dict get $subtree [list [$inst getName] $corner]] low high
        if {($late && $low < $earliest + $::env(ECO_SKEW_MARGIN_PS))
            || ($early && $high > $latest - $::env(ECO_SKEW_MARGIN_PS))} {
          set clear 0
        }
      }
      if {$clear} {
        dict set chosen [$inst getName] [list $inst $stem$flavor]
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
  puts "clock_vt: round $round, [dict size $chosen] tree cells swapped"
}
set latency [sink_arrivals $sinks]
set window [arrival_window $latency]
puts [format "clock_vt: %d tree cells swapped, arrivals %.1f to %.1f ps slow, %.1f to %.1f ps fast" \
  [dict size $balanced] {*}[dict get $window slow] {*}[dict get $window fast]]
