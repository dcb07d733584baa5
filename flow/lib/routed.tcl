# ROUTED WIRES
# Steps that only the global-route stage takes, on global-route parasitics: clock groups balanced again,
# repeaters kept beside their drivers, wire repair that legalizes its own buffers, and the last rounds
# of slew, capacitance and hold repair. Sourced after flow/lib/clock.tcl and flow/lib/detours.tcl.

# GROUP BALANCE ON ROUTED WIRES
# The tree stage balances the groups on estimated wires, and on global-route wires they part again: in
# run M bank 0's high collar arrived 65 ps after the registers' mean, behind a leaf wire of 160 ps, and
# the parity groups of banks 0 and 1 60 ps after it, while ten groups stood 10 to 17 ps before it (R15). Each gated group is brought back to the mean of all
# registers: a late group loses the delay buffers of its own chain, nearest its gate first, and an early
# group gains buffers in front of its heads. step_ps is the delay of one buffer in a chain. Returns the
# number of buffers removed and added.
proc delay_chain {head} {
  set chain {}
  set pin [sta::sta_to_db_pin $head]
  while {1} {
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} break
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match *clock_delay_* [$driver getName]]} break
    lappend chain $driver
    set pin {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set pin $iterm
      }
    }
    if {$pin eq {}} break
  }
  return $chain
}

proc bypass_buffer {inst} {
  set in_net NULL
  set out_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set out_net [$iterm getNet]
    }
  }
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    error "clock: [$inst getName] is not a buffer between two nets"
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
}

proc rebalance_clock_groups {root_net cell step_ps tag} {
  global group_registers group_heads clock_balance_tolerance_ps
  set group_registers {}
  set group_heads {}
  walk_clock_net $root_net
  set all {}
  dict for {group pins} $group_registers {
    lappend all {*}$pins
  }
  set target [mean_late_arrival_ps $all]
  set tolerance [expr {max($clock_balance_tolerance_ps, $step_ps / 2.0)}]
  set removed 0
  set added 0
  dict for {group pins} $group_registers {
    if {$group eq "free"} continue
    set off [expr {[mean_late_arrival_ps $pins] - $target}]
    set count [expr {int(round(abs($off) / $step_ps))}]
    if {abs($off) <= $tolerance || $count == 0} continue
    set head [lindex [dict get $group_heads $group] 0]
    if {$off > 0} {
      set chain [lrange [delay_chain $head] 0 [expr {$count - 1}]]
      foreach inst $chain {
        bypass_buffer $inst
      }
      puts [format "clock: %s %.1f ps late, %d of its delay buffers removed" $group $off [llength $chain]]
      incr removed [llength $chain]
    } else {
      set name clock_delay_[regsub -all {\W} $group _]_$tag
      set iterm [sta::sta_to_db_pin $head]
      lassign [$iterm getAvgXY] found x y
      for {set index 0} {$index < $count} {incr index} {
        odb_buffer_before [list $iterm] $cell ${name}_$index $x $y CLOCK
      }
      puts [format "clock: %s %.1f ps early, %d delay buffers added" $group [expr {-$off}] $count]
      incr added $count
    }
  }
  puts [format "clock: registers' mean %.1f ps, %d delay buffers removed, %d added" $target $removed $added]
  return [expr {$removed + $added}]
}

# REPEATERS BESIDE A CHANNEL'S DRIVERS
# Settling moves a repeater that repair dropped over a macro column to the pin that makes its nets
# shortest, and for a net that leaves a channel that is often the driver's own pin in the channel. The
# fence rules then send it to the channel's mouth, 80 um up, and the net climbs to the band and back
# (R15: 100 cells moved 64 um each on average in one repair round). A level may keep such a repeater
# in the channel as the driver's second stage, so that the wire leaves the channel unbuffered on the
# upper layers. Call before fence_new_cells; returns the number of repeaters that joined.
proc fence_driver_repeaters {insts} {
  set block [ord::get_db_block]
  set macro_groups [macro_fence_groups $block]
  set side [ord::microns_to_dbu 2.0]
  set joined 0
  foreach inst $insts {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set group [driver_fence $inst $macro_groups]
    if {$group eq {}} continue
    set box [lindex [[$group getRegion] getBoundaries] 0]
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] - $side && $x < [$box xMax] + $side && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "fence: $joined repeaters joined their driver's channel"
  return $joined
}

# REPAIR ON ROUTED WIRES
# With global-route parasitics, repair_design legalizes the buffers that it adds itself. A long-wire
# buffer over a macro column then found no site within the legalizer's 100 rows and stopped the stage
# (DPL-0036, run record R13). Without wire repair (run M) the detours kept slews of 350 ps and wire
# segments of 200 ps (-187 ps). So a stopped repair is legalized by the flow's own rules, which send a
# cell over a macro to the band and retry with the whole core in reach, and the moved cells' nets are
# routed again before repair goes on.
proc repair_design_legal {args} {
  for {set try 1} {$try <= 5} {incr try} {
    if {![catch {repair_design {*}$args} message]} {
      return
    }
    puts "grt: repair_design stopped ($message), legalizing before try [expr {$try + 1}]"
    global_route -start_incremental
    fence_new_cells
    legalize
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  error "grt: repair_design stopped five times"
}

# LAST ELECTRICAL AND HOLD ROUNDS
# Each repair round fixes slew and hold before its cells are legalized and their nets routed again,
# and the sizing after the rounds fixes setup only. On the engine (R21) the stage ended with 133 pins
# over the slew limit on its own estimate, and hold at FF went from +4.7 ps after round 1 to -43.0 ps
# after round 2's reroute, at the hash banks' macro write pins; the detailed route kept the hold
# (-43.8 ps) and took the slew misses to 1,605 pins (a history read net at 409 ps on the global
# route's estimate read 586 ps extracted). The first ECO round then put 654 slew and 1,290 hold
# buffers into the routed engine, and their nets did not fit. A level may end with rounds on the
# rerouted wires (grt_last_rounds) that repair slew and capacitance with a margin for the detailed
# route (grt_slew_margin_pct, grt_cap_margin_pct) and hold with a margin (grt_hold_margin_ps), each
# legalized and routed again, until none of these misses is left.
proc last_round_misses {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
}
# A round that only resizes for setup, so that no cell moves far: a resized cell stays where it stands.
proc sizing_round {name} {
  global cts_setup_margin_ps repair_passes max_utilization level_dir
  set cells_before_repair [cell_states]
  repair_timing -setup -setup_margin $cts_setup_margin_ps -max_passes $repair_passes -max_utilization [expr {100 * $max_utilization}] \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  global_route -start_incremental
  legalize_changed $cells_before_repair
  global_route -end_incremental -congestion_report_file $level_dir/grt_congestion_repair.rpt
  estimate_parasitics -global_routing
  write_stage_report $name
}

proc last_rounds {} {
  global grt_last_rounds grt_slew_margin_pct grt_cap_margin_pct grt_hold_margin_ps max_utilization level_dir
  set hold_buffers [expr {[info exists ::hold_buffer_percent] ? $::hold_buffer_percent : 20}]
  for {set round 1} {$round <= $grt_last_rounds} {incr round} {
    lassign [last_round_misses] slew capacitance fast slow
    puts [format "grt: last round %d starts with %d slew and %d capacitance pins, hold %.1f ps (FF) and %.1f ps (SS)" \
      $round $slew $capacitance $fast $slow]
    if {$slew == 0 && $capacitance == 0 && $fast >= 0 && $slow >= 0} break
    set cells_before_repair [cell_states]
    repair_design_legal -slew_margin $grt_slew_margin_pct -cap_margin $grt_cap_margin_pct
    # On global-route parasitics hold repair routes the dirty nets again after each buffer it adds (a
    # stack sample in run G1, R21); with 1,697 endpoints under the margin it ran 40 minutes without a
    # second progress line and was stopped. On placement estimates instead (run G1b) it saw 3,476
    # endpoints down to -65.6 ps and added 4,768 buffers, and the legalization after it crashed
    # (signal 11 in the incremental global route's callback). Neither finishes a round on the engine.
    # A level may leave hold to the ECO stage: with the clock wires on M5 and above the stage ended at
    # -15.8 ps of hold at FF (run E1), and this repair stalled again in run E2 (R22).
    if {![info exists ::grt_last_hold] || $::grt_last_hold} {
      repair_timing -hold -hold_margin $grt_hold_margin_ps -max_buffer_percent $hold_buffers -max_utilization [expr {100 * $max_utilization}]
    }
    global_route -start_incremental
    settle_detours [cells_not_in $cells_before_repair]
    legalize_changed $cells_before_repair
    global_route -end_incremental -congestion_report_file $level_dir/grt_congestion_repair.rpt
    estimate_parasitics -global_routing
    write_stage_report grt_last$round
    # The slew buffers lengthen paths: in run E3 setup went from +10.0 ps to -46.5 ps at the aligners'
    # history inputs (R22), so a level that ends its repair rounds with a sizing round ends each last
    # round with one too.
    if {[info exists ::grt_final_sizing] && $::grt_final_sizing} {
      sizing_round grt_last${round}_sizing
    }
  }
  lassign [last_round_misses] slew capacitance fast slow
  puts [format "grt: after the last rounds %d slew and %d capacitance pins, hold %.1f ps (FF) and %.1f ps (SS)" \
    $slew $capacitance $fast $slow]
}
