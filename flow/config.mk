# KVPF flow settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = kvpf
export DESIGN_NICKNAME = kvpf
export PLATFORM = asap7

# Synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/kvpf_func.sdc
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# LVT gives the flip-flops, the clock buffers and most gates, because the
# tree's insertion delay at the slow corner costs twice its derate on every
# path. RVT and SLVT serve where repair finds them better, and SLVT is held
# under the specification's share of instances.
export ASAP7_USE_VT = LVT RVT SLVT

# Leaf clock gates, inferred from register enables of at least this many bits
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_BITS = 4

# Macros, as the kit draws them
export MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT = 1.6
export CORE_MARGIN = 2.16
export MACRO_HALO = 2.16
export CHANNEL_MIN = 14
export TAP_DISTANCE = 25
export IO_LAYER_H = M4
export IO_LAYER_V = M5
export MAX_SIGNAL_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export MAX_FANOUT = 20
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15
export SCAN_CHAINS = 8

# Clock tree. Clock wires are estimated on M5 (flow_constraints.tcl).
export CTS_ROOT_BUF = BUFx12_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 50
# Leaf clock gates are cloned until each clocks at most the fanout's
# flip-flops within the span, and take the leaf size; they drive their
# flip-flops without buffers. The builder clusters the SRAM clock pins by
# the macro settings, and each SRAM then gets a buffer of its own beside its
# clock pins. After the tree the builder's dummy loads come off core_clk, and
# a root gate branch more than the tolerance above the median loses delay
# buffers of about the step ahead of its gate. A group of sinks (the
# registers on one net, or one SRAM's clock pins) is early when its mean
# slow-corner latency lies more than the window below the registers' late
# edge (the percentile). Each round puts one buffer ahead of the highest
# tree node whose groups are all early, up to the round limit.
export CTS_MACRO_CLUSTER_SIZE = 8
export CTS_MACRO_CLUSTER_DIAMETER = 50
export CTS_MACRO_BUF = BUFx12_ASAP7_75t_L
export CTS_LEAF_GATE_CELL = ICGx5_ASAP7_75t_L
export CTS_LEAF_GATE_SPAN_UM = 30
export CTS_LEAF_GATE_FANOUT = 16
export CTS_PAD_TOLERANCE_PS = 15
export CTS_PAD_STEP_PS = 35
export CTS_PAD_CELL = BUFx4_ASAP7_75t_L
export CTS_PAD_PERCENTILE = 0.999
export CTS_PAD_WINDOW_PS = 55
export CTS_PAD_MAX_BUFFERS = 8

# Setup repair after the tree works on this share of the failing endpoints,
# worst first, so that a run with thousands of misses ends in bounded time
export REPAIR_TNS_PERCENT = 10

# Routing. M2 and M3 keep more room for the cells' pin access. With 0.45
# or 0.55 on M2 the global router was still in its overflow iterations
# after 45 minutes, against 12 minutes to no overflow with these. M5 and
# M6 hold no cell pins and only M5 to M7 cross the bitmap macros, so they
# keep less: with 0.2 and 0.15 there the stall-gating RTL's route ended
# with 30 to 68 overflows beside one bitmap macro, with 0.1 and 0.05 with
# none (runs/stall_gating.rst).
export GRT_LAYER_ADJUSTMENTS = M2 0.35 M3 0.3 M4 0.2 M5 0.1 M6 0.05 M7 0.15
# The detailed router stops after the optimization pass of this number, or
# earlier with no violation left. On the tree of runs/tree_leaf_gates.rst
# it reached none after its fifth pass, in 43 minutes at 13 threads
# (36,459 violations after the initial route, 6,257 after the first pass).
# On the denser tree before it, the initial route took 109 minutes and the
# first pass 149 (runs/route_fillafter.rst).
export DETAILED_ROUTE_END_ITERATION = 6
export ROUTE_THREADS = 13
# Repair on global-route parasitics (grt.tcl). Design repair always runs.
# Setup repair runs without the incremental router, whose route stopped
# with GRT-0229 on the stall-gating RTL. The hold repair kept adding
# buffers there while one scan input of the port 1 gate's enable stayed at
# -80.8 ps, so hold is left to the ECO, which repairs it on extracted
# parasitics and pads scan inputs (runs/stall_gating.rst).
export GRT_REPAIR_SETUP = 1
export GRT_REPAIR_HOLD = 0

# ECO on the routed database. Setup is repaired on every failing endpoint
# with a margin for the wires that the router lays anew. Clock pins slower
# than 70 ps at the slow corner were those over 58 ps at the typical one
# (runs/eco_routed.rst).
export ECO_SETUP_MARGIN = 10
export ECO_SLEW_MARGIN_PCT = 15
export ECO_CAP_MARGIN_PCT = 30
# Slew bound of the last checks and swaps: 300 ps is 6% inside the
# Liberty's 320 ps, for a signed-off margin of 5% and 1% for the new route
export ECO_SLEW_TARGET_PS = 300
# Buffer beside a driver whose changed net runs over its slew or
# capacitance limit. It drives the whole net: in runs/scan_mend.rst two
# nets of BUFx4 buffers, already SLVT, ended at 402 ps against 320.
export ECO_CAP_BUFFER = BUFx12f_ASAP7_75t_R
export ECO_REPAIR_TNS_PERCENT = 100
export ECO_CLOCK_PIN_SLEW_PS = 70
# Rounds of flavor and size changes on the drivers of slow clock pins,
# and the fewest sinks of a tree buffer that is split for them
export ECO_CLOCK_SIZE_ROUNDS = 4
export ECO_CLOCK_SPLIT_SINKS = 8
# The ECO's router may run past the first route's bound, which once left
# one violation after its sixth pass
export ECO_ROUTE_END_ITERATION = 10
# Tree cells above the sinks farther than the target from the other edge
# change flavor, up to the rounds given, unless their subtree comes within
# the margin of the other edge. The target leaves 8 ps of the
# specification's 80 ps skew for the difference between this session's
# extraction and the final one.
export ECO_SKEW_TARGET_PS = 72
export ECO_SKEW_MARGIN_PS = 15
export ECO_SKEW_ROUNDS = 6

# LVT cells with more setup slack than each threshold in turn go to RVT,
# and come back wherever a path then falls below the floor, to cut the
# leakage that takes most of the idle power. Hold misses take RVT cells
# with setup slack above its own threshold.
export ECO_VT_SLACK_PS = 150 90 50
export ECO_VT_FLOOR_PS = 5
export ECO_VT_HOLD_SETUP_PS = 60
