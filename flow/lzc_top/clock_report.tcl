source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lzc_top/latency.tcl

# The report reads a stage's database on its own. The final stage has its parasitics, the others are
# estimated from placement.
set stage $::env(STAGE)
set ::clock_tree_built 1
load_stage $stage
if {$stage eq "final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $level_dir/final.spef
  }
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# REGISTERS
# Late arrivals at the slow corner, early arrivals at the fast corner.
set report [open $level_dir/${stage}_balance.rpt w]
puts $report "lzc_top $stage clock balance"
puts $report [format "%-24s %-6s %7s %9s %9s %9s %9s" sinks arrival count min_ps mean_ps max_ps skew_ps]
set registers [lindex [clock_sink_groups] 0]
foreach side {late early} property {arrival_max_rise arrival_min_rise} {
  lassign [arrival_figures $registers $property] count low mean high skew
  puts $report [format "%-24s %-6s %7d %9.1f %9.1f %9.1f %9.1f" registers $side $count $low $mean $high $skew]
  set register_mean($side) $mean
}

# ENGINES
# The engine's registers are clocked at its clk pin plus the latency that its view gives at that corner.
puts $report ""
puts $report [format "%-24s %-6s %9s %10s %9s %12s" engine arrival pin_ps latency_ps sum_ps vs_mean_ps]
set sums {}
set engines {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "lzc_engine"} {
    lappend engines [$inst getName]
  }
}
foreach inst [lsort $engines] {
  foreach side {late early} property {arrival_max_rise arrival_min_rise} lib {SS FF} {
    set pin_arrival [get_property [get_pins $inst/$clock_port] $property]
    set latency [engine_latency_ps $::env(ENGINE_DIR)/lzc_engine_$lib.lib]
    set sum [expr {$pin_arrival + $latency}]
    dict lappend sums $side $sum
    puts $report [format "%-24s %-6s %9.1f %10.1f %9.1f %12.1f" $inst/$clock_port $side $pin_arrival $latency $sum \
      [expr {$sum - $register_mean($side)}]]
  }
}
foreach side {late early} {
  set values [dict get $sums $side]
  puts $report [format "engine_skew_%-5s_ps      %.1f" $side [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
close $report
