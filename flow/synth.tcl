# KVPF synthesis with leaf clock gates
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse and fine steps, flat
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine:check {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print

# Keep the RTL's register names, so that equivalence matches them (renames is
# yosys rename, beside the Tcl command)
splitnets
renames -wire t:*DFF*
opt -purge

# Make the reset part of each register's enable. A register whose reset
# overrides its enable is otherwise never gated, and its clock gate must
# still pass the edge that applies the reset.
dfflegalize -cell {$_SDFFCE_PP?P_} 01 -cell {$_SDFF_PP?_} 01 -cell {$_DFFE_PP_} 01 \
  -cell {$_DFF_P_} 01 -cell {$_DFF_PN?_} 01
opt_merge

# Leaf clock gates, with the test enable tied low until scan insertion
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_BITS)
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$::env(CLOCK_GATE_CELL)

# Map flip-flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
