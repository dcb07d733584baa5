source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/detours.tcl

load_stage pdn
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# SYNTHESIS BUFFERS
# ABC buffers every wide fanout in chains of BUFx2 that cost up to 300 ps on the worst paths. Placement
# buffers again from real positions. No clock tree exists yet, so every buffer may go.
remove_buffers

# PORT BUFFERS
# Every port that switches gets its own buffer, so the outside sees one known load and drive.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_vt

# A level's own steps before global placement (flow/LEVEL/place.tcl), such as repeaters at fixed places.
if {[file exists flow/$level/place.tcl]} {
  source flow/$level/place.tcl
}

# GLOBAL PLACEMENT
# The placer reads the router's layer adjustments to inflate cells where routing would overflow.
foreach {layers adjustment} [routing_adjustments] {
  set_global_routing_layer_adjustment $layers $adjustment
}
# Cells on a channel's collars alone, such as the write-data selects and the ties of the write masks,
# join the channel's fence before the placer sees them.
fence_new_cells 0

# Timing-driven placement keeps the buffers its resizer adds, placed before any legalization.
set placement_modes {-routability_driven}
if {![info exists place_timing_driven] || $place_timing_driven} {
  lappend placement_modes -timing_driven
}
global_placement {*}$placement_modes -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
set lengths [scan_stitch $chain_count $chain_first_port $level_dir/scan_chains.map BUFx2_ASAP7_75t_$primary_vt]
puts "scan: chains of [join $lengths {, }] flops"

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
fence_new_cells
legalize
estimate_parasitics -placement
write_stage_report place_legal

# SETUP REPAIR
# Setup is repaired at SS. Hold waits for the clock tree.
repair_timing -setup -setup_margin $setup_margin_ps -max_passes $repair_passes -max_utilization [expr {100 * $max_utilization}]
fence_new_cells
legalize
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

global_connect
write_stage place
write_stage_report place
set report [open $level_dir/place.rpt a]
puts $report "scan_chains        [join $lengths { }]"
close $report

# PATHS AND PICTURE
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end > $level_dir/place_setup_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} > $level_dir/place_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $level_dir/place_hold_ends.rpt
save_image -width 1600 -display_option {{Nets/*} false} -display_option {{Instances/*} true} \
  -display_option {{Instances/Physical/*} false} -display_option {{Misc/Detailed view} true} $level_dir/place.png
