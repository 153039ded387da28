# KVPF constraints of one mode
# Keep the checkout's folder, because the flow's settings name the one
# that wrote them
set project_dir $::env(PROJECT_DIR)
source $project_dir/flow/views.tcl
read_db $::env(FINAL_DB)
set views $::env(VIEWS_DIR)

# Parasitics for each corner on its own, as in the ECO stages
read_spef -corner slow $views/kvpf.spef
read_spef -corner fast $views/kvpf.spef

# Constraints with the built tree, so that clocks are propagated and the
# port budgets refer to the extracted clock arrivals. OpenSTA keeps one set
# of constraints here, so each mode is written in a session of its own.
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $project_dir/constraints/kvpf_$mode.sdc
report_worst_slack -max
report_worst_slack -min
write_sdc -no_timestamp $views/kvpf_$mode.sdc
puts "views_sdc: wrote $views/kvpf_$mode.sdc"
