# KVPF parasitics, abstract, netlist and constraints
source $::env(PROJECT_DIR)/flow/views.tcl
read_db $::env(FINAL_DB)
set views $::env(VIEWS_DIR)
file mkdir $views

# Parasitics
# The kit's extraction rules hold one RC corner, so one SPEF serves the
# slow and the fast timing views alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file delete -force $views/kvpf.spef
write_spef $views/kvpf.spef

# Stop on a database without routing, for which write_spef writes nothing
if {![file exists $views/kvpf.spef]} {
  error "views_extract: no routed wires to extract in $::env(FINAL_DB)"
}
puts "views_extract: wrote $views/kvpf.spef"

# Abstract, each layer that the block uses covered by one obstruction
write_abstract_lef -bloat_occupied_layers $views/kvpf.lef
puts "views_extract: wrote $views/kvpf.lef"

# Netlist without taps, fillers and decaps, which have no signal pins
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
puts "views_extract: [llength $physical_only] physical-only masters left out of the netlist"
write_verilog -remove_cells $physical_only $views/kvpf.v
puts "views_extract: wrote $views/kvpf.v"

# Constraints with the built tree, so that clocks are propagated and the
# port budgets refer to the extracted clock arrivals
read_spef $views/kvpf.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/kvpf_func.sdc
report_worst_slack -max
report_worst_slack -min
write_sdc -no_timestamp $views/kvpf.sdc
puts "views_extract: wrote $views/kvpf.sdc"
