proc snap {value grid {direction near}} {
  set steps [expr {$value / $grid}]
  switch $direction {
    up { set steps [expr {ceil($steps - 1e-6)}] }
    down { set steps [expr {floor($steps + 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [format %.3f [expr {$steps * $grid}]]
}

# Nearest M5 track, from the platform's track offset and pitch.
proc track_x {x} {
  return [format %.3f [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]]
}

# Instances of one master, in name order (bank 0 first).
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $entry 1]
  }
  return $insts
}

# Port names for each pattern in turn, buses in bit order.
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc check_all_ports_placed {names} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $names} {
      error "floorplan: port [$bterm getName] has no place on the pin edge"
    }
  }
}

# CHANNEL FENCES
# An exclusive region over a channel, holding every cell whose name starts with one of the prefixes.
proc fence_channel {name x0 y0 x1 y1 prefixes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getName]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $cell]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "floorplan: fence $name holds no cell of [join $prefixes {, }]"
  }
  return $members
}

# Fixed cells that stand inside a fence, such as taps, join it, so that it stays exclusive.
proc fence_fixed_cells {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
        set cell [$inst getBBox]
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  return $joined
}
