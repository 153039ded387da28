# Netlist for the scan shift simulation
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Leave out cells without signal pins, such as taps, fillers and decaps
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_masters [$master getName]
    }
  }
}

set dropped 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $physical_masters [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "scan: left out $dropped cells without signal pins"

write_verilog $::env(SCAN_NETLIST)
puts "scan: wrote $::env(SCAN_NETLIST) with [llength [$block getInsts]] cells"
