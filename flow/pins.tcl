# Pin sides by port prefix
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set center_x [expr {($core_left + $core_right) / 2.0}]
set btc_master [[ord::get_db] findMaster fakeram_256x128]
set btc_width [expr {[$btc_master getWidth] / double($dbu)}]
set btc_height [expr {[$btc_master getHeight] / double($dbu)}]

# Streams on the north edge between the block-table macros
set_io_pin_constraint -pin_names [ports_like seq_*] -region top:[expr {$core_left + $btc_width}]-$center_x
set_io_pin_constraint -pin_names [ports_like alloc_*] -region top:$center_x-[expr {$core_right - $btc_width}]

# Issue ports on the south edge
set_io_pin_constraint -pin_names [ports_like iss0_*] -region bottom:$core_left-$center_x
set_io_pin_constraint -pin_names [ports_like iss1_*] -region bottom:$center_x-$core_right

# Control, clocks, resets and scan on the west edge below the block-table macro
set west_top [expr {$core_top - $btc_height - $::env(MACRO_HALO)}]
set_io_pin_constraint -pin_names [ports_like {apb_* core_clk pclk core_rst_n presetn scan_*}] -region left:$core_bottom-$west_top
