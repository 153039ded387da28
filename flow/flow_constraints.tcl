# Constraints for the flow's own stages
read_sdc $::env(PROJECT_DIR)/constraints/kvpf_func.sdc

# Leave scan_en free, so that the shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# Time no path from scan_en itself. The tester holds it for several shift
# cycles around each capture, and both sign-off modes hold it constant.
set_false_path -from [get_ports scan_en]

# Bound the fanout, so that repair builds trees for wide nets such as the
# bitmap macros' shared write data, in place of long buffer chains
set_max_fanout $::env(MAX_FANOUT) [current_design]

source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5

# With scan_en free, the scan inputs of the flip-flops would be timed as
# functional paths, among them scan_in[0] into the pclk flip-flops across
# the clocks. In functional mode scan_en is 0 and no SI pin is selected, and
# the shift mode's own SDC times these paths at sign-off. Hold on them is
# still repaired here.
set_false_path -setup -to [get_pins -quiet */SI]

# The lockup latch after the pclk flip-flops feeds the first core_clk scan
# input. With the functional clocks this reads as a hold check between pclk
# and core_clk edges that never meet in shift, where both clocks come in
# phase at 100 MHz and the latch launches half a cycle after the capturing
# edge. The shift mode's own SDC times this path at sign-off.
set_false_path -hold -from [get_cells -quiet scan_lockup] -to [get_clocks core_clk]
