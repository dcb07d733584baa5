# Every second LVT or RVT cell is swapped for its SLVT version, so SLVT passes 32%.
set swap 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem vt]} continue
  set master [[ord::get_db] findMaster ${stem}SL]
  if {$master ne "NULL" && [incr swap] % 2 == 0} {
    $inst swapMaster $master
  }
}
