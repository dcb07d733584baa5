source flow/lib/common.tcl

# One round: repair on the extracted wires of the routed nets (eco_extract.tcl), place the new and
# resized cells in the sites that the fillers free, and route only the nets whose pins changed. Every
# other net keeps its wires.
set ::clock_tree_built 1
set round $::env(ECO_ROUND)
load_stage eco_$round
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/eco_$round.spef
}
set block [ord::get_db_block]

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# REPAIR
set before [cell_states]
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct

# Cells that repair left alone are locked, so legalizing moves only new and resized cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# INCREMENTAL ROUTE
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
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
puts "eco: round $round, $changed cells new or changed, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $level_dir/eco_congestion.rpt
detailed_route -output_drc $level_dir/eco_drc.rpt -output_maze $level_dir/eco_maze.log -verbose 1

# FILL
set fill_cells [lsort -unique [concat $fill_cells [lmap vt $vt_tags {string cat FILLER_ASAP7_75t_ $vt}] \
  [lmap vt $vt_tags {string cat FILLERxp5_ASAP7_75t_ $vt}]]]
filler_placement $fill_cells
check_placement -verbose
global_connect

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
set report [open $level_dir/eco.rpt a]
puts $report "round $round: $changed cells new or changed, [dict size $touched] nets routed again, $drc_markers DRC markers"
close $report
if {$drc_markers > 0} {
  write_stage eco_markers
  error "eco: $drc_markers DRC markers left after round $round"
}
write_stage eco_[expr {$round + 1}]
