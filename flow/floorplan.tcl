# KVPF floorplan
source $::env(PROJECT_DIR)/flow/views.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(KVPF_BUILD)/synth/kvpf.v
link_design kvpf
set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(PROJECT_DIR)/constraints/kvpf_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Cell and macro area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the die at the starting utilization, with the long edges north and
# south. The core is a whole number of rows and sites. Its row count is the
# block-table macro's 312 rows plus whole steps of eight rows (2.16 um, also
# 45 M4 tracks), so that the north macros sit on both grids. They stand
# 0.24 um below the north edge and 0.02 um inside the east edge, less than a
# row or a site, because 84 um and 16.72 um are not whole numbers of either.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
set margin $::env(CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set a [expr {$aspect}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set row_height 0.27
set site_width 0.054
set step 2.16
set btc_master [[ord::get_db] findMaster fakeram_256x128]
set btc_width [expr {double([$btc_master getWidth]) / $dbu}]
set btc_height [expr {double([$btc_master getHeight]) / $dbu}]
set btc_rows [expr {int(ceil($btc_height / $row_height))}]
set rows [expr {$btc_rows + 8 * round(($die_height - 2.0 * $margin - $btc_rows * $row_height) / $step)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set sites [expr {round(($aspect * $die_height - 2.0 * $margin) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %.1f%% utilization" \
  $die_width $die_height $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set center_x [expr {$margin + $core_width / 2.0}]

# Snap a coordinate down to the site grid from the core's edge
proc on_sites {x} {
  return [expr {$::core_left + floor(($x - $::core_left) / $::site_width + 1e-6) * $::site_width}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Block-table macros in the north corners, pins facing inward
set btc [macros_of fakeram_256x128]
set btc_bottom [expr {$core_top - $btc_rows * $row_height}]
place_macro -macro_name [lindex $btc 0] -location [list $core_left $btc_bottom] -orientation MY -exact
place_macro -macro_name [lindex $btc 1] -location [list [on_sites [expr {$core_right - $btc_width}]] $btc_bottom] -orientation R0 -exact

# List macros stacked on the south edge, each port's pins facing its window
# logic, with the stage unit in the corridor between the two stacks
set list_master [[ord::get_db] findMaster fakeram_256x64]
set list_width [expr {double([$list_master getWidth]) / $dbu}]
set list_height [expr {double([$list_master getHeight]) / $dbu}]
set list_corridor 40.0
set list_pitch [expr {ceil($list_height / $step) * $step}]
set list_top [expr {$core_bottom + 2.0 * $list_pitch}]
foreach name [macros_of fakeram_256x64] {
  regexp {g_port\\?\[(\d)\\?\]\.g_list\\?\[(\d)\\?\]} $name -> port index
  set y [expr {$core_bottom + $index * $list_pitch}]
  if {$port == 0} {
    set x [on_sites [expr {$center_x - $list_corridor / 2.0 - $list_width}]]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  } else {
    set x [on_sites [expr {$center_x + $list_corridor / 2.0}]]
    place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
  }
}

# Bitmap macros in pairs across the center, each pair's pins facing a shared
# lane channel
set bitmap_master [[ord::get_db] findMaster fakeregfile_128x64]
set bitmap_width [expr {double([$bitmap_master getWidth]) / $dbu}]
set bitmap_height [expr {double([$bitmap_master getHeight]) / $dbu}]
set bitmap_channel 10.8
set bitmap_gap 8.64
set halo $::env(MACRO_HALO)
set pair_width [expr {2.0 * $bitmap_width + $bitmap_channel}]
set row_width [expr {4.0 * $pair_width + 3.0 * $bitmap_gap}]
set bitmap_bottom [expr {$list_top + 2.0 * $step}]
set bitmap_left [on_sites [expr {$center_x - $row_width / 2.0}]]
set bitmaps [macros_of fakeregfile_128x64]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [on_sites [expr {$bitmap_left + $pair * ($pair_width + $bitmap_gap)}]]
  place_macro -macro_name [lindex $bitmaps [expr {2 * $pair}]] -location [list $x $bitmap_bottom] -orientation MY -exact
  place_macro -macro_name [lindex $bitmaps [expr {2 * $pair + 1}]] \
    -location [list [on_sites [expr {$x + $bitmap_width + $bitmap_channel}]] $bitmap_bottom] -orientation R0 -exact
}

# Keep logic out of the lane channels and the gaps between pairs, where the
# macro pins need the routing
set bitmap_top [expr {$bitmap_bottom + $bitmap_height}]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [on_sites [expr {$bitmap_left + $pair * ($pair_width + $bitmap_gap)}]]
  set channel [odb::dbBlockage_create $block [um [expr {$x + $bitmap_width}]] [um $bitmap_bottom] \
    [um [expr {$x + $bitmap_width + $bitmap_channel}]] [um $bitmap_top]]
  $channel setSoft
  if {$pair < 3} {
    set gap [odb::dbBlockage_create $block [um [expr {$x + $pair_width}]] [um $bitmap_bottom] \
      [um [expr {$x + $pair_width + $bitmap_gap}]] [um $bitmap_top]]
    $gap setSoft
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows, halos and taps. Rows shorter than CHANNEL_MIN between macros are
# removed, so every row keeps taps at both ends.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(CHANNEL_MIN)

# Pins by side
source $::env(PROJECT_DIR)/flow/pins.tcl
place_pins -hor_layers $::env(IO_LAYER_H) -ver_layers $::env(IO_LAYER_V) -min_distance 0.2

# Scan flip-flops and clock gate test enables
source $::env(PROJECT_DIR)/flow/scan_swap.tcl

report_design_area
write_db $::env(KVPF_BUILD)/2_floorplan.odb
