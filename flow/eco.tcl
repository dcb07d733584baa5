source flow/lib/common.tcl
source flow/lib/detours.tcl
source flow/lib/eco.tcl

# One round: repair on the extracted wires of the routed nets (eco_extract.tcl), place the new and
# resized cells in the sites that the fillers free, and route only the nets whose pins changed. Every
# other net keeps its wires.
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
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct
if {$eco_timing} {
  repair_timing -setup -setup_margin 0 -max_passes $repair_passes -max_utilization [expr {100 * $max_utilization}]
  set hold_buffers [expr {[info exists hold_buffer_percent] ? $hold_buffer_percent : 20}]
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffers -max_utilization [expr {100 * $max_utilization}]
}
settle_detours [cells_not_in $before]
legalize_changed $before

# INCREMENTAL ROUTE
lassign [release_changed_nets $before] changed rerouted
puts "eco: round $round, $changed cells new or changed, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $level_dir/eco_congestion.rpt
# The router can stop on a pin without access point (DRT-1231) on a net that the round did not touch,
# once a new cell stands beside its cell (R14). Every signal wire then goes, the guides stay, and the
# router takes the whole level again from them.
# The route keeps every other net's wires and goes step by step (incremental_detailed_route).
set route_steps [expr {[info exists eco_route_steps] ? $eco_route_steps : 20}]
if {[catch {incremental_detailed_route $level_dir/eco_drc.rpt $level_dir/eco_maze.log $route_steps} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "eco: round $round, detailed route stopped ($message), routing every net again from its guides"
  set released [release_all_wires]
  puts "eco: round $round, $released nets lost their wires"
  detailed_route -output_drc $level_dir/eco_drc.rpt -output_maze $level_dir/eco_maze.log -verbose 1
  set report [open $level_dir/eco.rpt a]
  puts $report "round $round: incremental route stopped on DRT-1231, $released nets routed again from their guides"
  close $report
}

fill_and_connect
set drc_markers [drc_marker_count $level_dir/eco_drc.rpt]
set report [open $level_dir/eco.rpt a]
puts $report "round $round: $changed cells new or changed, $rerouted nets routed again, $drc_markers DRC markers"
close $report
if {$drc_markers > 0} {
  write_stage eco_markers
  error "eco: $drc_markers DRC markers left after round $round"
}
write_stage eco_[expr {$round + 1}]
