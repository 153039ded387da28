# KVPF detailed routing after the repair on the routed database
# Hand route.tcl the flow's settings with the ECO's router bound, since it
# reads them anew from ORFS_VARS
source $::env(ORFS_VARS)
set vars $::env(KVPF_BUILD)/eco_route_vars.tcl
set out [open $vars w]
puts $out "source $::env(ORFS_VARS)"
puts $out "set env(DETAILED_ROUTE_END_ITERATION) $::env(ECO_ROUTE_END_ITERATION)"
close $out
set ::env(ORFS_VARS) $vars

set route_input 10_eco_repair.odb
set route_output 10_eco.odb
source $::env(PROJECT_DIR)/flow/route.tcl

# Report timing on the new wires
source $::env(PROJECT_DIR)/flow/clock_tree.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/flow_constraints.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/eco_after.spef
read_spef -corner slow $reports/eco_after.spef
read_spef -corner fast $reports/eco_after.spef
puts "eco_route: after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators > $reports/eco_after_drv.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/eco_after_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 > $reports/eco_after_hold.rpt
