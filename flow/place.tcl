# KVPF global placement and scan chains
source $::env(PROJECT_DIR)/flow/views.tcl
read_db $::env(KVPF_BUILD)/3_pdn.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_DIR)/flow/flow_constraints.tcl

# Place the cells, the pins by their logic, then the cells again
global_placement -skip_io -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
source $::env(PROJECT_DIR)/flow/pins.tcl
place_pins -hor_layers $::env(IO_LAYER_H) -ver_layers $::env(IO_LAYER_V) -min_distance 0.2
global_placement -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

write_db $::env(KVPF_BUILD)/4_global_place.odb

source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# Legal places for the cells and the lockup latch
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(KVPF_BUILD)/4_place.odb
