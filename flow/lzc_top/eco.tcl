source flow/lib/common.tcl
source flow/lib/eco.tcl

# One round: repair on the extracted wires of the routed nets (eco_extract.tcl), place the new and
# resized cells in the sites that the fillers free, and route only the nets whose pins changed. Every
# other net keeps its wires.
set ::clock_tree_built 1
set round $::env(ECO_ROUND)
load_stage eco_$round
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/eco_$round.spef
}

# REPAIR
set before [cell_states]
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct

legalize_changed $before

# INCREMENTAL ROUTE
lassign [release_changed_nets $before] changed rerouted
puts "eco: round $round, $changed cells new or changed, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $level_dir/eco_congestion.rpt
detailed_route -output_drc $level_dir/eco_drc.rpt -output_maze $level_dir/eco_maze.log -verbose 1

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
