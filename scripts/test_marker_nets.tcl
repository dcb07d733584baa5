# Bad inputs of the detailed-route stage's marker rounds (release_marker_nets in flow/lib/eco.tcl): a
# report whose marker names a net that the block does not hold, and one whose marker names no net, must
# stop the stage; a marker on the clock net releases that one net. Reads MARKER_ODB (any database of
# the engine with its nets).
source flow/lib/eco.tcl
read_db $::env(MARKER_ODB)
set failures 0
foreach {case expect} {marker_unknown_net error marker_without_net error marker_clock_net 1} {
  set report tests/cases/route/$case.rpt
  if {[catch {release_marker_nets $report} result]} {
    set outcome error
    puts "test: release_marker_nets refused $case.rpt: $result"
  } else {
    set outcome $result
    puts "test: release_marker_nets released $result nets for $case.rpt"
  }
  if {$outcome ne $expect} {
    puts "test: $case.rpt gave $outcome, not $expect"
    incr failures
  }
}
if {$failures} {
  error "test_marker_nets: $failures cases failed"
}
