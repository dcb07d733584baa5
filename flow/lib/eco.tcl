# CELL STATES
# Each cell's master and location, fillers left out, so a later state shows what repair changed.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

proc unchanged {states inst} {
  set name [$inst getName]
  return [expr {[dict exists $states $name] && [dict get $states $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}

# Cells that repair left alone are locked, so legalizing moves only new and resized cells.
proc legalize_changed {states} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[unchanged $states $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[info procs legalize] ne ""} {
    fence_new_cells
    legalize
  } else {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Every net on a new, resized or moved cell loses its wires, so the incremental route takes it again.
# Returns the number of such cells and of their nets.
proc release_changed_nets {states} {
  set touched [dict create]
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[unchanged $states $inst]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [list $changed [dict size $touched]]
}

# Every signal and clock net loses its wires; its global-route guides stay. Returns the number of nets.
proc release_all_wires {} {
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  return $released
}

# Every signal or clock net that a marker of the router's report names loses its wires. A marker that
# names no such net stops the stage, since no net's reroute could clear it. Returns the number of nets.
proc release_marker_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set file [open $report]
  set markers 0
  set named 0
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[string match "srcs:*" $line]} {
      set found 0
      foreach source [lrange [split $line] 1 end] {
        if {[string match net:* $source]} {
          set name [string range $source 4 end]
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            close $file
            error "route: marker names net $name, which the block does not hold"
          }
          if {[$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets $name $net
            set found 1
          }
        }
      }
      if {$found} {
        incr named
      }
    }
  }
  close $file
  if {$named != $markers} {
    error "route: [expr {$markers - $named}] of $markers markers name no signal or clock net"
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $nets]
}

# FILL AND MARKERS
# Plain fillers only: decap cells placed after routing can break spacing to the wires above them. A gap
# takes the flavour of its neighbours, so every flavour's fillers are offered.
proc fill_and_connect {} {
  global fill_cells vt_tags
  set fillers [lsort -unique [concat $fill_cells [lmap vt $vt_tags {string cat FILLER_ASAP7_75t_ $vt}] \
    [lmap vt $vt_tags {string cat FILLERxp5_ASAP7_75t_ $vt}]]]
  filler_placement $fillers
  check_placement -verbose
  global_connect
}

# Every marker that the router leaves is one entry of its DRC report.
proc drc_marker_count {report} {
  set markers 0
  if {[file exists $report]} {
    set drc [open $report]
    foreach line [split [read $drc] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $drc
  }
  return $markers
}
