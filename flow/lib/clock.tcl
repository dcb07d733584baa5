# NEAREST AND GROUPS
# The candidate nearest to a point, of a list of {object x y}, with its distance (Manhattan).
proc nearest_candidate {candidates x y} {
  set best {}
  set best_distance {}
  foreach candidate $candidates {
    lassign $candidate object candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $object
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Sinks, each a list whose second and third items are x and y, cut into groups along x of at most a
# span each.
proc groups_along_x {sinks span} {
  set groups {}
  set group {}
  foreach sink [lsort -integer -index 1 $sinks] {
    if {[llength $group] && [lindex $sink 1] - [lindex $group 0 1] > $span} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  return $groups
}

# Mean location of a group of such sinks.
proc group_centre {group} {
  set count [llength $group]
  return [list [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / $count}]]
}

# MACRO CLOCK PINS
# The tree builder gives the SRAMs a macro tree of their own, clocked well apart from the registers
# beside them, so their clock pins leave the clock net while the tree is built.
proc detach_macro_clocks {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set detached {}
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lappend detached $iterm
  }
  foreach iterm $detached {
    $iterm disconnect
  }
  return $detached
}

# Leaf nets of the free-running tree: driven by a tree buffer, with a register among their loads and no
# clock gate on the way from the clock port.
proc free_leaf_nets {port} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|CKINV|INV)} $name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $name]} {
        incr registers
      }
    }
    if {$registers > 0 && [$net getName] ne $port} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Each macro clock pin joins the free leaf net whose driver is nearest, so the SRAM is clocked with the
# registers in its channel. Gated leaves never qualify, since they would stop the SRAM with a gate.
proc hang_macro_clocks {detached port} {
  set leaves {}
  foreach net [free_leaf_nets $port] {
    set location [net_driver_location $net]
    if {[llength $location]} {
      lappend leaves [list $net {*}$location]
    }
  }
  if {![llength $leaves]} {
    error "clock: no free leaf net below $port"
  }
  set joined {}
  foreach iterm $detached {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lassign [nearest_candidate $leaves $x $y] best best_distance
    $iterm connect $best
    lappend joined [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$best getName] \
      [format %.1f [ord::dbu_to_microns $best_distance]]]
  }
  return $joined
}

# INSERTION DELAY AND SKEW
# Late arrivals are the slow corner's and early arrivals the fast corner's, with the SDC's derates.
# Registers are counted apart from the macro clock pins, as sign-off counts one level's registers only.
proc clock_sink_groups {} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {[$master isBlock]} {
      lappend macros $pin
    } elseif {![string match ICG* [$master getName]]} {
      lappend registers $pin
    }
  }
  return [list $registers $macros]
}

proc arrival_figures {pins property} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin $property]
    if {$time ne "" && [string is double $time]} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return {0 0 0 0 0}
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $low $mean $high [expr {$high - $low}]]
}

proc write_clock_report {file} {
  lassign [clock_sink_groups] registers macros
  set report [open $file w]
  puts $report [format "%-10s %-6s %7s %9s %9s %9s %9s" sinks arrival count min_ps mean_ps max_ps skew_ps]
  foreach group {registers macros} pins [list $registers $macros] {
    foreach side {late early} property {arrival_max_rise arrival_min_rise} {
      lassign [arrival_figures $pins $property] count low mean high skew
      puts $report [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $group $side $count $low $mean $high $skew]
    }
  }
  close $report
}

proc mean_late_arrival_ps {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# CLOCK GROUPS
# The tree builder balances the registers behind each clock gate apart from the free ones, so each
# clock gate and the free registers form a group. Walking down from the root, every buffer learns the
# groups below it, and a group's heads are the inputs of its topmost buffers that serve no other group.
proc walk_clock_net {net} {
  global group_registers group_heads
  set below {}
  set heads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$master isBlock]} continue
    if {[string match ICG* [$master getName]] || [string match clock_ports_* [$inst getName]]} {
      set group [$inst getName]
      dict set group_heads $group [list $pin]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          collect_registers [$out getNet] $group
        }
      }
      lappend below $group
    } elseif {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set groups [walk_clock_net [$out getNet]]
          if {$groups eq "free"} {
            lappend heads $pin
          }
          lappend below {*}$groups
        }
      }
    } else {
      dict lappend group_registers free $pin
      lappend below free
      lappend heads $pin
    }
  }
  set below [lsort -unique $below]
  if {$below ne "free" && [llength $heads]} {
    dict lappend group_heads free {*}$heads
  }
  return $below
}

proc collect_registers {net group} {
  global group_registers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          collect_registers [$out getNet] $group
        }
      }
    } else {
      dict lappend group_registers $group $pin
    }
  }
}

# Delay buffers go in front of the head pins, as many a round as the last round's delay per buffer
# says are missing, until the group is within half a buffer of its target.
proc delay_group {heads target_ps measure cell name} {
  global clock_balance_tolerance_ps clock_delay_step_floor_ps
  set inserted 0
  set step 0.0
  set flat_rounds 0
  set before [uplevel #0 $measure]
  while {1} {
    set short [expr {$target_ps - $before}]
    if {$short <= max($clock_balance_tolerance_ps, $step / 2)} break
    if {$inserted >= 100} {
      error "clock: $name still [format %.1f $short] ps early after $inserted delay buffers"
    }
    # A round's step is no less than the level's floor (none unless set), so that a round whose buffers
    # the wire mostly cancels does not ask for a long chain next.
    set floor [expr {[info exists clock_delay_step_floor_ps] ? $clock_delay_step_floor_ps : 0.0}]
    set count [expr {$step > 0 ? max(1, int($short / max($step, $floor))) : 1}]
    for {set index 0} {$index < $count} {incr index} {
      set nets {}
      foreach pin $heads {
        dict lappend nets [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
      }
      dict for {net pins} $nets {
        set iterm [sta::sta_to_db_pin [get_pins [lindex $pins 0]]]
        lassign [$iterm getAvgXY] found x y
        insert_buffer -load_pins $pins -buffer_cell $cell -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name ${name}_$inserted -net_name ${name}_net
      }
      incr inserted
    }
    # Buffers inserted at one point spread when legalized, so the delay is measured on legal places.
    detailed_placement
    estimate_parasitics -placement
    set after [uplevel #0 $measure]
    puts [format "clock: %s, %d delay buffers, %.1f ps to %.1f ps against %.1f ps" $name $inserted $before $after $target_ps]
    set step [expr {($after - $before) / $count}]
    # A buffer that the legalizer moves beside a shorter wire can add less delay than the wire it cuts
    # off loses. The next buffer goes on from the new place; three such rounds in a row stop the stage.
    if {$step <= 0} {
      incr flat_rounds
      if {$flat_rounds >= 3} {
        error "clock: delay buffers ahead of $name add no delay"
      }
      set step 0.0
    } else {
      set flat_rounds 0
    }
    set before $after
  }
  return $inserted
}

# Every clock group is brought to the latest group's mean late arrival by delay buffers in front of
# its heads. The tree builder balances each gated group apart from the free registers, and the port
# registers lie in every group, so their skew to the mean is the spread between the groups. All groups
# take their buffers in the same round, so the timing is updated once a round.
proc balance_clock_groups {root_net cell} {
  global group_registers group_heads clock_balance_tolerance_ps
  set group_registers {}
  set group_heads {}
  if {[walk_clock_net $root_net] eq "free"} {
    dict set group_heads free [lmap iterm [$root_net getITerms] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  }
  set target 0.0
  dict for {group pins} $group_registers {
    set target [expr {max($target, [mean_late_arrival_ps $pins])}]
  }
  puts [format "clock: %d register groups, target %.1f ps" [dict size $group_registers] $target]
  set steps [dict create]
  set counts [dict create]
  set inserted 0
  foreach round {1 2 3 4 5 6 7 8} {
    set before [dict create]
    dict for {group pins} $group_registers {
      set mean [mean_late_arrival_ps $pins]
      set step [expr {[dict exists $steps $group] ? [dict get $steps $group] : 0.0}]
      set short [expr {$target - $mean}]
      if {$short <= max($clock_balance_tolerance_ps, $step / 2)} continue
      set count [expr {$step > 0 ? max(1, int($short / $step)) : 1}]
      set name clock_delay_[regsub -all {\W} $group _]
      for {set index 0} {$index < $count} {incr index} {
        set nets {}
        foreach pin [dict get $group_heads $group] {
          dict lappend nets [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
        }
        dict for {net pins_on_net} $nets {
          set iterm [sta::sta_to_db_pin [get_pins [lindex $pins_on_net 0]]]
          lassign [$iterm getAvgXY] found x y
          insert_buffer -load_pins $pins_on_net -buffer_cell $cell -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${name}_${round}_$index -net_name ${name}_net
          incr inserted
        }
      }
      dict set before $group [list $mean $count]
    }
    if {![dict size $before]} break
    estimate_parasitics -placement
    dict for {group entry} $before {
      lassign $entry mean count
      set step [expr {([mean_late_arrival_ps [dict get $group_registers $group]] - $mean) / $count}]
      if {$step <= 0} {
        error "clock: delay buffers ahead of $group add no delay"
      }
      dict set steps $group $step
    }
    puts [format "clock: round %d, %d groups delayed" $round [dict size $before]]
  }
  puts "clock: $inserted delay buffers in front of the clock groups"
  return $target
}

# A buffer in front of one or more input pins, made in the database alone: the resizer's insert_buffer
# stops here once the estimates of placement and of the global route have both been set up (EST-0104,
# R15). Returns the new instance.
proc odb_buffer_before {iterms cell name x y sig_type} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set net [[lindex $iterms 0] getNet]
  set inst [odb::dbInst_create $block $master $name]
  set out_net [odb::dbNet_create $block ${name}_net]
  $out_net setSigType $sig_type
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out_net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $out_net
    }
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# MACRO CLOCK LEAVES
# The SRAMs' clock pins hang on the nearest free leaf of the register tree (hang_macro_clocks in
# flow/lib/clock.tcl). For the banks at the ends of the row that leaf stands far off: bank 0's macros
# were clocked through 152 ps of wire at FF with 345 ps of slew (run G1, R15). A level may give the
# macros of each channel a clock buffer of their own beside their pins, so that the long wire drives
# one buffer input. Returns the number of buffers added.
proc buffer_macro_clocks {cell pin_names} {
  set block [ord::get_db_block]
  set macro_groups [macro_fence_groups $block]
  set sinks [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $pin_names || [$iterm getNet] eq "NULL"} continue
      set fence [expr {[dict exists $macro_groups $inst] ? [[dict get $macro_groups $inst] getName] : [$inst getName]}]
      dict lappend sinks [list [[$iterm getNet] getName] $fence] $iterm
    }
  }
  set added 0
  dict for {key iterms} $sinks {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    odb_buffer_before $iterms $cell macro_clock_$added $x $y CLOCK
    incr added
  }
  puts "clock: $added macro clock buffers beside their pins"
  return $added
}
