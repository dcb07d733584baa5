set level $::env(CHECK_LEVEL)
set settings $::env(CHECK_SETTINGS)
if {![file exists $::env(CHECK_ODB)]} {
  puts "FAIL: no database $::env(CHECK_ODB)"
  exit 1
}
if {![info exists ::env(ENGINE_DIR)]} {
  set ::env(ENGINE_DIR) build/lzc_engine
}
source flow/lib/kit.tcl
source $settings
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "ok:   $message"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc on_grid {value offset pitch} {
  set steps [expr {($value - $offset) / $pitch}]
  return [expr {abs($steps - round($steps)) < 1e-3}]
}

proc layer_number {name} {
  return [string range $name 1 end]
}

# TARGETS
set targets [dict create \
  lzc_engine {utilization 0.52 tolerance 0.02 max_layer M6 pin_layer M5 chains 8 pin_edges {north}} \
  lzc_top {max_layer M7 pin_layer M4 chains 6 pin_edges {west east} max_channel 10.0 aspect 3.0 aspect_tolerance 0.005}]
if {![dict exists $targets $level]} {
  fail "unknown level $level"
  exit 1
}
set target [dict get $targets $level]

# SETTINGS
if {$max_routing_layer ne [dict get $target max_layer]} {
  fail "settings route up to $max_routing_layer, the level's limit is [dict get $target max_layer]"
}
if {$chain_count != [dict get $target chains]} {
  fail "settings ask for $chain_count scan chains, the target is [dict get $target chains]"
}
if {$macro_halo <= 0} {
  fail "settings give the macros no keep-out"
}
if {$pin_layer ne [dict get $target pin_layer]} {
  fail "settings put pins on $pin_layer, the plan puts them on [dict get $target pin_layer]"
}
if {$level eq "lzc_engine"} {
  if {abs($target_utilization - [dict get $target utilization]) > 1e-6} {
    fail "settings aim at utilization $target_utilization, the target is [dict get $target utilization]"
  }
  if {$pin_edge ni [dict get $target pin_edges]} {
    fail "settings put the engine pins on the $pin_edge edge, not on the spine edge"
  }
  foreach pattern [dict get $pin_groups west] {
    if {[string match tok_* $pattern]} {
      fail "settings put token pins ($pattern) at the west end"
    }
  }
  foreach pattern [dict get $pin_groups east] {
    if {![string match tok_* $pattern]} {
      fail "settings put $pattern among the token pins at the east end"
    }
  }
} else {
  dict for {edge patterns} $pin_groups {
    if {$edge ni [dict get $target pin_edges]} {
      fail "settings put pins ($patterns) on the $edge edge"
    }
    foreach pattern $patterns {
      set token [string match m_tok* $pattern]
      if {$token && $edge ne "east"} {
        fail "settings put token pins ($pattern) on the $edge edge"
      }
      if {!$token && $edge ne "west"} {
        fail "settings put $pattern on the $edge edge, not with the inputs and test pins"
      }
    }
  }
  if {$max_channel > [dict get $target max_channel]} {
    fail "settings allow channels of $max_channel um"
  }
}

# PIN SIDES
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set tracks [dict create M4 {0.012 0.048} M5 {0.012 0.048}]
set pin_side {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  if {$layer ne $pin_layer} {
    fail "pin $name is on $layer"
  }
  if {[layer_number $layer] > [layer_number $max_routing_layer]} {
    fail "pin $name is above $max_routing_layer"
  }
  set side [expr {[um [$box yMax]] >= $die_height - 1e-3 ? "north" : [um [$box yMin]] <= 1e-3 ? "south" : [um [$box xMin]] <= 1e-3 ? "west" : [um [$box xMax]] >= $die_width - 1e-3 ? "east" : "inside"}]
  dict set pin_side $name [list $side $x $y]
  if {$side ni [dict get $target pin_edges]} {
    fail "pin $name is on the $side edge"
  }
  lassign [dict get $tracks $layer] offset pitch
  set along [expr {$side in {north south} ? $x : $y}]
  if {![on_grid $along $offset $pitch]} {
    fail "pin $name at $along um is off the $layer tracks"
  }
}

proc group_of {name} {
  global pin_groups level clock_port
  if {$level eq "lzc_top" && $name eq $clock_port} {
    return west
  }
  dict for {group patterns} $pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

dict for {name place} $pin_side {
  lassign $place side x y
  set group [group_of $name]
  if {$level eq "lzc_engine"} {
    set where [expr {$x < $die_width / 3 ? "west" : $x > 2 * $die_width / 3 ? "east" : "middle"}]
    if {$group ne $where} {
      fail "pin $name stands at the $where of the pin edge, its group is $group"
    }
  } elseif {$group ne $side} {
    fail "pin $name is on the $side edge, its group is $group"
  }
}
pass "[dict size $pin_side] pins checked for edge, layer, track and group"

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {[dict exists $target utilization]} {
  if {abs($utilization - [dict get $target utilization]) > [dict get $target tolerance]} {
    fail [format "utilization %.1f%%, the target is %.0f%% within %.0f points" [expr {100 * $utilization}] \
      [expr {100 * [dict get $target utilization]}] [expr {100 * [dict get $target tolerance]}]]
  } else {
    pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area $core_area]
  }
}

# OUTLINE
if {[dict exists $target aspect]} {
  set die [$block getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  set miss [expr {abs($aspect / [dict get $target aspect] - 1)}]
  if {$miss > [dict get $target aspect_tolerance]} {
    fail [format "outline %.1f x %.1f um is %.3f:1, %.2f%% off %.1f:1 (at most %.1f%%)" [um [$die dx]] [um [$die dy]] $aspect \
      [expr {100 * $miss}] [dict get $target aspect] [expr {100 * [dict get $target aspect_tolerance]}]]
  } else {
    pass [format "outline %.1f x %.1f um, %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]
  }
}

# KEEP-OUTS
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      if {$intruders < 10} {
        fail "cell [$cell getName] lies within the keep-out of [$macro getName]"
      }
      incr intruders
    }
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      fail "macros [$macro getName] and [$other getName] overlap"
    }
  }
}
if {$intruders == 0} {
  pass "no cell within [format %.2f $macro_halo] um of any of the [llength $macros] macros"
}

# MACRO ORIENTATION
if {$level eq "lzc_engine"} {
  # Every SRAM pin edge (west in R0) must face a channel at least as wide as two keep-outs.
  foreach macro $macros {
    set orient [$macro getOrient]
    if {$orient ni {R0 MY MX R180}} {
      fail "macro [$macro getName] is rotated ($orient)"
      continue
    }
    set box [$macro getBBox]
    set pin_side [expr {$orient in {R0 MX} ? "west" : "east"}]
    set edge [expr {$pin_side eq "west" ? [$box xMin] : [$box xMax]}]
    set reach [ord::microns_to_dbu [expr {4 * $macro_halo}]]
    set lo [expr {$pin_side eq "west" ? $edge - $reach : $edge}]
    set hi [expr {$pin_side eq "west" ? $edge : $edge + $reach}]
    if {$lo < [[$block getCoreArea] xMin] || $hi > [[$block getCoreArea] xMax]} {
      fail "macro [$macro getName] turns its pins to the core edge"
      continue
    }
    foreach other $macros {
      if {$other eq $macro} continue
      set other_box [$other getBBox]
      if {[$other_box xMax] > $lo && [$other_box xMin] < $hi && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
        fail "macro [$macro getName] turns its pins ($pin_side) to [$other getName]"
      }
    }
  }
  pass "[llength $macros] macro pin edges checked against their channels"
} else {
  dict for {name slot} $engine_slots {
    lassign $slot row column orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no engine $name"
      continue
    }
    if {[$inst getOrient] ne $orient} {
      fail "engine $name is [$inst getOrient], its slot wants $orient so that its pins face the spine"
    }
  }
  pass "engine orientations checked"
}

# SRAM PINS ON M4 TRACKS
# The detailed router cannot reach an SRAM pin whose centre line is off the M4 tracks (DRT-0255), so
# every signal pin shape of every macro is held to the engine's own M4 track grid.
proc on_track {doubled patterns} {
  foreach pattern $patterns {
    lassign $pattern origin count step
    set offset [expr {$doubled - 2 * $origin}]
    if {$offset >= 0 && $offset % (2 * $step) == 0 && $offset / (2 * $step) < $count} {
      return 1
    }
  }
  return 0
}

if {$level eq "lzc_engine"} {
  set failures_before $failures
  set dbu_per_micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set m4 [[[ord::get_db] getTech] findLayer M4]
  set m4_tracks {}
  if {$m4 ne "NULL" && [$m4 getDirection] eq "HORIZONTAL" && [$block findTrackGrid $m4] ne "NULL"} {
    set m4_grid [$block findTrackGrid $m4]
    for {set index 0} {$index < [$m4_grid getNumGridPatternsY]} {incr index} {
      lappend m4_tracks [$m4_grid getGridPatternY $index]
    }
  }
  set pins_checked 0
  set shapes_checked 0
  if {![llength $m4_tracks]} {
    fail "no horizontal M4 track grid, so the SRAM pins cannot be checked"
  } elseif {![llength $macros]} {
    fail "no macros, so there are no SRAM pins to check"
  } else {
    foreach inst $macros {
      set master [$inst getMaster]
      set orient [$inst getOrient]
      if {$orient ni {R0 MY MX R180}} {
        fail "[$inst getName] is rotated ($orient), so its pins are not along M4"
        continue
      }
      set bottom [[$inst getBBox] yMin]
      set height [$master getHeight]
      set off_track {}
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        incr signal_pins
        set shapes 0
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box isVia]} continue
            incr shapes
            set layer [[$box getTechLayer] getName]
            if {$layer ne "M4"} {
              lappend off_track "[$mterm getName] on $layer"
              continue
            }

            # Doubled coordinates keep the centre line in whole database units.
            set centre [expr {[$box yMin] + [$box yMax]}]
            if {$orient in {MX R180}} {
              set centre [expr {2 * $height - $centre}]
            }
            set centre [expr {2 * $bottom + $centre}]
            if {![on_track $centre $m4_tracks]} {
              lappend off_track [format "%s at %.4f um" [$mterm getName] [expr {$centre / 2.0 / $dbu_per_micron}]]
            }
          }
        }
        if {!$shapes} {
          fail "[$inst getName] pin [$mterm getName] has no shapes"
        }
        incr shapes_checked $shapes
      }
      incr pins_checked $signal_pins
      if {!$signal_pins} {
        fail "[$inst getName] has no signal pins"
      }
      if {[llength $off_track]} {
        fail "[$inst getName] ($orient) has [llength $off_track] pin shapes off the M4 tracks, first [lindex $off_track 0]"
      }
    }
  }
  if {$failures == $failures_before} {
    pass "$pins_checked signal pins ($shapes_checked shapes) of [llength $macros] SRAMs on the M4 tracks"
  }
}

# CHANNELS AND TRACKS AT THE TOP
if {$level eq "lzc_top"} {
  foreach row {south north} {
    set boxes {}
    dict for {name slot} $engine_slots {
      if {[lindex $slot 0] eq $row} {
        set box [[$block findInst $name] getBBox]
        lappend boxes [list [um [$box xMin]] [um [$box xMax]]]
      }
    }
    set boxes [lsort -real -index 0 $boxes]
    set gap [expr {[lindex $boxes 1 0] - [lindex $boxes 0 1]}]
    if {$gap > [dict get $target max_channel] + 1e-6 || $gap < 0} {
      fail [format "the %s channel is %.3f um" $row $gap]
    } else {
      pass [format "the %s channel is %.3f um" $row $gap]
    }
  }

  # Engine signal pins on the top's M5 tracks, and engine M6 straps on the top's M6 tracks, in both orientations.
  foreach inst $macros {
    set master [$inst getMaster]
    set origin [$inst getBBox]
    set orient [$inst getOrient]
    set width [$master getWidth]
    set height [$master getHeight]
    set off_track 0
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} continue
          set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
          if {$orient in {MY R180}} {
            set x [expr {$width - $x}]
          }
          if {$orient in {MX R180}} {
            set y [expr {$height - $y}]
          }
          set x [um [expr {round([$origin xMin] + $x)}]]
          set y [um [expr {round([$origin yMin] + $y)}]]
          set name [$layer getName]
          if {$name eq "M5" && [$mterm getSigType] ni {POWER GROUND} && ![on_grid $x 0.012 0.048]} {
            incr off_track
          }
          if {$name eq "M6" && [$mterm getSigType] in {POWER GROUND} && ![on_grid $y 0.016 0.064]} {
            incr off_track
          }
        }
      }
    }
    if {$off_track} {
      fail "[$inst getName] ([$inst getOrient]) has $off_track pin shapes off the top's tracks"
    } else {
      pass "[$inst getName] ([$inst getOrient]) pins and supply straps on the top's tracks"
    }
  }
}

# SCAN CHAINS
# Each chain is traced from its scan input port through SI and QN to its scan output port, across the
# buffers and inverters that repair may have put on the way. At the top a hop between the west column,
# the spine band and the east column can cross 500 um, which repair splits into a dozen repeaters, and
# in the routed engine a hop over the macro row took more than eight.
set chain_hop_limit 32

proc chain_step {net scan_out} {
  global chain_hop_limit
  set frontier [list $net]
  for {set depth 0} {$depth < $chain_hop_limit && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next_frontier [$out getNet]
            }
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $scan_out} {
          return [list port $bterm]
        }
      }
    }
    set frontier $next_frontier
  }
  return [list none ""]
}

set chain_lengths {}
set seen [dict create]
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set port [expr {$chain_first_port + $chain}]
  set scan_in [$block findBTerm "test_si\[$port\]"]
  set scan_out "test_so\[$port\]"
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "chain $chain has no scan input"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set ended 0
  while {$length < 100000} {
    lassign [chain_step $net $scan_out] kind object
    if {$kind eq "port"} {
      set ended 1
      break
    }
    if {$kind ne "flop"} break
    if {[dict exists $seen [$object getName]]} {
      fail "flop [$object getName] is in two chains"
      break
    }
    dict set seen [$object getName] $chain
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {!$ended} {
    fail "chain $chain does not end at $scan_out"
  }
  lappend chain_lengths $length
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $seen [$inst getName]]} {
      if {$scan_flops - [dict size $seen] < 10} {
        fail "scan flop [$inst getName] is in no chain"
      }
    }
  }
}
if {[llength $chain_lengths]} {
  set mean [expr {[tcl::mathop::+ {*}$chain_lengths] / double([llength $chain_lengths])}]
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  if {$longest > 1.1 * $mean} {
    fail "longest chain $longest flops, over 1.1 times the mean [format %.1f $mean]"
  } else {
    pass "[llength $chain_lengths] chains of [join $chain_lengths { }] flops, longest [format %.3f [expr {$longest / $mean}]] of the mean"
  }
}
if {[dict size $seen] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $seen]}] of $scan_flops scan flops are in no chain"
}

if {$failures} {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
puts "check_floorplan $level: pass"
