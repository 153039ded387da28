include = ["signoff/kvpf.limits.toml", "signoff/kvpf.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/kvpf/synth/kvpf.v"
odb = "build/kvpf/final/kvpf.odb"
gds = "build/kvpf/final/kvpf.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvpf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvpf_shift.sdc"]

# Scan ports are tied in functional mode, so they take the sequencer's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# The tester drives and samples every port at 100 MHz in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the pclk and core_clk parts of chain 0"

# The macros' Liberty views are run-time copies without power groups
# (scripts/macro_views.py), so that each counts at the specification's
# macro power alone
[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/kvpf/macros/fakeram_256x128.lib", typical = "build/kvpf/macros/fakeram_256x128.lib", fast = "build/kvpf/macros/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/kvpf/macros/fakeram_256x64.lib", typical = "build/kvpf/macros/fakeram_256x64.lib", fast = "build/kvpf/macros/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/kvpf/macros/fakeregfile_128x64.lib", typical = "build/kvpf/macros/fakeregfile_128x64.lib", fast = "build/kvpf/macros/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# The run whose activity gives power, over the window between two of its
# FIGURE lines. The project's power script names the idle and half-load
# runs and their windows here with -D for its own figures.
[vars]
power_run = "test=workload"
power_from = "workload_from_ns"
power_to = "workload_to_ns"

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
