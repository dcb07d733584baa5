source flow/lib/common.tcl
source flow/lib/eco.tcl

# Settings of this stage alone, so that changing them redoes no earlier stage.
if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}

# ROUNDS
# Round 0 routes the global route's guides. A round that ends with markers keeps its database as
# route_unfilled.odb and, while the level allows marker rounds (route_marker_rounds), writes
# route_next = markers, and make starts the next round in a new session (flow/backend.mk, route_rounds).
# Round k reads route_unfilled.odb, takes the wires off every net that a marker names, and routes
# again step by step (incremental_detailed_route in flow/lib/eco.tcl): the router keeps every net that
# it reads with wires, routes the released nets, then repairs the tiles with markers. Each round starts
# a session of its own so that the router reads the wires as the database holds them.
set round [expr {[info exists ::env(ROUTE_ROUND)] ? $::env(ROUTE_ROUND) : 0}]
set rounds [expr {[info exists route_marker_rounds] ? $route_marker_rounds : 0}]
set to_eco [expr {[info exists route_markers_to_eco] && $route_markers_to_eco}]
# A level that hands markers to the ECO stage may hand them on at once when a round leaves no more
# than route_markers_to_eco_at: a marker round reads the database and builds every tile before it
# repairs anything, and the ECO stage's first round does the same for their nets.
set eco_at [expr {$to_eco && [info exists route_markers_to_eco_at] ? $route_markers_to_eco_at : -1}]
file delete -force $level_dir/route_next $level_dir/route_eco_markers.rpt
set ::clock_tree_built 1
if {$round == 0} {
  load_stage grt
} else {
  if {![file exists $level_dir/route_unfilled.odb] || ![file exists $level_dir/route_drc.rpt]} {
    error "route: round $round finds no route_unfilled.odb and route_drc.rpt"
  }
  load_stage route_unfilled
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# DETAILED ROUTE
# The router takes its layers from set_routing_layers above. It writes its markers after every
# iteration (route_drc.rpt-N), so a route that stalls can be mapped while it runs (scripts/drc_map.py).
# A level may stop the router after route_end_iteration iterations and give the markers left to marker
# rounds; a probe may set ROUTE_END_ITER instead, to judge a route that does not converge in the time
# at hand. A route that ends with markers and no round left skips the antenna rounds and is written as
# route_markers.odb alone, which make never takes as done; one that converges sooner is the same route
# as without the limit.
set route_args [list -output_drc $level_dir/route_drc.rpt -output_maze $level_dir/route_maze.log -verbose 1]
set end_iteration [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : \
  ([info exists route_end_iteration] ? $route_end_iteration : 0)}]
if {$end_iteration > 0} {
  lappend route_args -droute_end_iter $end_iteration
}
if {$round == 0} {
  detailed_route {*}$route_args -drc_report_iter_step 1
} elseif {[drc_marker_count $level_dir/route_drc.rpt] <= $eco_at} {
  # The previous round's session ended to start this one; its markers are few enough to go on to the
  # ECO stage, as they would have at the end of that round with this setting.
  puts "route: round $round reads [drc_marker_count $level_dir/route_drc.rpt] markers, handed on to the ECO stage"
} else {
  file copy -force $level_dir/route_drc.rpt $level_dir/route_drc_before_round$round.rpt
  set released [release_marker_nets $level_dir/route_drc.rpt]
  puts "route: marker round $round, $released nets lose their wires"
  set steps [expr {[info exists route_marker_steps] ? $route_marker_steps : 20}]
  set left [incremental_detailed_route $level_dir/route_drc.rpt $level_dir/route_maze.log $steps]
  puts "route: marker round $round leaves $left markers"
}
set drc_markers [drc_marker_count $level_dir/route_drc.rpt]
if {$drc_markers > 0} {
  write_db $level_dir/route_unfilled.odb
  if {$round < $rounds && $drc_markers > $eco_at} {
    set next [open $level_dir/route_next w]
    puts $next markers
    close $next
    puts "route: round $round ends with $drc_markers markers; round [expr {$round + 1}] follows"
    # The session ends here; make starts the next round (a script's top level has no return).
    exit 0
  }
  # A level may hand the last round's markers to the ECO stage, whose first round routes their nets
  # again with the nets that it changes: that saves a session's reading of the database and the
  # incremental step that builds every tile (R20). The ECO stage fails if its route leaves a marker.
  if {!$to_eco} {
    write_stage route_markers
    error "route: $drc_markers DRC markers left after detailed routing (round $round of $rounds)"
  }
  file copy -force $level_dir/route_drc.rpt $level_dir/route_eco_markers.rpt
  puts "route: round $round leaves $drc_markers markers, handed on to the ECO stage"
}

# ANTENNAS
set antenna_nets [check_antennas -report_file $level_dir/route_antenna.rpt]
for {set antenna_round 0} {$antenna_nets > 0 && $antenna_round < $antenna_iterations} {incr antenna_round} {
  repair_antennas
  detailed_route {*}$route_args
  set antenna_nets [check_antennas -report_file $level_dir/route_antenna.rpt]
}

# The routed database is kept before fill, so a failure after it costs no second route.
write_db $level_dir/route_unfilled.odb

fill_and_connect
set drc_markers [drc_marker_count $level_dir/route_drc.rpt]

# A route with markers is kept under another name for inspection, so make never takes it as done,
# unless the markers go to the ECO stage and no antenna round has routed since.
if {$drc_markers > 0 && !($to_eco && $antenna_round == 0)} {
  write_stage route_markers
  error "route: $drc_markers DRC markers left after the antenna rounds"
}
# An antenna round routes every tile again, so the markers that it leaves are the route's own.
if {$antenna_round > 0} {
  file delete -force $level_dir/route_eco_markers.rpt
}
write_stage route
estimate_parasitics -global_routing
write_stage_report route
set report [open $level_dir/route.rpt a]
puts $report "route_rounds       $round"
puts $report "drc_markers        $drc_markers[expr {$drc_markers > 0 ? " (handed on to the ECO stage)" : ""}]"
puts $report "antenna_nets       $antenna_nets"
close $report
