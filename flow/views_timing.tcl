# KVPF timing model at one corner
# Keep the checkout's folder, because the flow's settings name the one
# that wrote them
set project_dir $::env(PROJECT_DIR)
source $::env(ORFS_VARS)
source $::env(PLATFORM_TCL)

# Libraries of the corner alone
# The macros have one typical view, which serves both corners.
set corner $::env(VIEW_CORNER)
lassign [dict get {slow {WC_NLDM_LIB_FILES ss} fast {BC_NLDM_LIB_FILES ff}} $corner] libraries suffix
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# Routed database and its parasitics. The kit's extraction rules hold one
# RC corner, so the one SPEF serves both models.
read_db $::env(FINAL_DB)
set views $::env(VIEWS_DIR)
read_spef $views/kvpf.spef

# Functional constraints with propagated clocks and without input drivers.
# The model would count a port's assumed driver into each of its arcs, the
# clock port's included, and the top then adds its own driver again.
set ::clock_tree_built 1
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $project_dir/constraints/kvpf_func.sdc
rename set_driving_cell {}
rename functional_set_driving_cell set_driving_cell
report_worst_slack -max
report_worst_slack -min

# Stock model, which gives the pins, arcs and table indices
set work $::env(VIEWS_WORK)
file mkdir $work
set stock $work/kvpf_${suffix}_stock.lib
write_timing_model -library_name kvpf_$suffix -cell_name kvpf $stock
puts "views_timing: wrote $stock"

# The stock model leaves out the derates of the constraints, and an output
# arc holds its driver's delay without the wire to the port (41 ps on
# alloc_tready at SS). Each arc is therefore measured below, derated and
# up to the pin, and scripts/views_liberty.py writes these figures into
# the model.
proc picoseconds {seconds} {
  format %.5f [expr {$seconds * 1e12}]
}

set measured $work/kvpf_${suffix}_arcs.tsv
set table [open $measured w]
puts $table "# KVPF arcs at the $corner corner, written by flow/views_timing.tcl, in ps and fF"

# Setup and hold at each input pin, for each data edge and capture clock.
# The data delay counts from the pin, and neither uncertainty nor
# reconvergence is in the figure, as in the stock model. A port that the
# constraints bound by a maximum delay alone (the resets) is listed as
# bounded and gets no arc.
set start_time [clock seconds]
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set values [dict create]
  set bounded 0
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 4 -endpoint_path_count 1] {
      if {[$path_end is_path_delay]} {
        set bounded 1
      }
      if {[$path_end is_path_delay] || !([$path_end is_check] || [$path_end is_latch_check])} continue
      set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
      set clock_delay [$path_end target_clk_delay]
      set margin [$path_end margin]
      if {[$path_end min_max] eq "max"} {
        set kind setup
        set value [expr {$data - $clock_delay + $margin}]
      } else {
        set kind hold
        set value [expr {$clock_delay + $margin - $data}]
      }
      set key [list $kind [get_name [$path_end target_clk]] $edge]
      if {![dict exists $values $key] || $value > [dict get $values $key]} {
        dict set values $key $value
      }
    }
  }
  foreach kind {setup hold} {
    foreach clock [lsort -unique [lmap key [dict keys $values] {lindex $key 1}]] {
      set row [list $kind $name $clock]
      foreach edge {rise fall} {
        set key [list $kind $clock $edge]
        lappend row [expr {[dict exists $values $key] ? [picoseconds [dict get $values $key]] : "-"}]
      }
      if {[lindex $row 3] ne "-" || [lindex $row 4] ne "-"} {
        puts $table [join $row \t]
      }
    }
  }
  if {$bounded && ![dict size $values]} {
    puts $table [join [list bounded $name] \t]
  }
}
puts "views_timing: input arcs measured in [expr {[clock seconds] - $start_time}] s"

# Clock to output and slew at each output pin, at the constraints' load.
# OpenSTA keeps a net's reduced parasitics when a port's load changes, so
# the other loads of the tables are not measured here. The post-processing
# adds the driver's table and the wire's resistance for them.
foreach port [all_outputs] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set arrivals {}
  set slews {}
  foreach edge {rise fall} {
    set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay max] 0]
    set clock [get_name [$path_end target_clk]]
    lappend arrivals [picoseconds [$path_end data_arrival_time]]
    lappend slews [picoseconds [$vertex slew $edge max]]
  }
  set load [format %.5f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
  puts $table [join [list output [get_full_name $port] $clock $load {*}$arrivals {*}$slews] \t]
}

# Earliest and latest clock arrival at the register and SRAM clock pins.
# Clock gates pass the clock on and are left out.
set earliest [dict create]
set latest [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[string match ICG* [get_name [[$pin instance] cell]]]} continue
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
        set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]
        set key [list $clock $clock_edge]
        if {$side eq "min" && (![dict exists $earliest $key] || $time < [dict get $earliest $key])} {
          dict set earliest $key $time
        }
        if {$side eq "max" && (![dict exists $latest $key] || $time > [dict get $latest $key])} {
          dict set latest $key $time
        }
      }
      $paths finish
    }
  }
}
foreach clock [all_clocks] {
  set clock [get_name $clock]
  foreach side {min max} found [list $earliest $latest] {
    puts $table [join [list insertion $clock $side [picoseconds [dict get $found [list $clock rise]]] \
      [picoseconds [dict get $found [list $clock fall]]]] \t]
  }
}

# Outline area, which a block's model gives in place of its cells' area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts $table [join [list area [format %.4f [expr {[$die dx] * [$die dy] / double($dbu) / $dbu}]]] \t]
close $table
puts "views_timing: wrote $measured"
