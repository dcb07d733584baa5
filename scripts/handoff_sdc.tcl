source flow/lib/common.tcl

set mode $::env(SDC_MODE)
set out_dir $::env(SDC_OUT)
if {$mode ni {func bist shift}} {
  error "handoff_sdc: unknown mode $mode"
}
file mkdir $out_dir
set sdc_out $out_dir/${design}_$mode.sdc
set slack_out $out_dir/${design}_$mode.slack
file delete -force $sdc_out $slack_out

# FINAL DATABASE
# Both corners are loaded, so the reference register that the port budgets count from is the one
# nearest the mean arrival at SS and at FF alike.
read_db $level_dir/final.odb
read_timing_views
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/final.spef
}

# PROJECT CONSTRAINTS IN THIS MODE
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc_file
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/final.spef
}

# REFERENCE SLACK
set reference [open $slack_out w]
puts $reference "# $design $mode, project constraints on the final database and its parasitics"
foreach {name check corner} {setup_SS max slow hold_SS min slow hold_FF min fast} {
  puts $reference [format "%-8s %.2f" $name [sta::worst_slack -$check -scene $corner]]
}
close $reference

# HAND-OFF SDC
# The port delays are written with the reference register that the project's constraints chose.
write_sdc -no_timestamp -digits 4 $sdc_out
puts "handoff_sdc: wrote $sdc_out and $slack_out"
