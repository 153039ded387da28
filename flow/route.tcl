# KVPF detailed routing
source $::env(PROJECT_DIR)/flow/views.tcl
if {![info exists route_input]} {
  set route_input 8_grt.odb
  set route_output 9_route.odb
}
read_db $::env(KVPF_BUILD)/$route_input
set_dont_use $::env(DONT_USE_CELLS)

# Detailed routing takes most of the machine
set_thread_count $::env(ROUTE_THREADS)

set reports $::env(KVPF_BUILD)/reports
file mkdir $reports

# The guides from global routing are in the database
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The router's report is written after every pass, so that the first
# pass's violations can be placed on the die
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -drc_report_iter_step 1 -verbose 1

# Fill after routing, as the stock flow orders it, so that the router's
# pin access keeps the gaps between cells that the decaps' M1 shapes took
# when fill came first (a trial against runs/route_order.rst)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

check_antennas -report_file $reports/route_antennas.log
if {![design_is_routed]} {
  error "route: the design has unrouted nets"
}
report_design_area
write_db $::env(KVPF_BUILD)/$route_output
