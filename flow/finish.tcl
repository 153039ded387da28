# KVPF final database, DEF and netlist
source $::env(PROJECT_DIR)/flow/views.tcl
read_db $::env(KVPF_BUILD)/$::env(FINAL_SOURCE)

global_connect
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
