source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/detours.tcl
source flow/lib/eco.tcl

# One round: repair on the extracted wires of the routed nets (eco_extract.tcl), place the new and
# resized cells in the sites that the fillers free, and take the wires off the nets whose pins changed.
# The route runs in a session of its own (eco_route.tcl), so that the timing data and parasitics of the
# repair do not stand beside the router's 40 GB on the engine.
set ::clock_tree_built 1
set round $::env(ECO_ROUND)
load_stage eco_$round
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
# Repair models the nets that it changes by the wire load (EST-0027): estimates set up beside the SPEF
# stop it (EST-0104).
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/eco_$round.spef
}

# REPAIR
# Slew and capacitance first, then, where the level asks for it, setup at SS and hold at FF and SS
# with the margins of the clock-tree stage.
set before [cell_states]
remove_fillers
global_route -start_incremental
# Clock leaves first, where the level sets a clock slew target, so that the repairs after them see
# the registers' new clock arrivals.
if {[info exists eco_clock_slew_ps]} {
  lassign [split_slow_clock_leaves $eco_clock_slew_ps $eco_clock_span_um $eco_clock_buffer] nets buffers
  puts "eco: round $round, $buffers clock buffers on $nets clock nets with pins over $eco_clock_slew_ps ps"
}
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct
if {$eco_timing} {
  repair_timing -setup -setup_margin 0 -max_passes $repair_passes -max_utilization [expr {100 * $max_utilization}]
  set hold_buffers [expr {[info exists hold_buffer_percent] ? $hold_buffer_percent : 20}]
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffers -max_utilization [expr {100 * $max_utilization}]
}
settle_detours [cells_not_in $before]
legalize_changed $before

# RELEASE
lassign [release_changed_nets $before] changed rerouted
# The markers that the route stage (route_markers_to_eco) or the previous round's route handed on: their
# nets lose their wires too.
set carried 0
if {[file exists [eco_marker_report $round]]} {
  set carried [release_marker_nets [eco_marker_report $round]]
}
puts "eco: round $round, $changed cells new or changed, $rerouted nets to route again, $carried more named by the route's markers"
# The incremental route ends with the overflow it has after one pass (-allow_congestion). Without the
# flag it adds the nets through overflowed gcells and routes again, round after round: on the engine's
# round 0 (R20) that ran 2 h 7 min on one thread without ending, and a full route of the same repair
# ended on 179 tracks of overflow, one track over in each of 162 gcells. With the flag the same route
# ended in 39 minutes (R21), and the detailed router, which has the real tracks, takes their nets.
global_route -end_incremental -allow_congestion -congestion_report_file $level_dir/eco_congestion.rpt
set report [open $level_dir/eco_$round.changed w]
puts $report [list $changed $rerouted $carried]
close $report
write_stage eco_${round}_repaired
