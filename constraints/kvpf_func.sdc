# KVPF functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros twice as much, because they have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fake*]

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival at the registers
proc set_port_budget {prefix outside budget} {
  set inputs [get_ports -quiet -filter "direction == input" $prefix]
  set outputs [get_ports -quiet -filter "direction == output" $prefix]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival pclk]

# Sequencer and allocator streams
set_port_budget seq_* $core_outside 400
set_port_budget alloc_* $core_outside 550

# Controller issue ports
set_port_budget iss0_* $core_outside 450
set_port_budget iss1_* $core_outside 450

# Control bus
set_port_budget apb_* $apb_outside 5000

# Scan ports. Chain 0 starts with the pclk flip-flops, so its scan input is
# timed against pclk, the clock of the register that it feeds.
foreach chain {1 2 3 4 5 6 7} {
  set_port_budget "scan_in\[$chain\]" $core_outside 400
}
set_port_budget "scan_in\[0\]" $apb_outside 400
set_port_budget scan_out* $core_outside 400
set_input_delay {*}$core_outside -max 400 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# The lockup latch after the pclk part of chain 0 feeds only the scan input
# of the first core_clk flip-flop, which scan_en = 0 deselects in this mode,
# so that input has no hold relation to the latch here; the shift mode times
# it.
set_false_path -hold -from [get_cells scan_lockup] -to [get_clocks core_clk]

# Asynchronous resets
# The resets are asserted asynchronously and released through their
# synchronizers, so only the wire to the first stages is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
# No hold relation exists to an asynchronous pin.
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# Configuration crossing to core_clk
# The request, the APB reset and the status acknowledge enter two-stage
# synchronizers, so the wire to each first stage is bounded to one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_cells {u_csr_core.u_*_sync.meta*}]
# A synchronizer input has no hold relation to the core clock.
set_false_path -hold -from [get_clocks pclk] -to [get_cells {u_csr_core.u_*_sync.meta*}]
# The set is held from the request until the acknowledge returns, so it
# only needs to arrive within the synchronizer's first cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_apb.cfg_set* u_apb.cfg_commit* u_apb.cfg_bist*}] -to [get_clocks core_clk]
# The held set has no hold relation to the core clock.
set_false_path -hold -from [get_cells {u_apb.cfg_set* u_apb.cfg_commit* u_apb.cfg_bist*}] -to [get_clocks core_clk]

# Status crossing to pclk
# The acknowledge, the fetch request, the status request and the core reset
# enter two-stage synchronizers on pclk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_apb.u_*_sync.meta*}]
# A synchronizer input has no hold relation to pclk.
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {u_apb.u_*_sync.meta*}]
# The counters and BIST status are held from the request until the
# acknowledge returns.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_csr_core.status_counters* u_csr_core.status_bist* u_csr_core.status_fail_mask*}] -to [get_clocks pclk]
# The held status has no hold relation to pclk.
set_false_path -hold -from [get_cells {u_csr_core.status_counters* u_csr_core.status_bist* u_csr_core.status_fail_mask*}] -to [get_clocks pclk]
