source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/detours.tcl
source flow/lib/eco.tcl

set ::clock_tree_built 1
load_stage route
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# NET NAMES
# A net that shares its name with an instance (the top's trunk buffers drive nets of their own name)
# stops netlist readers and splits SPEF nodes, so it is renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "eco: $renamed nets renamed"

# PARASITICS OF THE ROUTE
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/eco_routed.spef
# Repair models the nets that it changes by the wire load (EST-0027): estimates set up beside the
# SPEF stop it (EST-0104).
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/eco_routed.spef
}
write_stage_report eco_routed
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end > $level_dir/eco_routed_setup_ends.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $level_dir/eco_routed_hold_ends.rpt

# REPAIR
# Repair sees the extracted wires of the untouched nets and estimates only the nets that it changes.
remove_fillers
global_route -start_incremental
set placed [cell_states]
repair_design
repair_timing -setup -setup_margin $cts_setup_margin_ps -max_passes $repair_passes -max_utilization [expr {100 * $max_utilization}]
set hold_buffers [expr {[info exists hold_buffer_percent] ? $hold_buffer_percent : 20}]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffers -max_utilization [expr {100 * $max_utilization}]
settle_detours [cells_not_in $placed]

legalize_changed $placed

# Every net on a new, resized or moved cell is routed again.
lassign [release_changed_nets $placed] changed rerouted
puts "eco: $changed cells new or changed, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $level_dir/eco_congestion.rpt
detailed_route -output_drc $level_dir/eco_drc.rpt -output_maze $level_dir/eco_maze.log -verbose 1

fill_and_connect
set drc_markers [drc_marker_count $level_dir/eco_drc.rpt]
if {$drc_markers > 0} {
  write_stage eco_markers
  error "eco: $drc_markers DRC markers left after detailed routing"
}
write_stage eco
estimate_parasitics -global_routing
write_stage_report eco
set report [open $level_dir/eco.rpt a]
puts $report "drc_markers        $drc_markers"
puts $report "cells_changed      $changed"
puts $report "nets_rerouted      $rerouted"
close $report
