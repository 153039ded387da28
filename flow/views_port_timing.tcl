# KVPF port timing of the final database at one corner
# Keep the checkout's folder, because the flow's settings name the one
# that wrote them
set project_dir $::env(PROJECT_DIR)
source $::env(ORFS_VARS)
source $::env(PLATFORM_TCL)

# Libraries of the corner alone
set corner $::env(VIEW_CORNER)
lassign [dict get {slow {WC_NLDM_LIB_FILES ss} fast {BC_NLDM_LIB_FILES ff}} $corner] libraries suffix
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(FINAL_DB)

# Extract the parasitics afresh, so that no view enters these figures.
# The timer takes them from a SPEF of this session's own.
set out $::env(PORT_TIMING)
file mkdir [file dirname $out]
set spef [file rootname $out].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
file delete $spef

# Functional constraints without input drivers, as for the models. Read
# before the clocks are propagated, the budgets count from the clock edge
# at the port, so that no reference pin enters the paths. The uncertainty
# is taken out, because the models leave it to the top.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $project_dir/constraints/kvpf_func.sdc
rename set_driving_cell {}
rename functional_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min

proc picoseconds {seconds} {
  format %.5f [expr {$seconds * 1e12}]
}

set table [open $out w]
puts $table "# KVPF port timing at the $corner corner, written by flow/views_port_timing.tcl, in ps and fF"

# Setup and hold of each input from its slack. With the budget d counted
# from the launch edge, setup is T - d - slack for a capture edge at T one
# period later, and hold is d - T0 - slack for the launch edge at T0.
set start_time [clock seconds]
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set values [dict create]
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 4 -endpoint_path_count 1] {
      if {[$path_end is_path_delay] || !([$path_end is_check] || [$path_end is_latch_check])} continue
      set budget [[[$path_end path] start_path] arrival]
      set clock [$path_end target_clk]
      if {[$path_end min_max] eq "max"} {
        set kind setup
        set value [expr {[$clock period] + [[$path_end target_clk_edge] time] - $budget - [$path_end slack]}]
      } else {
        set kind hold
        set value [expr {$budget - [[$path_end target_clk_edge] time] - [$path_end slack]}]
      }
      set key [list $kind [get_name $clock] $edge]
      if {![dict exists $values $key] || $value > [dict get $values $key]} {
        dict set values $key $value
      }
    }
  }
  dict for {key value} $values {
    lassign $key kind clock edge
    puts $table [join [list $kind $name $clock $edge [picoseconds $value]] \t]
  }
}
puts "views_port_timing: inputs timed in [expr {[clock seconds] - $start_time}] s"

# Latest arrival and slew of each output at the constraints' load
foreach port [all_outputs] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set load [format %.5f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
  foreach edge {rise fall} {
    set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay max] 0]
    puts $table [join [list output [get_full_name $port] [get_name [$path_end target_clk]] $edge \
      [picoseconds [$path_end data_arrival_time]] [picoseconds [$vertex slew $edge max]] $load] \t]
  }
}

# Capacitance of each input's net, pins and wire
foreach port [all_inputs] {
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name $port]
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
    error "views_port_timing: no capacitance for [get_full_name $port]"
  }
  puts $table [join [list capacitance [get_full_name $port] [expr {$high eq "" ? $low : $high}]] \t]
}

# Clock network latency, earliest and latest, as the timer reports it
foreach clock [all_clocks] {
  set name [get_name $clock]
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -digits 5
  set report [sta::redirect_string_end]
  foreach edge {rise fall} {
    if {![regexp "$edge -> $edge\\s+min\\s+max\\s+(\\S+)\\s+(\\S+) source latency\\s+(\\S+) +network latency \\S+\\s+(\\S+) network latency" \
          $report -> source_min source_max network_min network_max]} {
      error "views_port_timing: no $edge latency of $name in\n$report"
    }
    puts $table [join [list insertion $name $edge [expr {$source_min + $network_min}] [expr {$source_max + $network_max}]] \t]
  }
}
close $table
puts "views_port_timing: wrote $out"
