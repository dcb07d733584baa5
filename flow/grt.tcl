source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/detours.tcl

set ::clock_tree_built 1
load_stage cts
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# GLOBAL ROUTE
# Congestion is judged here: global_route stops the stage on any overflow, so detailed routing never
# starts on a congested route.
foreach {layers adjustment} [routing_adjustments] {
  set_global_routing_layer_adjustment $layers $adjustment
}
pin_access
global_route -congestion_report_file $level_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage_report grt_routed
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end > $level_dir/grt_routed_setup_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} > $level_dir/grt_routed_setup_paths.rpt

# REPAIR ON ROUTED WIRES
# A level may repair twice: legalizing the first round's cells and rerouting their nets moves slack,
# so the second round starts from the rerouted wires.
# A level with many scan hops between clock groups may allow more hold buffers than the resizer's 20%.
# With global-route parasitics, repair_design legalizes the buffers that it adds itself. A long-wire
# buffer over a macro column then found no site within the legalizer's 100 rows and stopped the stage
# (DPL-0036, run record R13). Without wire repair (run M) the detours kept slews of 350 ps and wire
# segments of 200 ps (-187 ps). So a stopped repair is legalized by the flow's own rules, which send a
# cell over a macro to the band and retry with the whole core in reach, and the moved cells' nets are
# routed again before repair goes on.
proc repair_design_legal {} {
  for {set try 1} {$try <= 5} {incr try} {
    if {![catch {repair_design} message]} {
      return
    }
    puts "grt: repair_design stopped ($message), legalizing before try [expr {$try + 1}]"
    global_route -start_incremental
    fence_new_cells
    legalize
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  error "grt: repair_design stopped five times"
}

set hold_buffers [expr {[info exists hold_buffer_percent] ? $hold_buffer_percent : 20}]
set rounds [expr {[info exists grt_repair_rounds] ? $grt_repair_rounds : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
  set cells_before_repair [cell_names]
  repair_design_legal
  repair_timing -setup -setup_margin $cts_setup_margin_ps -max_passes $repair_passes -max_utilization [expr {100 * $max_utilization}]
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffers -max_utilization [expr {100 * $max_utilization}]
  global_route -start_incremental
  settle_detours [cells_not_in $cells_before_repair]
  fence_new_cells
  legalize
  global_route -end_incremental -congestion_report_file $level_dir/grt_congestion_repair.rpt
  estimate_parasitics -global_routing
  write_stage_report grt_round$round
}
check_placement -verbose

# ANTENNAS
# The kit's technology LEF carries no antenna rules, so the check normally finds nothing.
set antenna_nets [check_antennas -report_file $level_dir/grt_antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations $antenna_iterations
  check_placement -verbose
  set antenna_nets [check_antennas -report_file $level_dir/grt_antenna.rpt]
}

estimate_parasitics -global_routing
global_connect
write_stage grt
write_stage_report grt
write_clock_report $level_dir/grt_clock.rpt
set report [open $level_dir/grt.rpt a]
puts $report "antenna_nets       $antenna_nets"
close $report

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end > $level_dir/grt_setup_ends.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $level_dir/grt_hold_ends.rpt
