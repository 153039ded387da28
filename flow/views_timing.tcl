# KVPF timing model at one corner
source $::env(ORFS_VARS)
source $::env(PLATFORM_TCL)

# Libraries of the corner alone
# The macros have one typical view, which serves both corners.
set corner $::env(VIEW_CORNER)
lassign [dict get {slow {WC_NLDM_LIB_FILES ss} fast {BC_NLDM_LIB_FILES ff}} $corner] libraries suffix
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

read_db $::env(FINAL_DB)
set views $::env(VIEWS_DIR)
read_spef $views/kvpf.spef

# Functional constraints with propagated clocks and without input drivers.
# The model would count a port's assumed driver into each of its arcs, the
# clock port's included, and the top then adds its own driver again.
set ::clock_tree_built 1
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(PROJECT_DIR)/constraints/kvpf_func.sdc
rename set_driving_cell {}
rename functional_set_driving_cell set_driving_cell
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name kvpf_$suffix -cell_name kvpf $views/kvpf_$suffix.lib
puts "views_timing: wrote $views/kvpf_$suffix.lib at the $corner corner"
