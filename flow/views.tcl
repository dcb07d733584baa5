source flow/lib/common.tcl

# One corner a session: with several loaded, every view gets the slow corner's clock-to-output.
set view $::env(VIEW)
# Views come from the stage that make or the level names, with that stage's parasitics.
if {[info exists ::env(VIEW_STAGE)]} {
  set view_stage $::env(VIEW_STAGE)
} elseif {![info exists view_stage]} {
  set view_stage place
}
read_db $level_dir/$view_stage.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef
  exit
}

if {$view ni {SS TT FF}} {
  error "views: no kit corner $view"
}
foreach lib [concat [kit_liberty $view {LVT RVT SLVT}] $sram_libs] {
  read_liberty $lib
}
if {[info exists view_libs]} {
  foreach lib [dict get $view_libs $view] {
    read_liberty $lib
  }
}
set ::timing_model 1
if {$view_stage eq "place"} {
  read_constraints
  estimate_parasitics -placement
} elseif {![file exists $level_dir/$view_stage.spef]} {
  # Early views from the clock tree on: propagated clocks over estimated wires.
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_constraints
  read_spef $level_dir/$view_stage.spef
}
write_timing_model -library_name ${design}_$view -cell_name $design $level_dir/${design}_$view.lib
