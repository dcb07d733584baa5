set slvt_limit 0.32
set failures 0

# Standard cells of one block by Vt. Tap, fill and decap cells have no signal pins and are left out,
# and so are macros and partitions.
proc vt_counts {block} {
  set counts [dict create L 0 R 0 SL 0 other 0 physical 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      dict incr counts physical
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
  }
  return $counts
}

proc report {name counts} {
  global slvt_limit failures
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + [dict get $counts other]}]
  puts "$name: $total standard cells, [dict get $counts physical] tap, fill and decap cells left out"
  foreach vt {L R SL other} label {LVT RVT SLVT other} {
    puts [format "  %-5s %7d  %5.1f%%" $label [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
  }
  set share [expr {double([dict get $counts SL]) / max($total, 1)}]
  if {$share > $slvt_limit} {
    puts [format "FAIL: %s SLVT share %.1f%% is over the limit of %.0f%%" $name [expr {100 * $share}] [expr {100 * $slvt_limit}]]
    incr failures
  } else {
    puts [format "ok:   %s SLVT share %.1f%%, limit %.0f%%" $name [expr {100 * $share}] [expr {100 * $slvt_limit}]]
  }
}

# LEVEL
read_db $::env(VT_ODB)
set block [ord::get_db_block]
if {[info exists ::env(VT_CASE)] && $::env(VT_CASE) ne ""} {
  puts "vt_share: applying [file tail $::env(VT_CASE)]"
  source $::env(VT_CASE)
}
set level_counts [vt_counts $block]
report [$block getName] $level_counts

# WHOLE BLOCK
# At the top, every engine instance adds the engine database's cells.
if {[info exists ::env(VT_ENGINE_ODB)] && $::env(VT_ENGINE_ODB) ne ""} {
  set engine_db [odb::read_db [odb::dbDatabase_create] $::env(VT_ENGINE_ODB)]
  set engine_counts [vt_counts [[$engine_db getChip] getBlock]]
  set engines 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lzc_engine"} {
      incr engines
    }
  }
  set whole [dict create]
  dict for {key count} $level_counts {
    dict set whole $key [expr {$count + $engines * [dict get $engine_counts $key]}]
  }
  report "[$block getName] with $engines engines" $whole
}

if {$failures} {
  puts "vt_share: FAIL"
  exit 1
}
puts "vt_share: PASS"
