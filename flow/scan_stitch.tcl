# Scan chains by location

# Eight chains of equal length within one flip-flop. The pclk flip-flops form
# the head of chain 0, followed by a lockup latch, which is open while pclk is
# low, so the first core_clk flip-flop takes the bit launched on the same edge.
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

proc is_scan {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order cells along horizontal bands, west to east and back
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set pclk_flops {}
foreach inst [all_registers -clock pclk -cells] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[is_scan $db_inst]} {
    lappend pclk_flops $db_inst
  }
}
set core_flops {}
foreach inst [$block getInsts] {
  if {[is_scan $inst] && [lsearch -exact $pclk_flops $inst] < 0} {
    lappend core_flops $inst
  }
}

set band [expr {10 * [$block getDbUnitsPerMicron]}]
set pclk_order [serpentine $pclk_flops $band]
set core_order [serpentine $core_flops $band]
set total [expr {[llength $pclk_order] + [llength $core_order]}]
puts "scan: [llength $pclk_order] pclk and [llength $core_order] core_clk flip-flops in $chains chains"

# Cut the core order into chains, chain 0 after the pclk flip-flops
set members {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  if {$chain == 0} {
    set length [expr {$length - [llength $pclk_order]}]
  }
  lappend members [lrange $core_order $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

# Lockup latch after the pclk flip-flops
set last_pclk [lindex $pclk_order end]
set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup]
[$latch findITerm CLK] connect [[$last_pclk findITerm CLK] getNet]
[$latch findITerm D] connect [output_net $last_pclk QN]
$latch setLocation {*}[$last_pclk getLocation]
$latch setPlacementStatus PLACED

# Stitch each chain from its scan_in port to its scan_out port
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $members $chain]

  # Move a synchronizer's first stage away from the end of the chain
  if {[string match *_sync.meta* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  set previous [port_net scan_in\[$chain\]]
  if {$chain == 0} {
    foreach flop $pclk_order {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN]
    }
    set previous [output_net $latch Q]
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
  }

  # Drive scan_out from the last flip-flop in place of the RTL's constant
  set port [$block findBTerm scan_out\[$chain\]]
  set tie [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tie getITerms]] + [llength [$tie getBTerms]] == 1} {
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie
  }
  set length [expr {[llength $order] + ($chain == 0 ? [llength $pclk_order] : 0)}]
  puts "scan: chain $chain has $length flip-flops, ends on [[lindex $order end] getName]"
}
