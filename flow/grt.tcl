# KVPF global routing with timing repair on its parasitics
source $::env(PROJECT_DIR)/flow/views.tcl
source $::env(PROJECT_DIR)/flow/clock_tree.tcl
read_db $::env(KVPF_BUILD)/7_cts_repair.odb
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/flow_constraints.tcl

set reports $::env(KVPF_BUILD)/reports
file mkdir $reports

# Signals on M2 to M7, clocks on M4 to M7. M2 and M3 carry the cells' pin
# access, so they keep more room.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/grt_congestion.rpt -verbose

# Repair on global-route parasitics in one incremental pass. A second
# incremental pass after hold repair once ran over an hour without ending.
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Paths and clock branches on the routes before any repair
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/grt_routed_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
  -format end >> $reports/grt_routed_setup.rpt
set out [open $reports/grt_branches.txt w]
puts $out "Insertion delay of each core_clk branch on global-route parasitics"
report_branches [core_branches] $out grt
close $out
# The repair below works on these routes without the incremental router,
# whose setup repair on the stall-gating RTL stopped with GRT-0229 (an
# edge's usage at 65535). The nets that it changes have no route while it
# works, so the whole design is routed again after it, and the reports
# below are on the new routes.
puts "grt: [protect_clock_trees] clock tree cells marked do-not-touch"
repair_design

# Setup repair here is optional (GRT_REPAIR_SETUP). It works on the worst
# tenth of the failing endpoints, so that it ends in bounded time.
if {$::env(GRT_REPAIR_SETUP)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) -skip_last_gasp -verbose
}
# Hold repair here is optional (GRT_REPAIR_HOLD). With scan chains
# stitched across leaf nets it once kept adding buffers for an hour on one
# scan input whose slack never moved.
if {$::env(GRT_REPAIR_HOLD)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
detailed_placement
global_route -congestion_iterations 30 -congestion_report_file $reports/grt_congestion_repair.rpt -verbose
check_placement -verbose

# The kit's technology LEF has no antenna rules, so this finds nothing to
# repair; it runs so that a rule added later is seen
check_antennas -report_file $reports/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -corner fast -format end -group_path_count 1
report_design_area
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 > $reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_drv.rpt

write_guides $::env(KVPF_BUILD)/8_grt.guide
write_db $::env(KVPF_BUILD)/8_grt.odb
