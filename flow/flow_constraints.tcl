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

# Clock gate enables of core_clk get 60 ps less than the period in the
# flow's own timing, so that every repair and the flavor swaps keep that
# much room on them; sign-off times them against the SDC's full period.
# Gate enables are the paths that the ECO's new route moved most: in
# runs/scan_mend.rst one gate's enable went from -8.0 ps after the detailed
# route to -81.6 ps after the ECO's route, of which the ECO's own timing saw
# none. The bound is tighter than the clock's own check and keeps its
# latencies, uncertainty and setup time; it covers only paths launched by
# core_clk into gates clocked by core_clk.
set icg_enable_margin 60
set icg_enables {}
foreach pin [get_pins -quiet -hierarchical */ENA] {
  set cell [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  foreach clock_pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"] {
    if {[get_full_name [get_property $clock_pin clocks]] eq "core_clk"} {
      lappend icg_enables $pin
    }
  }
}
if {[llength $icg_enables]} {
  set_max_delay [expr {[get_property [get_clocks core_clk] period] - $icg_enable_margin}] \
    -from [get_clocks core_clk] -to $icg_enables
}
puts "flow_constraints: [llength $icg_enables] clock gate enables bounded to $icg_enable_margin ps inside the period"
