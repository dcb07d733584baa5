source flow/lib/common.tcl
source flow/lib/floorplan.tcl

read_db $level_dir/scan.odb
source flow/$level/floorplan.tcl

# ROWS AND TAPS
# Rows stop short of each macro by its keep-out, and taps stand at most 25 um apart in every row.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo
set fenced_taps [fence_fixed_cells]
if {$fenced_taps > 0} {
  puts "fence: $fenced_taps taps inside channel fences"
}

write_stage floorplan
write_stage_report floorplan 0
