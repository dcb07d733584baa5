# OUTLINE
# The height holds one 84 um data macro and the spine-edge band above it, on the 0.27 um row grid. The
# width follows from the cell area at the target utilization, on the 0.432 um grid common to the sites
# and the M5 tracks. A margin of two rows keeps the outer rails and their vias inside the die.
lassign [utilization_parts] cell_area macro_area
set grown_cells [expr {$cell_area * $placement_growth}]
set needed_core [expr {($grown_cells + $macro_area) / $target_utilization}]
set core_height [expr {$die_height - 2 * $core_margin}]
set needed_width [expr {$needed_core / $core_height + 2 * $core_margin}]
# The sign-off limits cap the outline at the frozen netlist's size at 52%. Cells added since then raise
# the utilization rather than the width.
if {$die_width eq "auto"} {
  set die_width [expr {ceil($needed_width / 0.432) * 0.432}]
  set widest [expr {floor($die_area_limit / $die_height / 0.432) * 0.432}]
  if {$die_width > $widest} {
    puts [format "outline: %.3f um would exceed the die area limit of %.0f um2, so the width is %.3f um" $die_width $die_area_limit $widest]
    set die_width $widest
  }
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
# Two groups in one row along the south edge, pushed against the core's ends so no pocket is left. Each
# pin edge (west in R0) faces a channel shared with its mirrored neighbour, and the other edges stand
# back to back. Banks 0 and 1 form the west group and banks 2 and 3 the east group. The hash stacks,
# each parity macro on its hash bank, stand at the inner end of each group beside the centre column.
set data [macros_of fakeram_256x128]
set parity [macros_of fakeram7_256x32]
set hash [macros_of fakeregfile_128x64]
if {[llength $data] != 8 || [llength $parity] != 4 || [llength $hash] != 4} {
  error "floorplan: expected 8 data, 4 parity and 4 hash macros"
}

set data_width 16.72
set stack_width 8.36
set group_width [expr {4 * $data_width + 2 * $stack_width + 3 * $macro_channel}]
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

proc bank_data {bank} {
  global data
  return [list [lindex $data [expr {2 * $bank}]] [lindex $data [expr {2 * $bank + 1}]]]
}

proc stack {bank} {
  global hash parity
  return [list [lindex $hash $bank] [lindex $parity $bank]]
}

# Each column: instances, orientation, width, and the channel that follows it (0 for back to back).
set west_columns [list \
  [list [lindex [bank_data 0] 0] MY $data_width $macro_channel] \
  [list [lindex [bank_data 0] 1] R0 $data_width 0] \
  [list [lindex [bank_data 1] 0] MY $data_width $macro_channel] \
  [list [lindex [bank_data 1] 1] R0 $data_width 0] \
  [list [stack 0] MY $stack_width $macro_channel] \
  [list [stack 1] R0 $stack_width 0]]
set east_columns [list \
  [list [stack 2] MY $stack_width $macro_channel] \
  [list [stack 3] R0 $stack_width 0] \
  [list [lindex [bank_data 2] 0] MY $data_width $macro_channel] \
  [list [lindex [bank_data 2] 1] R0 $data_width 0] \
  [list [lindex [bank_data 3] 0] MY $data_width $macro_channel] \
  [list [lindex [bank_data 3] 1] R0 $data_width 0]]

set channels {}
# Snapping each channel's end to the site grid adds up to 0.054 um a channel, so the east group starts
# that much further west.
set east_start [snap [expr {$core_right - $group_width - 3 * 0.054}] 0.054 down]
foreach columns [list $west_columns $east_columns] start [list [snap $core_margin 0.054 up] $east_start] {
  set x $start
  foreach column $columns next [lrange $columns 1 end] {
    lassign $column names orient width gap
    place_column $names $orient $x
    set x [expr {$x + $width}]
    if {$gap > 0} {
      set top [expr {$macro_bottom + ($width == $stack_width ? $stack_y + 42.0 : 84.0)}]
      lappend channels [list $x [expr {$x + $gap}] $top [concat $names [lindex $next 0]]]
      set x [snap [expr {$x + $gap}] 0.054 up]
    }
  }
}
set last_x [ord::dbu_to_microns [[[lindex $data end] getBBox] xMax]]
if {$last_x > $core_right + 0.001} {
  error "floorplan: the east group ends at $last_x um, past the core's edge at $core_right um"
}

# CHANNEL FENCES
# Each channel holds only the collars of the macros whose pins face it. The placer put unrelated logic
# there, which then reached the rest of the engine only over the macro column (run record R08).
set fence_index 0
foreach channel $channels {
  lassign $channel x0 x1 top insts
  set prefixes {}
  foreach inst $insts {
    lappend prefixes [join [lrange [split [$inst getName] /] 0 1] /]/
  }
  set members [fence_channel channel_$fence_index $x0 $macro_bottom $x1 $top $prefixes]
  puts [format "fence: channel_%d from %.3f to %.3f um, %d cells of %s" $fence_index $x0 $x1 $members [join $prefixes {, }]]
  incr fence_index
}

# PINS
# All pins stand on the north (spine) edge on M5. Word, BIST and scan pins gather at the west end and
# token pins east of the middle, so data flows west to east. The clock pin is in the middle, where the top's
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
# The token pins begin where the east third of the pin edge does, over the hash stacks at the inner
# end of the east group. At the die's east end they drew the token FIFO into the band above the east
# data channels, whose mouths then overflowed on M3 and M5 (run record R11, run D).
place_pin_row $east_pins [expr {2 * $die_width / 3 + 0.5}]
# The middle group is centred on the edge.
set middle_span [expr {[llength $middle_pins] * $pin_pitch * $m5_strap_pitch / ($m5_strap_pitch - 0.4)}]
place_pin_row $middle_pins [expr {($die_width - $middle_span) / 2}]

# MARGIN KEEP-OUT
# An M1 blockage along the south margin, below the rails, puts the abstract's obstructions on the whole
# outline, so the abstract is the same from the clock tree to the final database and the top can be
# built on it while the engine routes. M1 carries no routing, so the blockage takes no track. On M1 to
# M6 it left the bottom row of global-route cells without vertical capacity (35 overflows, run D).
odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M1] 0 0 \
  [ord::microns_to_dbu $die_width] [ord::microns_to_dbu [expr {$core_margin / 2}]]
