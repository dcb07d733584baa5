source flow/lib/common.tcl
source flow/lib/eco.tcl

# The route of one ECO round (eco.tcl repairs and writes eco_N_repaired.odb). Every net that kept its
# wires is kept; the released nets are routed from their guides, step by step
# (incremental_detailed_route).
set ::clock_tree_built 1
set round $::env(ECO_ROUND)
load_stage eco_${round}_repaired
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set file [open $level_dir/eco_$round.changed]
lassign [string trim [read $file]] changed rerouted carried
close $file

# INCREMENTAL ROUTE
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
puts $report "round $round: $changed cells new or changed, [expr {$rerouted + $carried}] nets routed again ($carried named by the route's markers), $drc_markers DRC markers"
close $report
# Markers left go on to the next round as misses (eco_extract.tcl counts them and the stage keeps the
# round with the fewest misses), and that round's repair takes their nets again (eco.tcl). A round that
# failed on them would leave no database for the next round or for sign-off to judge.
set next [expr {$round + 1}]
file delete $level_dir/eco_markers_$next.rpt
if {$drc_markers > 0} {
  file copy $level_dir/eco_drc.rpt $level_dir/eco_markers_$next.rpt
}
write_stage eco_$next
