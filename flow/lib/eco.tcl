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

# INCREMENTAL DETAILED ROUTE
# On a database read with wires, the router keeps every net that has wires in its first three
# iterations (incremental mode) and routes only the nets without. Each of those iterations still
# builds every tile of the level: 35 minutes and 38 GB on the engine (R19). One is enough to route the
# released nets, so a round takes the router step by step (its single-step mode): one incremental
# iteration, as the first row of the router's own schedule, then the rows of that schedule from its
# fourth on that repair only the tiles with markers (DRC and near-DRC rows; the rows that rip up every
# tile are left out), until no marker is left or the steps run out. Costs are in the router's units
# (route shape 8, marker 32). Returns the number of markers, which the report also lists.
proc incremental_route_schedule {} {
  set shape 8
  set marker 32
  # size, offset, maze iterations, DRC cost, marker cost, fixed-shape cost, marker decay, rip-up mode
  # (0 DRC, 2 near-DRC, 3 incremental), follow guides
  set rows [list [list 7 0 3 $shape 0 $shape 0.95 3 1]]
  foreach offset {0 -1 -2 -3 -4 -5 -6} {
    lappend rows [list 7 $offset 8 $shape $marker [expr {2 * $shape}] 0.95 0 0]
  }
  foreach offset {0 -1 -2 -3 -4} fixed {3 3 3 3 3} {
    lappend rows [list 7 $offset 8 [expr {2 * $shape}] $marker [expr {$fixed * $shape}] 0.95 0 0]
  }
  foreach offset {-5 -6} {
    lappend rows [list 7 $offset 8 [expr {2 * $shape}] $marker [expr {4 * $shape}] 0.95 0 0]
  }
  foreach offset {0 -1} {
    lappend rows [list 7 $offset 8 [expr {4 * $shape}] $marker [expr {4 * $shape}] 0.95 0 0]
  }
  foreach offset {-2 -3 -4} {
    lappend rows [list 7 $offset 8 [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 0 0]
  }
  lappend rows [list 7 -5 8 $shape $marker [expr {10 * $shape}] 0.95 2 0]
  lappend rows [list 7 -6 8 [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 0 0]
  foreach offset {0 -1 -2 -3} {
    lappend rows [list 7 $offset 8 [expr {8 * $shape}] [expr {2 * $marker}] [expr {10 * $shape}] 0.95 0 0]
  }
  lappend rows [list 7 -4 8 $shape $marker [expr {50 * $shape}] 0.95 2 0]
  foreach offset {-5 -6} {
    lappend rows [list 7 $offset 8 [expr {8 * $shape}] [expr {2 * $marker}] [expr {50 * $shape}] 0.95 0 0]
  }
  return $rows
}

proc incremental_detailed_route {drc_report maze_log steps} {
  file delete -force $drc_report
  detailed_route -single_step_dr -output_drc $drc_report -output_maze $maze_log -verbose 1
  set step 0
  set markers -1
  foreach row [incremental_route_schedule] {
    if {$step >= $steps} {
      break
    }
    drt::step_dr {*}$row
    incr step
    set markers [detailed_route_num_drvs]
    puts "route: step $step ([lindex $row 7] rip-up mode, offset [lindex $row 1]): $markers markers"
    if {$markers == 0} {
      break
    }
  }
  drt::step_end
  if {![file exists $drc_report]} {
    error "route: the router wrote no marker report ($drc_report)"
  }
  if {[drc_marker_count $drc_report] != $markers} {
    error "route: the router counts $markers markers, its report [drc_marker_count $drc_report]"
  }
  return $markers
}

# CLOCK LEAVES OVER THE SLEW LIMIT
# A leaf that the tree builder drew across a macro column reaches registers in two channels; bank 0's
# and bank 1's collar registers shared a leaf of three sinks, 70 um of wire from its buffer, and read
# 105 ps of clock slew at TT against 60 (R19). The register sinks of each clock net with a clock pin over
# the limit are cut into groups along x, a span at most each, and each group with a pin over the limit
# gets a buffer of its own at its centre, so that the long wire ends at one buffer pin. Returns the
# number of nets and of buffers. Groups come from flow/lib/clock.tcl, which the caller sources.
proc split_slow_clock_leaves {limit_ps span_um cell} {
  set block [ord::get_db_block]
  set span [ord::microns_to_dbu $span_um]
  set nets 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks {}
    set over 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slow [expr {[get_property $pin slew_max] > $limit_ps}]
      incr over $slow
      lassign [$inst getLocation] x y
      lappend sinks [list $pin $x $y $slow]
    }
    if {!$over} continue
    foreach group [groups_along_x $sinks $span] {
      if {![tcl::mathop::+ {*}[lmap sink $group {lindex $sink 3}]]} continue
      lassign [group_centre $group] x y
      insert_buffer -load_pins [lmap sink $group {lindex $sink 0}] -buffer_cell $cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_clock_leaf_$buffers -net_name eco_clock_leaf_${buffers}_net
      incr buffers
    }
    incr nets
  }
  return [list $nets $buffers]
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

# The router markers that an ECO round starts with: round 0 takes the route stage's last markers
# (route_markers_to_eco), a later round those that the previous round's route left (eco_route.tcl).
proc eco_marker_report {round} {
  global level_dir
  return [expr {$round == 0 ? "$level_dir/route_eco_markers.rpt" : "$level_dir/eco_markers_$round.rpt"}]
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
