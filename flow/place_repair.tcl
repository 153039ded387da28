# KVPF placement with timing repair at the slow and fast corners
source $::env(PROJECT_DIR)/flow/views.tcl
read_db $::env(KVPF_BUILD)/4_place.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_DIR)/flow/flow_constraints.tcl
estimate_parasitics -placement

# A buffer on every input port, so that no port drives logic directly and
# each input presents one known load (signoff's electrical check). Clock
# inputs are left to the tree.
buffer_ports -inputs
# Slew, capacitance and fanout, then legal places
repair_design
detailed_placement
estimate_parasitics -placement

# Setup first, then hold with a margin at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports at the slow corner for setup and at both for hold
set reports $::env(KVPF_BUILD)/reports
file mkdir $reports
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -corner slow -format end -group_path_count 1
report_checks -path_delay min -corner fast -format end -group_path_count 1
report_design_area
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/place_repair_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 > $reports/place_repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_repair_drv.rpt

# Worst path classes at the slow corner, by register names without bit
# indices, with their logic depth in cells
proc stem {pin} {
  regsub {/[^/]+$} [get_full_name $pin] {} name
  regsub {\$_[A-Z0-9_]+$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
  return $name
}
set classes {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set path [$path_end path]
  set start [[$path start_path] pin]

  # Count the cells from the launching register or port to the endpoint
  set depth -1
  foreach pin [$path pins] {
    if {[get_property $pin direction] eq "output"} {
      incr depth
    }
    if {$pin eq $start} {
      break
    }
  }
  set key "[stem $start] -> [stem [$path_end pin]]"
  if {![dict exists $classes $key]} {
    dict set classes $key [list [sta::time_sta_ui [$path_end slack]] $depth 0]
  }
  lassign [dict get $classes $key] slack worst_depth count
  dict set classes $key [list $slack [expr {max($worst_depth, $depth)}] [expr {$count + 1}]]
}
set out [open $reports/place_repair_paths.txt w]
puts $out [format "%9s %6s %6s  %s" "slack_ps" "depth" "ends" "start -> end"]
dict for {key value} $classes {
  lassign $value slack depth count
  puts $out [format "%9.1f %6d %6d  %s" $slack $depth $count $key]
}
close $out
puts "place_repair: worst path classes in $reports/place_repair_paths.txt"

write_db $::env(KVPF_BUILD)/5_place_repair.odb
write_def $::env(KVPF_BUILD)/5_place_repair.def
