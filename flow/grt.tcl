source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/detours.tcl
source flow/lib/eco.tcl
source flow/lib/routed.tcl
# Settings of this stage alone, so that changing them redoes no earlier stage.
if {[file exists flow/$level/routing.tcl]} {
  source flow/$level/routing.tcl
}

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
# A level may give the router its timing: the worst nets then take precedence in the congestion
# iterations and, with resistance awareness, the upper layers, whose resistance is a quarter of M2's.
set route_timing {}
if {[info exists grt_critical_nets_pct] && $grt_critical_nets_pct > 0} {
  # The worst nets are found on placement estimates. Once those and the global route's have both been
  # made, a netlist change made outside the resizer stops its next command (EST-0104, R15), so a level
  # that changes the clock tree here ranks the nets on the cells' delays alone.
  if {![info exists grt_critical_estimate] || $grt_critical_estimate} {
    estimate_parasitics -placement
  }
  lappend route_timing -critical_nets_percentage $grt_critical_nets_pct
  if {[info exists grt_resistance_aware] && $grt_resistance_aware} {
    lappend route_timing -resistance_aware
  }
}
pin_access
global_route -congestion_report_file $level_dir/grt_congestion.rpt -verbose {*}$route_timing
estimate_parasitics -global_routing
write_stage_report grt_routed
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end > $level_dir/grt_routed_setup_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} > $level_dir/grt_routed_setup_paths.rpt

# MACRO CLOCK LEAVES
# A level may give the macros of each channel a clock buffer beside their pins (buffer_macro_clocks in
# flow/lib/clock.tcl).
if {[info exists grt_macro_clock_buffers] && $grt_macro_clock_buffers} {
  global_route -start_incremental
  buffer_macro_clocks $clock_root_buffer $macro_clock_pins
  fence_new_cells
  legalize
  global_route -end_incremental -congestion_report_file $level_dir/grt_congestion_clock.rpt
  estimate_parasitics -global_routing
}

# CLOCK GROUPS ON ROUTED WIRES
# A level may balance its clock groups again on the routed wires before repair (rebalance_clock_groups
# in flow/lib/clock.tcl), in up to three rounds, each routed before the next measures.
if {[info exists grt_clock_rebalance] && $grt_clock_rebalance} {
  set clock_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    set changed [rebalance_clock_groups $clock_net $clock_delay_buffer $grt_clock_step_ps grt$round]
    if {$changed} {
      fence_new_cells
      legalize
    }
    global_route -end_incremental -congestion_report_file $level_dir/grt_congestion_clock.rpt
    estimate_parasitics -global_routing
    if {!$changed} break
  }
  write_clock_report $level_dir/grt_rebalanced_clock.rpt
  write_stage_report grt_rebalanced
}

# REPAIR ON ROUTED WIRES
# A level may repair twice: legalizing the first round's cells and rerouting their nets moves slack,
# so the second round starts from the rerouted wires.
# A level with many scan hops between clock groups may allow more hold buffers than the resizer's 20%.
set hold_buffers [expr {[info exists hold_buffer_percent] ? $hold_buffer_percent : 20}]
set rounds [expr {[info exists grt_repair_rounds] ? $grt_repair_rounds : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
  set cells_before_repair [cell_names]
  if {$round == 1 && [info exists grt_first_repair_design] && $grt_first_repair_design eq "placement"} {
    # A level may run the first round's wire repair on placement parasitics, legalize its buffers and
    # route the whole design again, so that no incremental route runs inside repair_design.
    estimate_parasitics -placement
    repair_design
    set new_cells [cells_not_in $cells_before_repair]
    settle_detours $new_cells
    fence_new_cells
    legalize
    global_route -congestion_report_file $level_dir/grt_congestion_repair.rpt {*}$route_timing
    estimate_parasitics -global_routing
    write_stage_report grt_rerouted
  } else {
    repair_design_legal
  }
  repair_timing -setup -setup_margin $cts_setup_margin_ps -max_passes $repair_passes -max_utilization [expr {100 * $max_utilization}]
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffers -max_utilization [expr {100 * $max_utilization}]
  global_route -start_incremental
  set new_cells [cells_not_in $cells_before_repair]
  settle_detours $new_cells
  if {[info exists grt_driver_repeaters] && $grt_driver_repeaters} {
    fence_driver_repeaters $new_cells
  }
  fence_new_cells
  legalize
  global_route -end_incremental -congestion_report_file $level_dir/grt_congestion_repair.rpt
  estimate_parasitics -global_routing
  write_stage_report grt_round$round
}

# SIZING AFTER LEGALIZATION
# Legalizing moves the repair's buffers off the macro columns, so the last round's slack is lost again
# on the wires that they then drive (R13: -17.6 ps before legalizing, -187.2 ps after). A level may end
# with a round that only resizes, since a resized cell stays where it stands.
if {[info exists grt_final_sizing] && $grt_final_sizing} {
  sizing_round grt_sizing
}
# LAST ELECTRICAL AND HOLD ROUNDS
# A level may end with rounds that repair slew, capacitance and hold on the rerouted wires
# (last_rounds, flow/lib/routed.tcl).
if {[info exists grt_last_rounds]} {
  last_rounds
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
