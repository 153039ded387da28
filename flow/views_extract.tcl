# KVPF parasitics, abstract and netlist
# Keep the checkout's folder, because the flow's settings name the one
# that wrote them
set project_dir $::env(PROJECT_DIR)
source $project_dir/flow/views.tcl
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

# Abstract
source $project_dir/flow/views_abstract.tcl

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
