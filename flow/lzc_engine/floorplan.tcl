# OUTLINE
# The height holds one 84 um data macro and the spine-edge band above it, on the 0.27 um row grid. The
# width follows from the cell area at the target utilization, on the 0.432 um grid common to the sites
# and the M5 tracks. A margin of two rows keeps the outer rails and their vias inside the die.
lassign [utilization_parts] cell_area macro_area
set grown_cells [expr {$cell_area * $placement_growth}]
set needed_core [expr {($grown_cells + $macro_area) / $target_utilization}]
set core_height [expr {$die_height - 2 * $core_margin}]
set needed_width [expr {$needed_core / $core_height + 2 * $core_margin}]
if {$die_width eq "auto"} {
  set die_width [expr {ceil($needed_width / 0.432) * 0.432}]
}
set die_width [format %.3f $die_width]
set core_width [expr {$die_width - 2 * $core_margin}]
puts [format "outline: cells %.0f um2 x %.2f growth + macros %.0f um2 at %.0f%% needs a core of %.0f um2, die width %.2f um; using %s x %s" \
  $cell_area $placement_growth $macro_area [expr {100 * $target_utilization}] $needed_core $needed_width $die_width $die_height]
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "$core_margin $core_margin $core_right $core_top" -site $site
source $platform/openRoad/make_tracks.tcl

# MACROS
# One row along the south edge. Every pin edge (west in R0) faces a channel holding its collar and read
# register, and mirrored pairs share a channel. Banks 0 and 1 fill the west half, banks 2 and 3 the east
# half, and the compare column sits between them. Each parity macro stands on its hash bank.
set data [macros_of fakeram_256x128]
set parity [macros_of fakeram7_256x32]
set hash [macros_of fakeregfile_128x64]
if {[llength $data] != 8 || [llength $parity] != 4 || [llength $hash] != 4} {
  error "floorplan: expected 8 data, 4 parity and 4 hash macros"
}

set data_width 16.72
set stack_width 8.36
set half_width [expr {4 * $data_width + 2 * $stack_width + 3 * $macro_channel}]
set spare [expr {$core_width - 2 * $half_width}]
set end_width [snap [expr {$spare / 4}] 0.054]
# Every SRAM pin is an M4 shape whose centre stands 0.060 um above a multiple of 0.048 um from the
# macro's origin, so each macro stands on a multiple of 0.048 um to put its pins on M4 tracks
# (0.012 + 0.048 n). Off the tracks, the detailed router finds no path to the pins.
set macro_bottom [snap $core_margin 0.048 up]
set stack_y [snap 33.6 0.048 up]

proc place_column {insts orient x} {
  global stack_y macro_bottom
  set y $macro_bottom
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set y [expr {$macro_bottom + $stack_y}]
  }
}

foreach half {0 1} {
  set x [expr {$half == 0 ? $core_margin + $end_width : $core_right - $end_width - $half_width}]
  set first [expr {2 * $half}]
  set second [expr {2 * $half + 1}]
  set columns [list \
    [list [lrange $data [expr {2 * $first}] [expr {2 * $first}]] MY $data_width $macro_channel] \
    [list [lrange $data [expr {2 * $first + 1}] [expr {2 * $first + 1}]] R0 $data_width 0] \
    [list [list [lindex $hash $first] [lindex $parity $first]] MY $stack_width $macro_channel] \
    [list [list [lindex $hash $second] [lindex $parity $second]] R0 $stack_width 0] \
    [list [lrange $data [expr {2 * $second}] [expr {2 * $second}]] MY $data_width $macro_channel] \
    [list [lrange $data [expr {2 * $second + 1}] [expr {2 * $second + 1}]] R0 $data_width 0]]
  foreach column $columns {
    lassign $column names orient width gap
    set x [snap $x 0.054 up]
    place_column $names $orient $x
    set x [expr {$x + $width + $gap}]
  }
}

# PINS
# All pins stand on the north (spine) edge on M5. Word, BIST and scan pins gather at the west end and
# token pins at the east end, so data flows west to east. The clock pin is in the middle, where the top's
# trunk taps it.
if {$pin_edge ne "north"} {
  error "floorplan: the engine's pins belong on its north edge"
}
set pin_pitch [expr {4 * 0.048}]
set west_pins [ports_in_order [dict get $pin_groups west]]
set middle_pins [ports_in_order [dict get $pin_groups middle]]
set east_pins [ports_in_order [dict get $pin_groups east]]
check_all_ports_placed [concat $west_pins $middle_pins $east_pins]

# Each pin shape ends at the die edge, so none lies outside the outline.
# Pins keep two tracks clear of every M5 strap, so each leaves the edge on a free track.
proc pin_track {x} {
  global m5_strap_first_x m5_strap_pitch m5_strap_width m5_strap_spacing
  set pair [expr {$m5_strap_width + $m5_strap_spacing}]
  set clearance 0.096
  while 1 {
    set x [track_x $x]
    set phase [expr {fmod($x - $m5_strap_first_x + 100 * $m5_strap_pitch, $m5_strap_pitch)}]
    if {$phase > $pair + $clearance - 0.001 && $phase < $m5_strap_pitch - $clearance + 0.001} {
      return $x
    }
    set x [expr {$x + 0.048}]
  }
}

proc place_pin_row {pins x} {
  global pin_layer pin_pitch die_height
  foreach pin $pins {
    set x [pin_track $x]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x [expr {$die_height - 0.12}]] -pin_size {0.024 0.24}
    set x [expr {$x + $pin_pitch}]
  }
  return $x
}

place_pin_row $west_pins 1.0
set east_span [expr {[llength $east_pins] * $pin_pitch * $m5_strap_pitch / ($m5_strap_pitch - 0.4)}]
place_pin_row $east_pins [expr {$die_width - 1.5 - $east_span}]
place_pin_row $middle_pins [expr {$die_width / 2}]
