# Reads a hand-off SDC as chip integration would, in OpenSTA with nothing of the project's Tcl, and
# compares its worst slack with the one that the project's constraints gave on the same database.
set design $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)
set netlist $::env(CHECK_NETLIST)
set libraries $::env(CHECK_LIBS)
set spef $::env(CHECK_SPEF)
set sdc $::env(CHECK_SDC)
set reference_file $::env(CHECK_REFERENCE)
set tolerance 3.0                        ;# ps

proc refuse {reason} {
  puts "handoff_sdc_check: FAIL, $reason"
  exit 1
}

foreach file [concat $netlist $libraries $spef $sdc $reference_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    refuse "missing input $file"
  }
}

# REFERENCE
set reference [dict create]
set channel [open $reference_file r]
while {[gets $channel line] >= 0} {
  if {[regexp {^(\w+)\s+(\S+)$} $line -> name value]} {
    dict set reference $name $value
  }
}
close $channel

# DESIGN
foreach file $libraries {
  read_liberty $file
}
foreach file $netlist {
  read_verilog $file
}
link_design $design

# The SDC comes ahead of the parasitics, so its loads are in place when they are read.
if {[catch {read_sdc $sdc} message]} {
  refuse "read_sdc $sdc: $message"
}
read_spef $spef

# SLACK
set failures 0
set checks [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}]
foreach {name check} $checks {
  set key ${name}_$corner
  set slack [sta::worst_slack -$check]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    puts "handoff_sdc_check: FAIL, $design $key: no timed path"
    incr failures
    continue
  }
  if {![dict exists $reference $key]} {
    refuse "$reference_file has no $key"
  }
  set expected [dict get $reference $key]
  set difference [expr {$slack - $expected}]
  set verdict [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
  puts [format "handoff_sdc_check: %s %s %s, hand-off SDC %.2f ps, project SDC %.2f ps, difference %.2f ps (limit %.1f)" \
    $verdict $design $key $slack $expected $difference $tolerance]
  if {$verdict ne "ok"} {
    incr failures
  }
  report_checks -path_delay $check -group_path_count 3 -format end
}

if {$failures} {
  puts "handoff_sdc_check: FAIL, $failures of the slacks differ or are missing"
  exit 1
}
puts "handoff_sdc_check: PASS"
