source flow/lib/kit.tcl

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
source flow/$level/setup.tcl
set stage_start [clock seconds]

# The kit's FF RVT simple-gate view is a later release whose XOR arcs differ from the SS view's.
suppress_message STA 1111
source $platform/liberty_suppressions.tcl

# Every corner is read in the same session, so repair sees setup at SS and hold at FF together.
proc read_timing_views {} {
  global sram_libs extra_libs
  define_corners slow fast
  foreach corner {slow fast} kit_corner {SS FF} {
    foreach lib [concat [kit_liberty $kit_corner {LVT RVT SLVT}] $sram_libs] {
      read_liberty -corner $corner $lib
    }
    foreach lib [dict get $extra_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical_views {} {
  global tech_lef cell_lefs sram_lefs extra_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs $extra_lefs] {
    read_lef $lef
  }
}

proc read_constraints {} {
  global sdc_file platform
  read_sdc $sdc_file
  source $platform/setRC.tcl
}

# A level gives one adjustment for all its routing layers, or pairs of layer range and adjustment.
proc routing_adjustments {} {
  global routing_adjustment min_routing_layer max_routing_layer
  if {[llength $routing_adjustment] == 1} {
    return [list $min_routing_layer-$max_routing_layer $routing_adjustment]
  }
  return $routing_adjustment
}

proc load_stage {name} {
  global level_dir
  read_db $level_dir/$name.odb
  read_timing_views
  read_constraints
}

# Standard cell area (fill and decap left out) and macro area, in um2.
proc utilization_parts {} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

proc utilization {} {
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  lassign [utilization_parts] cell_area macro_area
  return [list $core_area $cell_area $macro_area [expr {$core_area > 0 ? ($cell_area + $macro_area) / $core_area : 0.0}]]
}

proc vt_counts {} {
  set counts [dict create L 0 R 0 SL 0 other 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr total
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
  }
  return [list $total $counts]
}

# Short stage report: size, Vt mix and slack at each corner.
proc write_stage_report {name {timing 1}} {
  global level level_dir stage_start
  set report [open $level_dir/$name.rpt w]
  puts $report "$level $name"
  lassign [utilization] core_area cell_area macro_area ratio
  lassign [vt_counts] total counts
  puts $report [format "core_area_um2      %.1f" $core_area]
  puts $report [format "cell_area_um2      %.1f" $cell_area]
  puts $report [format "macro_area_um2     %.1f" $macro_area]
  puts $report [format "utilization_pct    %.2f" [expr {100.0 * $ratio}]]
  puts $report [format "cells              %d" $total]
  foreach vt {L R SL} {
    puts $report [format "cells_%-3s          %d (%.1f%%)" ${vt}VT [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
  }
  if {$timing} {
    foreach corner {slow fast} {
      puts $report [format "setup_wns_%-4s_ps  %.1f" $corner [sta::worst_slack -max -scene $corner]]
      puts $report [format "setup_tns_%-4s_ps  %.1f" $corner [sta::total_negative_slack -max -scene $corner]]
      puts $report [format "hold_wns_%-4s_ps   %.1f" $corner [sta::worst_slack -min -scene $corner]]
      puts $report [format "hold_tns_%-4s_ps   %.1f" $corner [sta::total_negative_slack -min -scene $corner]]
    }
  }
  puts $report [format "runtime_s          %d" [expr {[clock seconds] - $stage_start}]]
  close $report
}

proc write_stage {name} {
  global level_dir
  write_db $level_dir/$name.odb
}
