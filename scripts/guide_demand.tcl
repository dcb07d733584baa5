# Global-route demand map: the length of the route guides on each routing layer in each square bin,
# as a share of the length that the layer's tracks give the bin. It shows where the global route
# stands near full, to set beside the detailed router's markers (scripts/drc_map.py).
#
#   GUIDE_ODB=build/lzc_engine/grt.odb [GUIDE_BIN=10] [GUIDE_LAYERS="M2 M3 M4 M5 M6"] \
#     openroad -no_init -no_splash -exit scripts/guide_demand.tcl
#
# A guide is counted at its middle line along its long side, so a guide one gcell wide counts a gcell's
# length in each bin that it crosses. The shares are of the whole track supply, before the flow's
# layer adjustments and the blockages of macros and straps, so they compare bins with each other and
# are not the router's own usage figures. A database with no guides stops the script.
foreach name {GUIDE_ODB} {
  if {![info exists ::env($name)]} {
    error "guide_demand: $name is not set"
  }
}
set bin [expr {[info exists ::env(GUIDE_BIN)] ? double($::env(GUIDE_BIN)) : 10.0}]
set layers [expr {[info exists ::env(GUIDE_LAYERS)] ? $::env(GUIDE_LAYERS) : {M2 M3 M4 M5 M6}}]
if {![file exists $::env(GUIDE_ODB)]} {
  error "guide_demand: no database $::env(GUIDE_ODB)"
}
read_db $::env(GUIDE_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc add_length {key length} {
  global demand
  dict set demand $key [expr {([dict exists $demand $key] ? [dict get $demand $key] : 0.0) + $length}]
}

set demand [dict create]
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers} continue
    set box [$guide getBox]
    set x1 [ord::dbu_to_microns [$box xMin]]
    set x2 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMin]]
    set y2 [ord::dbu_to_microns [$box yMax]]
    if {$x2 - $x1 >= $y2 - $y1} {
      set row [expr {int(($y1 + $y2) / 2 / $bin)}]
      for {set column [expr {int($x1 / $bin)}]} {$column * $bin < $x2} {incr column} {
        add_length [list $layer $column $row] [expr {min($x2, ($column + 1) * $bin) - max($x1, $column * $bin)}]
      }
    } else {
      set column [expr {int(($x1 + $x2) / 2 / $bin)}]
      for {set row [expr {int($y1 / $bin)}]} {$row * $bin < $y2} {incr row} {
        add_length [list $layer $column $row] [expr {min($y2, ($row + 1) * $bin) - max($y1, $row * $bin)}]
      }
    }
    incr guides
  }
}
if {$guides == 0} {
  error "guide_demand: $::env(GUIDE_ODB) holds no route guides on $layers"
}

set die [$block getDieArea]
set columns [expr {int(ceil([ord::dbu_to_microns [$die xMax]] / $bin))}]
set rows [expr {int(ceil([ord::dbu_to_microns [$die yMax]] / $bin))}]
puts "guide_demand: $guides guides in $::env(GUIDE_ODB), bins of $bin um"
foreach layer $layers {
  set pitch [ord::dbu_to_microns [[$tech findLayer $layer] getPitch]]
  set supply [expr {$bin / $pitch * $bin}]
  puts "\n$layer: guide length as % of the bin's track length (pitch $pitch um); rows top down, columns west to east"
  puts [format "%7s %s" "y \\ x" [join [lmap column [lsearch -all [lrepeat $columns 0] 0] {format %3d [expr {int($column * $bin) % 1000}]}] " "]]
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set cells {}
    for {set column 0} {$column < $columns} {incr column} {
      set key [list $layer $column $row]
      lappend cells [format %3d [expr {round(100 * ([dict exists $demand $key] ? [dict get $demand $key] : 0.0) / $supply)}]]
    }
    puts [format "%7.1f %s" [expr {$row * $bin}] [join $cells " "]]
  }
}
