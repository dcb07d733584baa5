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
# With global-route parasitics, repair_design legalizes the buffers that it adds itself. A long-wire
# buffer over a macro column then found no site within the legalizer's 100 rows and stopped the stage
# (DPL-0036, run record R13). Without wire repair (run M) the detours kept slews of 350 ps and wire
# segments of 200 ps (-187 ps). So a stopped repair is legalized by the flow's own rules, which send a
# cell over a macro to the band and retry with the whole core in reach, and the moved cells' nets are
# routed again before repair goes on.
proc repair_design_legal {args} {
  for {set try 1} {$try <= 5} {incr try} {
    if {![catch {repair_design {*}$args} message]} {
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
  set cells_before_repair [cell_states]
  repair_timing -setup -setup_margin $cts_setup_margin_ps -max_passes $repair_passes -max_utilization [expr {100 * $max_utilization}] \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  global_route -start_incremental
  legalize_changed $cells_before_repair
  global_route -end_incremental -congestion_report_file $level_dir/grt_congestion_repair.rpt
  estimate_parasitics -global_routing
  write_stage_report grt_sizing
}
# LAST ELECTRICAL AND HOLD ROUNDS
# Each repair round fixes slew and hold before its cells are legalized and their nets routed again,
# and the sizing after the rounds fixes setup only. On the engine (R21) the stage ended with 133 pins
# over the slew limit on its own estimate, and hold at FF went from +4.7 ps after round 1 to -43.0 ps
# after round 2's reroute, at the hash banks' macro write pins; the detailed route kept the hold
# (-43.8 ps) and took the slew misses to 1,605 pins (a history read net at 409 ps on the global
# route's estimate read 586 ps extracted). The first ECO round then put 654 slew and 1,290 hold
# buffers into the routed engine, and their nets did not fit. A level may end with rounds on the
# rerouted wires (grt_last_rounds) that repair slew and capacitance with a margin for the detailed
# route (grt_slew_margin_pct, grt_cap_margin_pct) and hold with a margin (grt_hold_margin_ps), each
# legalized and routed again, until none of these misses is left.
proc last_round_misses {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
}
if {[info exists grt_last_rounds]} {
  for {set round 1} {$round <= $grt_last_rounds} {incr round} {
    lassign [last_round_misses] slew capacitance fast slow
    puts [format "grt: last round %d starts with %d slew and %d capacitance pins, hold %.1f ps (FF) and %.1f ps (SS)" \
      $round $slew $capacitance $fast $slow]
    if {$slew == 0 && $capacitance == 0 && $fast >= 0 && $slow >= 0} break
    set cells_before_repair [cell_states]
    repair_design_legal -slew_margin $grt_slew_margin_pct -cap_margin $grt_cap_margin_pct
    repair_timing -hold -hold_margin $grt_hold_margin_ps -max_buffer_percent $hold_buffers -max_utilization [expr {100 * $max_utilization}]
    global_route -start_incremental
    settle_detours [cells_not_in $cells_before_repair]
    legalize_changed $cells_before_repair
    global_route -end_incremental -congestion_report_file $level_dir/grt_congestion_repair.rpt
    estimate_parasitics -global_routing
    write_stage_report grt_last$round
  }
  lassign [last_round_misses] slew capacitance fast slow
  puts [format "grt: after the last rounds %d slew and %d capacitance pins, hold %.1f ps (FF) and %.1f ps (SS)" \
    $slew $capacitance $fast $slow]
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
