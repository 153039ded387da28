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

# Reserved and ignored input bits (the specification's interface: sequence
# beat bits 63:51 and 127:88, allocator beat bits 62:43, address bits 1:0,
# and write data above the widest register field, 16:0)
[[allow]]
what = "unread_input"
names = ["seq_tdata[51]", "seq_tdata[52]", "seq_tdata[53]", "seq_tdata[54]", "seq_tdata[55]", "seq_tdata[56]", "seq_tdata[57]", "seq_tdata[58]", "seq_tdata[59]", "seq_tdata[60]", "seq_tdata[61]", "seq_tdata[62]", "seq_tdata[63]",
  "seq_tdata[88]", "seq_tdata[89]", "seq_tdata[90]", "seq_tdata[91]", "seq_tdata[92]", "seq_tdata[93]", "seq_tdata[94]", "seq_tdata[95]", "seq_tdata[96]", "seq_tdata[97]", "seq_tdata[98]", "seq_tdata[99]", "seq_tdata[100]", "seq_tdata[101]", "seq_tdata[102]", "seq_tdata[103]", "seq_tdata[104]", "seq_tdata[105]", "seq_tdata[106]", "seq_tdata[107]", "seq_tdata[108]", "seq_tdata[109]", "seq_tdata[110]", "seq_tdata[111]", "seq_tdata[112]", "seq_tdata[113]", "seq_tdata[114]", "seq_tdata[115]", "seq_tdata[116]", "seq_tdata[117]", "seq_tdata[118]", "seq_tdata[119]", "seq_tdata[120]", "seq_tdata[121]", "seq_tdata[122]", "seq_tdata[123]", "seq_tdata[124]", "seq_tdata[125]", "seq_tdata[126]", "seq_tdata[127]"]
reason = "reserved bits of the sequence beat, which the interface ignores"

[[allow]]
what = "unread_input"
names = ["alloc_tdata[43]", "alloc_tdata[44]", "alloc_tdata[45]", "alloc_tdata[46]", "alloc_tdata[47]", "alloc_tdata[48]", "alloc_tdata[49]", "alloc_tdata[50]", "alloc_tdata[51]", "alloc_tdata[52]", "alloc_tdata[53]", "alloc_tdata[54]", "alloc_tdata[55]", "alloc_tdata[56]", "alloc_tdata[57]", "alloc_tdata[58]", "alloc_tdata[59]", "alloc_tdata[60]", "alloc_tdata[61]", "alloc_tdata[62]"]
reason = "reserved bits of the allocator beat, which the interface ignores"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits below the 32-bit register"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "write data above bit 16, the top of the widest register field"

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

# Clock-domain crossings between pclk and core_clk (the specification's
# clocking: request and acknowledge handshakes through two-stage
# synchronizers, with the data held while the request is up)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_req", "u_apb.status_ack", "u_csr_core.cfg_ack", "u_csr_core.cfg_fetch", "u_csr_core.status_req"]
reason = "handshake levels of the configuration and status transfers, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset_sync.hold_n[1]", "u_core_reset_sync.hold_n[1]"]
reason = "each side's synchronized reset level, taken into the other clock through a two-stage synchronizer to clear its handshake"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_n"]
reason = "asynchronous core reset, asserted at once and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage_n"]
reason = "asynchronous APB reset, asserted at once and released through the APB reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_set", "u_apb.cfg_commit", "u_apb.cfg_bist"]
to = ["u_csr_core.next_set", "u_csr_core.cfg_fetch", "u_csr_core.set_pending", "u_csr_core.bist_request"]
reason = "configuration words and commands, held by the APB side while cfg_req is up and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_core.status_counters", "u_csr_core.status_bist", "u_csr_core.status_fail_mask"]
to = ["u_apb.counters", "u_apb.bist_state", "u_apb.fail_mask"]
reason = "status copy, loaded by the core only before it raises status_req and held until the synchronized acknowledge, taken by the APB side on the synchronized request"
