# MACRO DETOURS
# A macro column blocks M1 to M5 from its foot to its top, so a net between cells on either side of it
# is routed over the top of the column. The placer, the resizer and the legalizer count that net as a
# straight wire, and the legalizer pushes a cell that the resizer dropped onto a macro out of whichever
# side is nearer. Each such cell is moved to the pin that makes its nets shortest, counting the way
# over the column, and legalized there.

proc macro_walls {} {
  set walls {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend walls [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  return $walls
}

# Extra length of a wire between two points that must climb over the highest wall between them.
proc wall_detour {walls xa ya xb yb} {
  set low_x [expr {min($xa, $xb)}]
  set high_x [expr {max($xa, $xb)}]
  set high_y [expr {max($ya, $yb)}]
  set top {}
  foreach wall $walls {
    lassign $wall x0 x1 y0 y1
    if {$x0 > $low_x && $x1 < $high_x && $high_y < $y1 && min($ya, $yb) > $y0} {
      if {$top eq {} || $y1 > $top} {
        set top $y1
      }
    }
  }
  return [expr {$top eq {} ? 0 : 2 * ($top - $high_y)}]
}

# Pin positions that an instance's nets reach. A macro pin is taken just outside the macro edge that it
# lies on, since it is reached from that side only.
proc neighbour_points {inst max_pins reach} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] > $max_pins} continue
    foreach other $iterms {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {[[$cell getMaster] isBlock]} {
        lassign [$other getAvgXY] found x y
        if {!$found} continue
        set box [$cell getBBox]
        set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $reach : [$box xMax] + $reach}]
        lappend points [list $x $y]
      } else {
        lappend points [$cell getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

proc points_cost {walls x y points} {
  set cost 0
  foreach point $points {
    lassign $point px py
    set cost [expr {$cost + abs($x - $px) + abs($y - $py) + [wall_detour $walls $x $y $px $py]}]
  }
  return $cost
}

# Returns the number of cells moved: legalize afterwards.
proc settle_macro_detours {insts {max_pins 40} {reach_um 1.0} {gain_um 5.0}} {
  set walls [macro_walls]
  if {![llength $walls]} {
    return 0
  }
  set row_top 0
  foreach wall $walls {
    set row_top [expr {max($row_top, [lindex $wall 3])}]
  }
  set reach [ord::microns_to_dbu $reach_um]
  set gain [ord::microns_to_dbu $gain_um]
  set moved 0
  foreach inst $insts {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$y >= $row_top} continue
    set points [neighbour_points $inst $max_pins $reach]
    if {![llength $points]} continue
    set detour 0
    foreach point $points {
      set detour [expr {$detour + [wall_detour $walls $x $y {*}$point]}]
    }
    if {$detour == 0} continue
    set best_cost [points_cost $walls $x $y $points]
    set start_cost $best_cost
    set best {}
    foreach point $points {
      set cost [points_cost $walls {*}$point $points]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $point
      }
    }
    if {[llength $best] && $start_cost - $best_cost > $gain} {
      $inst setLocation {*}$best
      incr moved
    }
  }
  return $moved
}

# Buffers and inverters of the clock tree.
proc clock_tree_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc cells_not_in {names} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $names [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Two passes let a moved cell's neighbours follow it.
proc settle_detours {insts} {
  set moved 0
  foreach pass {1 2} {
    incr moved [settle_macro_detours $insts]
  }
  puts "placement: $moved moves off macro detours among [llength $insts] cells"
}

# FENCE MEMBERS
# A cell that the flow adds joins a channel's fence when every load it drives is in that fence, so hold
# buffers and the clock leaves of a channel's registers stay beside them, and nothing else enters.
proc macro_fence_groups {block} {
  set groups [dict create]
  set reach [ord::microns_to_dbu 1.0]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin_x [expr {[$inst getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]
    foreach region [$block getRegions] {
      foreach fence [$region getBoundaries] {
        if {$pin_x >= [$fence xMin] - $reach && $pin_x <= [$fence xMax] + $reach && [$box yMin] < [$fence yMax] && [$box yMax] > [$fence yMin]} {
          dict set groups $inst [lindex [$region getGroups] 0]
        }
      }
    }
  }
  return $groups
}

proc load_fence {inst macro_groups} {
  set target {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return {}
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {[[$cell getMaster] isBlock]} {
        if {![dict exists $macro_groups $cell]} {
          return {}
        }
        set group [dict get $macro_groups $cell]
      } else {
        set group [$cell getGroup]
        if {$group eq "NULL"} {
          return {}
        }
      }
      if {$target eq {}} {
        set target $group
      } elseif {$target ne $group} {
        return {}
      }
    }
  }
  return $target
}

# The fence of the cell that drives an instance's inputs, or {} if a driver stands outside every fence.
proc driver_fence {inst macro_groups} {
  set target {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock]} {
      set group [expr {[dict exists $macro_groups $cell] ? [dict get $macro_groups $cell] : "NULL"}]
    } else {
      set group [$cell getGroup]
    }
    if {$group eq "NULL" || ($target ne {} && $target ne $group)} {
      return {}
    }
    set target $group
  }
  return $target
}

# Once cells are placed, a cell joins only the fence that it already stands in or at the mouth of, or
# whose cells drive it too. Repair splits a net from the centre into one buffer a channel, and pulling
# such a buffer into its channel left the 150 um wire from the centre unbuffered (-305 ps at global
# route). A clock buffer between a channel's clock gate and its registers belongs in the channel
# wherever the tree builder put it: one left 0.04 um east of a channel's edge stayed out, and its
# subtree ran up to the mouth and back, 130 ps later than its neighbours (run D3b).
proc fence_new_cells {{placed 1}} {
  set block [ord::get_db_block]
  if {![llength [$block getRegions]]} {
    return 0
  }
  set macro_groups [macro_fence_groups $block]
  set boxes [dict create]
  set mouth [ord::microns_to_dbu 5.0]
  set side [ord::microns_to_dbu 2.0]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    dict set boxes [lindex [$region getGroups] 0] [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] + $mouth}]]
  }
  set joined 0
  set members {}
  foreach pass {1 2 3 4 5 6 7 8} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
      set group [load_fence $inst $macro_groups]
      if {$group ne {} && $placed} {
        lassign [$inst getLocation] x y
        lassign [dict get $boxes $group] x0 y0 x1 y1
        if {($x < $x0 - $side || $x >= $x1 + $side || $y < $y0 || $y >= $y1) && [driver_fence $inst $macro_groups] ne $group} {
          set group {}
        }
      }
      if {$group ne {}} {
        $group addInst $inst
        lappend members $inst
        incr changed
      }
    }
    incr joined $changed
    if {$changed == 0} break
  }
  # A placed member outside its fence goes to the centre of its loads, leaves first, so a clock
  # buffer left at the mouth comes back beside the registers it drives.
  set centred 0
  foreach inst $members {
    if {!$placed} break
    lassign [$inst getLocation] x y
    set box [lindex [[[$inst getGroup] getRegion] getBoundaries] 0]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] eq $inst} continue
        lassign [$load getAvgXY] found load_x load_y
        if {$found} {
          lappend xs $load_x
          lappend ys $load_y
        }
      }
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    incr centred
  }
  puts "fence: $joined added cells joined a channel fence, $centred of them moved to their loads"
  settle_fences $block
  return $joined
}

# The placer counts a fence's area as free for every other cell too, and the legalizer moves a cell out
# of a fence no further than its displacement limit. So before legalizing, each cell goes to its own
# side of every fence: a member into its fence, any other cell to the channel's mouth above it.
proc settle_fences {block} {
  set fences {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set row [ord::microns_to_dbu 0.27]
  set halo [ord::microns_to_dbu 1.0]
  set band_exits [expr {[info exists ::fence_band_exits] && $::fence_band_exits}]
  set core_top [[$block getCoreArea] yMax]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved_in 0
  set moved_out 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set group [$inst getGroup]
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence fence_group x0 y0 x1 y1
      set inside [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
      if {$group eq $fence_group && !$inside} {
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {min(max($x, $x0), $x1 - $width)}] [expr {min(max($y, $y0), $y1 - $row)}]
        incr moved_in
        break
      } elseif {$group ne $fence_group && $inside} {
        # In a band between macro rows (fence_band_exits), a cell whose mouth stands over a macro leaves
        # the fence sideways, by the nearer side.
        set above_x $x
        set above_y [expr {$y1 + $row}]
        set blocked 0
        foreach macro [expr {$band_exits ? $macros : {}}] {
          lassign $macro mx0 my0 mx1 my1
          if {$above_x >= $mx0 && $above_x < $mx1 && $above_y >= $my0 && $above_y < $my1} {
            set blocked 1
            break
          }
        }
        if {!$blocked} {
          $inst setLocation $x $above_y
        } elseif {$x - $x0 < $x1 - $x} {
          $inst setLocation [expr {$x0 - [[$inst getMaster] getWidth] - $row}] $y
        } else {
          $inst setLocation [expr {$x1 + $row}] $y
        }
        incr moved_out
        break
      }
    }
    # A cell left over a macro goes to the band above the column, since every site beside the column
    # may belong to a fence.
    # A stack of two macros may take two steps.
    set climbed 0
    while {$group eq "NULL"} {
      lassign [$inst getLocation] x y
      set over {}
      foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set over $y1
          break
        }
      }
      # Over a macro at the core's top edge, the legalizer finds the nearest site instead.
      if {$over eq {} || ($band_exits && $over + $row >= $core_top)} break
      $inst setLocation $x [expr {$over + $row}]
      set climbed 1
    }
    incr moved_out $climbed
  }
  puts "fence: $moved_in members moved into their fence, $moved_out other cells moved to a channel's mouth"
}

# The legalizer gives up on a cell with no free site within 100 rows, which a cell pushed out of a
# crowded fence mouth can meet, so it is run once more with the whole core's height in reach.
proc legalize {} {
  if {[catch {detailed_placement} message]} {
    puts "legalize: $message, again with a reach of 500 rows"
    detailed_placement -max_displacement {1000 500}
  }
}
