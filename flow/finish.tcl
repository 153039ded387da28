# KVPF final database, DEF and netlist
source $::env(PROJECT_DIR)/flow/views.tcl
read_db $::env(KVPF_BUILD)/$::env(FINAL_SOURCE)

# global_connect skips cells marked do-not-touch (ODB-0383), and the clock
# tree's cells were marked before their supply pins were tied, so the mark
# is lifted for the connection and put back
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend touched $inst
  }
}
global_connect
foreach inst $touched {
  $inst setDoNotTouch 1
}
puts "finish: [llength $touched] do-not-touch cells tied to the supplies"
check_placement
if {![design_is_routed]} {
  error "finish: the design has unrouted nets"
}

set final $::env(KVPF_BUILD)/final
file mkdir $final
write_db $final/kvpf.odb
write_def $final/kvpf.def
write_verilog $final/kvpf.v
report_design_area
