# Scan flip-flops

# Swap every flip-flop for its scan twin, except the reset synchronizers,
# which keep their asynchronous clear. SDFH has only QN, like DFFHQN, so the
# function is unchanged and the chains invert.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavor]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_(core|apb)_reset_sync\.} $name]} {
    lappend kept $name
    continue
  }

  # Replace the instance under the same name
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}
puts "scan: swapped $swapped flip-flops, kept [llength $kept] in reset synchronizers"

# Tie the test enable of every inferred clock gate to scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && [$net getName] ne "scan_en"} {
    $test_enable disconnect
    $test_enable connect $scan_en
    incr gates
  }
}
puts "scan: connected the test enable of $gates clock gates to scan_en"

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    puts "scan: removed [$inst getName], which drives nothing"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
