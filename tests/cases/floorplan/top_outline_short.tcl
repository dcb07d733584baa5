# Bad database: the die of the placed top cut by 2% at its north edge, so the outline is 3.06:1.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set height [expr {round(0.98 * [$die dy])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]]
puts [format "die cut from %.3f to %.3f um high" [ord::dbu_to_microns [$die dy]] [ord::dbu_to_microns $height]]
write_db $::env(BAD_ODB)
