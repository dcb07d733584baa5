source flow/lib/common.tcl
source flow/lib/eco.tcl

# Extraction drops the router's patches from the database in memory, so it runs in a session of its own
# that never writes the database. The repair round reads its SPEF.
set ::clock_tree_built 1
set round $::env(ECO_ROUND)
load_stage eco_$round
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/eco_$round.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/eco_$round.spef
}

set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
# A level that repairs timing in its rounds counts its setup and hold endpoints as misses too.
set setup [sta::endpoint_violation_count max]
set hold [sta::endpoint_violation_count min]
# Register clock pins over the level's clock slew target, at the slow corner.
set clock_slew 0
if {[info exists eco_clock_slew_ps]} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
      if {[get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max] > $eco_clock_slew_ps} {
        incr clock_slew
      }
    }
  }
}
# Router markers count as misses: in round 0 those that the route stage handed on
# (route_markers_to_eco), in a later round those that the previous round's route left. The round's
# repair takes their nets again.
set route_markers [drc_marker_count [eco_marker_report $round]]
set misses [expr {$slew + $capacitance + $clock_slew + $route_markers + ($eco_timing ? $setup + $hold : 0)}]
report_check_types -max_slew -max_capacitance -violators > $level_dir/eco_electrical_$round.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end > $level_dir/eco_setup_ends_$round.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $level_dir/eco_hold_ends_$round.rpt
set report [open $level_dir/eco.rpt a]
if {$round == 0} {
  puts $report "round  slew  capacitance  clock_slew  setup_ends  hold_ends  setup_wns_slow_ps  hold_wns_fast_ps  hold_wns_slow_ps"
}
puts $report [format "%-5d  %-4d  %-11d  %-10d  %-10d  %-9d  %-17.1f  %-16.1f  %.1f" $round $slew $capacitance $clock_slew $setup $hold \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
if {$route_markers > 0} {
  puts $report "round $round: $route_markers DRC markers handed on by [expr {$round == 0 ? {the route stage} : {the previous round's route}}]"
}
close $report
puts "eco: round $round starts with $route_markers route markers, $slew slew, $capacitance capacitance, $clock_slew clock slew, $setup setup and $hold hold misses"

# The stage ends once a round starts clean. It also ends when the rounds run out or a round gains
# nothing, and then keeps the round with the fewest misses (eco_keep), whose misses eco.rpt lists and
# sign-off judges. A round's routing takes hours on the engine, so a stage that failed on its last
# misses would leave no routed database for sign-off to judge.
set last ""
set best_round 0
if {$round > 0 && [file exists $level_dir/eco_misses]} {
  set file [open $level_dir/eco_misses]
  lassign [string trim [read $file]] last best_round
  close $file
}
set keep $round
if {$last ne "" && $misses >= $last} {
  set keep $best_round
}
set file [open $level_dir/eco_misses w]
puts $file [list [expr {$keep == $round ? $misses : $last}] $keep]
close $file
set next [expr {$misses == 0 ? "done" : "repair"}]
# make's ECO_ROUNDS, when given, takes the place of the level's eco_rounds (flow/backend.mk).
if {[info exists ::env(ECO_ROUNDS)] && $::env(ECO_ROUNDS) ne ""} {
  set eco_rounds $::env(ECO_ROUNDS)
}
if {$misses > 0 && ($round >= $eco_rounds || $keep != $round)} {
  set next done
  set report [open $level_dir/eco.rpt a]
  puts $report [format "stopped after round %d (%s): round %d kept, with %d misses" $round \
    [expr {$keep != $round ? "round $round gained nothing" : "no round left"}] $keep \
    [expr {$keep == $round ? $misses : $last}]]
  close $report
  puts "eco: stopped after round $round, round $keep kept"
}
foreach {name value} [list eco_next $next eco_keep $keep] {
  set file [open $level_dir/$name w]
  puts $file $value
  close $file
}
