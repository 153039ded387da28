# KVPF sign-off limits

kind = "block"
kit = "asap7"

# Planned size, with room for synthesis settings
cells = 100000

# Static drop of 3% at 1.25 times the workload's power is 2.4% at its own power
[limits]
ir_drop_pct = 2.4

[timing]
max_delay_ns = 1.0

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Drivers and loads on every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sequencer stream
[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Allocator stream
[[timing.port]]
name = "alloc_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# Controller issue ports
[[timing.port]]
name = "iss0_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "iss1_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Control bus
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Macro power for the drop analysis
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram_256x128 = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Drain bound of a step of N distinct pages
[[goal]]
figure = "step_drain_slack_cycles"
value = "0.6 * bench_step_pages + 300 - bench_step_cycles"
min = 0

# Outline at RTL freeze: 54% starting utilization gives a die of
# 245.376 x 153.360 um (37,631 um2); one placement row is left for a late change
[[goal]]
figure = "die_area_um2"
max = 37700
