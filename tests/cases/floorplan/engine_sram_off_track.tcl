# Bad database: the first SRAM lowered by half an M4 pitch (0.024 um), so its pins fall between tracks.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set macro NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
if {$macro eq "NULL"} {
  error "no SRAM in $::env(GOOD_ODB)"
}

lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y - [ord::microns_to_dbu 0.024]}]
$macro setPlacementStatus FIRM
puts "[$macro getName] moved from y [ord::dbu_to_microns $y] to [ord::dbu_to_microns [lindex [$macro getLocation] 1]] um"
write_db $::env(BAD_ODB)
