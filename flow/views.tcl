source flow/lib/common.tcl

# One corner a session: with several loaded, every view gets the slow corner's clock-to-output.
set view $::env(VIEW)
read_db $level_dir/place.odb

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
set ::timing_model 1
read_constraints
estimate_parasitics -placement
write_timing_model -library_name ${design}_$view -cell_name $design $level_dir/${design}_$view.lib
