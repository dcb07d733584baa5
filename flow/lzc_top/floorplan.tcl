# OUTLINE
# Engine origins lie on the 0.432 um grid that the sites (0.054 um) and M5 tracks (0.048 um) share, so
# every engine pin is on a top M5 track. The channel between the two engines of a row is the widest
# multiple of that grid within the limit. The north row is mirrored (MX), so its M6 straps land on the
# top's tracks (0.016 + 0.064 n) when its origin y plus the engine height is 0.032 more than a multiple
# of 0.064, with the origin also on the 0.27 um row grid.
set engine_master [[ord::get_db] findMaster lzc_engine]
set engine_width [ord::dbu_to_microns [$engine_master getWidth]]
set engine_height [ord::dbu_to_microns [$engine_master getHeight]]
set channel [snap $max_channel 0.432 down]

set row_y(south) 0.0
set row_y(north) ""
set best 1e9
for {set rows [expr {int(($engine_height + $spine_band - 10) / 0.27)}]} {$rows * 0.27 < $engine_height + $spine_band + 10} {incr rows} {
  set y [expr {$rows * 0.27}]
  set phase [expr {fmod(round(($y + $engine_height) * 1000) - 32, 64)}]
  set miss [expr {abs($y - $engine_height - $spine_band)}]
  if {$phase == 0 && $miss < $best} {
    set row_y(north) [format %.3f $y]
    set best $miss
  }
}
if {$row_y(north) eq ""} {
  error "floorplan: no north row origin puts the mirrored straps on track"
}
set die_height [format %.3f [expr {$row_y(north) + $engine_height}]]
set band [expr {$row_y(north) - $engine_height}]

# The width follows from the height at 3:1, snapped down so that the area stays within 3 h^2. What the
# engines and the channel leave is shared between the two columns beyond their planned widths, so a
# wider or narrower engine moves the columns and keeps the ratio.
set die_width [snap [expr {$aspect_ratio * $die_height}] 0.432 down]
set spare [expr {$die_width - 2 * $engine_width - $channel - $west_column - $east_column}]
if {$spare < 0} {
  error [format "floorplan: engines of %.3f um leave %.3f um too little for the columns at %.1f:1" $engine_width [expr {-$spare}] $aspect_ratio]
}
set column_x(west) [snap [expr {$west_column + $spare / 2}] 0.432 down]
set column_x(east) [expr {$column_x(west) + $engine_width + $channel}]
puts [format "outline: %s x %s um, engines %.3f x %.3f, west column %.3f, channel %.3f, east column %.3f, spine band %.3f" \
  $die_width $die_height $engine_width $engine_height $column_x(west) $channel \
  [expr {$die_width - $column_x(east) - $engine_width}] $band]
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "$core_margin $core_margin $core_right $core_top" -site $site
source $platform/openRoad/make_tracks.tcl

# ENGINES
# Each engine's pin edge faces the spine: the south row in R0, the north row mirrored about x.
dict for {name slot} $engine_slots {
  lassign $slot row column orient
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "lzc_engine"} {
    error "floorplan: no engine $name"
  }
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $column_x($column)] [ord::microns_to_dbu $row_y($row)]
  $inst setPlacementStatus FIRM
}

# PINS
# Inputs, scan and BIST pins are on the west edge and the token streams on the east edge, each group
# centred on the spine band. The long edges carry none. The clock pin takes the middle of the west
# edge's group, where the trunk along the spine starts.
set pin_pitch [expr {4 * 0.048}]
set band_middle [expr {($engine_height + $row_y(north)) / 2}]
set all_pins {}
dict for {edge patterns} $pin_groups {
  if {$edge ni {west east}} {
    error "floorplan: the top has pins on its west and east edges only"
  }
  set pins [ports_in_order $patterns]
  if {$edge eq "west"} {
    set pins [linsert $pins [expr {[llength $pins] / 2}] $clock_port]
  }
  lappend all_pins {*}$pins
  # Each pin shape ends at the die edge, so none lies outside the outline.
  set x [expr {$edge eq "west" ? 0.12 : $die_width - 0.12}]
  set y [expr {$band_middle - [llength $pins] * $pin_pitch / 2}]
  foreach pin $pins {
    set y [format %.3f [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] -pin_size {0.24 0.024}
    set y [expr {$y + $pin_pitch}]
  }
}
check_all_ports_placed $all_pins

# TOKEN STAGE FENCES
# A west engine's tokens cross the die in three registered hops. Left free, the placer draws its output
# stage up to its token stage 1, 290 um from the east pins, and the ready port then spends 230 ps of its
# budget on wire before the stage's enables. Each hop gets a fence along the band instead: stage 0 at the
# engine's token pins, stage 1 midway, the output stage and the ready register it feeds at the pins.
set east_edge [expr {$column_x(east) + $engine_width}]
foreach {name x0 x1 prefixes} [list \
  token_output [expr {$east_edge - 31.0}] [expr {$east_edge - 1.0}] {
    {g_output\[0\].u_output_stage.} {g_output\[1\].u_output_stage.} {m_tok0_} {m_tok1_}
    {g_engine\[0\].g_west.u_token_stage1.out_ready} {g_engine\[1\].g_west.u_token_stage1.out_ready}
  } \
  token_stage1 [expr {$east_edge - 241.0}] [expr {$east_edge - 201.0}] {
    {g_engine\[0\].g_west.u_token_stage1.skid_} {g_engine\[1\].g_west.u_token_stage1.skid_}
    {g_engine\[0\].g_west.u_token_stage1.main_} {g_engine\[1\].g_west.u_token_stage1.main_}
    {g_engine\[0\].g_west.mid_ready} {g_engine\[1\].g_west.mid_ready} {east_data\[}
  } \
  token_stage0 [expr {$east_edge - 531.0}] [expr {$east_edge - 491.0}] {
    {g_engine\[0\].g_west.u_token_stage0.} {g_engine\[1\].g_west.u_token_stage0.}
    {g_engine\[0\].g_west.mid_data} {g_engine\[1\].g_west.mid_data}
    {g_engine\[0\].g_west.mid_valid} {g_engine\[1\].g_west.mid_valid}
  }] {
  set members [fence_channel $name $x0 $engine_height $x1 $row_y(north) $prefixes]
  puts [format "fence: %s from %.1f to %.1f um, %d cells" $name $x0 $x1 $members]
}
