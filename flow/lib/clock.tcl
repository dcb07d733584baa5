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
    set best {}
    set best_distance {}
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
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
