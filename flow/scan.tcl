source flow/lib/common.tcl
source flow/lib/scan.tcl

# NETLIST
read_physical_views
read_timing_views
read_verilog $level_dir/synth.v
link_design $design

# SCAN FLOPS
lassign [scan_replace_flops test_se] flops gates
puts "scan: $flops flops replaced, $gates clock gates enabled by test_se"

read_constraints
write_stage scan
write_stage_report scan
set report [open $level_dir/scan.rpt a]
puts $report "scan_flops         $flops"
puts $report "clock_gates        $gates"
close $report
