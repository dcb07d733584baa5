source flow/lib/common.tcl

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
set misses [expr {$slew + $capacitance + ($eco_timing ? $setup + $hold : 0)}]
report_check_types -max_slew -max_capacitance -violators > $level_dir/eco_electrical_$round.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end > $level_dir/eco_setup_ends_$round.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $level_dir/eco_hold_ends_$round.rpt
set report [open $level_dir/eco.rpt a]
if {$round == 0} {
  puts $report "round  slew  capacitance  setup_ends  hold_ends  setup_wns_slow_ps  hold_wns_fast_ps  hold_wns_slow_ps"
}
puts $report [format "%-5d  %-4d  %-11d  %-10d  %-9d  %-17.1f  %-16.1f  %.1f" $round $slew $capacitance $setup $hold \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
close $report
puts "eco: round $round starts with $slew slew, $capacitance capacitance, $setup setup and $hold hold misses"

# The stage ends once a round starts clean, and fails when the rounds run out or a round gains nothing.
set last ""
if {$round > 0 && [file exists $level_dir/eco_misses]} {
  set file [open $level_dir/eco_misses]
  set last [string trim [read $file]]
  close $file
}
set file [open $level_dir/eco_misses w]
puts $file $misses
close $file
if {$misses > 0 && ($round >= $eco_rounds || ($last ne "" && $misses >= $last))} {
  error "eco: $misses misses left after round $round"
}
set file [open $level_dir/eco_next w]
puts $file [expr {$misses == 0 ? "done" : "repair"}]
close $file
