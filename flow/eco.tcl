source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/detours.tcl

set ::clock_tree_built 1
load_stage route
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# NET NAMES
# A net that shares its name with an instance (the top's trunk buffers drive nets of their own name)
# stops netlist readers and splits SPEF nodes, so it is renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "eco: $renamed nets renamed"

# PARASITICS OF THE ROUTE
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/eco_routed.spef
# Repair models the nets that it changes by the wire load (EST-0027): estimates set up beside the
# SPEF stop it (EST-0104).
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/eco_routed.spef
}
write_stage_report eco_routed
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end > $level_dir/eco_routed_setup_ends.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $level_dir/eco_routed_hold_ends.rpt

# REPAIR
# Repair sees the extracted wires of the untouched nets and estimates only the nets that it changes.
remove_fillers
global_route -start_incremental
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
repair_design
repair_timing -setup -setup_margin $cts_setup_margin_ps -max_passes $repair_passes -max_utilization [expr {100 * $max_utilization}]
set hold_buffers [expr {[info exists hold_buffer_percent] ? $hold_buffer_percent : 20}]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffers -max_utilization [expr {100 * $max_utilization}]
settle_detours [cells_not_in $placed]

# Cells that repair left alone are locked, so legalizing moves only new and resized cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
fence_new_cells
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new, resized or moved cell is routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed cells new or changed, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $level_dir/eco_congestion.rpt
detailed_route -output_drc $level_dir/eco_drc.rpt -output_maze $level_dir/eco_maze.log -verbose 1

# FILL
set fill_cells [lsort -unique [concat $fill_cells [lmap vt $vt_tags {string cat FILLER_ASAP7_75t_ $vt}] \
  [lmap vt $vt_tags {string cat FILLERxp5_ASAP7_75t_ $vt}]]]
filler_placement $fill_cells
check_placement -verbose
global_connect

# ROUTE FIGURES
set drc_markers 0
if {[file exists $level_dir/eco_drc.rpt]} {
  set drc [open $level_dir/eco_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr drc_markers
    }
  }
  close $drc
}
if {$drc_markers > 0} {
  write_stage eco_markers
  error "eco: $drc_markers DRC markers left after detailed routing"
}
write_stage eco
estimate_parasitics -global_routing
write_stage_report eco
set report [open $level_dir/eco.rpt a]
puts $report "drc_markers        $drc_markers"
puts $report "cells_changed      $changed"
puts $report "nets_rerouted      [dict size $touched]"
close $report
