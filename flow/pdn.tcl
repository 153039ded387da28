# KVPF power grid
source $::env(ORFS_VARS)
read_db $::env(KVPF_BUILD)/2_floorplan.odb

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, dense to the bumps on M9. The M6 to M7 and M8 to M9
# vias get a wider cut pitch, because the default arrays break the via
# spacing rules of the kit's deck. Each rail has an M8 and M9 strap every
# 5.4 um: at 10.8 um the full-load window dropped 2.37% of VSS against the
# 2.4% limit, worst at the south edge, 34 um from the nearest VSS bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids join the macros' M4 supply pins to M5 straps over them. Their
# halo is one row pair short of the placement halo, so that the core straps
# and their via stacks reach the rails along the halo's edge; with the full
# halo a rail under the dedup register files had no stack for 38 um and
# dropped 3.7% of VSS.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set grid_halo [expr {$::env(MACRO_HALO) - 0.54}]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Bump feed points
source $::env(PROJECT_DIR)/flow/bumps.tcl

write_db $::env(KVPF_BUILD)/3_pdn.odb
