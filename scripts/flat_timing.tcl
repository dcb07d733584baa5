source flow/lib/kit.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_dir $::env(FLAT_TOP_DIR)
set engine_dir $::env(FLAT_ENGINE_DIR)
set out_dir $::env(FLAT_OUT)
set engines {u_engine0 u_engine1 u_engine2 u_engine3}
set boundary_paths 5                     ;# paths reported for each copy, side and check
set max_unannotated 0                    ;# drivers without parasitics
set max_spef_warnings 0

if {$mode ni {func bist shift}} {
  error "flat_timing: unknown mode $mode"
}
if {$corner ni {SS FF}} {
  error "flat_timing: unknown corner $corner"
}
set checks [expr {$corner eq "SS" ? {max min} : {min}}]

file mkdir $out_dir
set run ${mode}_$corner
set summary_file $out_dir/$run.txt
set paths_file $out_dir/${run}_paths.rpt
set clock_file $out_dir/${run}_clock.rpt
file delete -force $summary_file $paths_file $clock_file
set started [clock seconds]
set summary [open $summary_file w]
puts $summary "flat timing of lzc_top, mode $mode, corner $corner"
flush $summary

proc note {line} {
  global summary
  puts $summary $line
  flush $summary
  puts $line
}

# A refused run keeps its summary up to the reason, so the file never reads as complete.
proc refuse {reason} {
  note "FAIL: $reason"
  exit 1
}

proc elapsed {step} {
  puts "time: $step at [expr {[clock seconds] - $::started}] s"
}

proc warning_lines {text} {
  return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

# The output of a command, for the checks that read its warnings. Only warnings and errors are echoed.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  foreach line [warning_lines $text] {
    puts $line
  }
  if {$failed} {
    refuse "[lindex $command 0] failed: $message"
  }
  return $text
}

# INPUTS
set top_netlist $top_dir/final.v
set top_spef $top_dir/final.spef
set engine_netlist $engine_dir/final.v
set engine_spef $engine_dir/final.spef
set libraries [concat [kit_liberty $corner {LVT RVT SLVT}] $sram_libs]
foreach file [concat $top_netlist $engine_netlist $top_spef $engine_spef $libraries] {
  if {![file isfile $file] || [file size $file] == 0} {
    refuse "missing input $file"
  }
}
note "top netlist      $top_netlist"
note "top parasitics   $top_spef"
note "engine netlist   $engine_netlist"
note "engine parasitics $engine_spef"
note "liberty          [llength $libraries] files of corner $corner"

# A SPEF names its design in the header, so a file of the other level is caught before it is read.
foreach file [list $top_spef $engine_spef] design {lzc_top lzc_engine} {
  set channel [open $file r]
  set header [read $channel 4096]
  close $channel
  if {![regexp {\*DESIGN\s+"([^"]*)"} $header -> named]} {
    refuse "$file has no *DESIGN line"
  }
  if {$named ne $design} {
    refuse "$file is the SPEF of $named, not of $design"
  }
}

# LIBERTY
# The FF simple-gate view is a later release whose XOR arcs differ from the SS view's (1111), and
# some kit cells have timing groups on output pins (1212). Both are known and harmless.
suppress_msg 1111 1212
foreach file $libraries {
  read_liberty $file
}

# NETLISTS
elapsed "netlists"
set link_text [captured [list read_verilog $engine_netlist]]
append link_text [captured [list read_verilog $top_netlist]]
append link_text [captured {link_design -no_black_boxes lzc_top}]
set link_warnings [warning_lines $link_text]
if {[llength $link_warnings]} {
  refuse "netlist warnings: [lrange $link_warnings 0 4]"
}

# Leaf cells without a Liberty view, and modules other than the engine, count as unlinked.
proc walk {instance} {
  global leaf_cells unlinked
  set children [$instance child_iterator]
  while {[$children has_next]} {
    set child [$children next]
    if {![$child is_leaf]} {
      walk $child
    } elseif {[$child liberty_cell] eq "NULL"} {
      lappend unlinked [get_full_name $child]
    } else {
      incr leaf_cells
    }
  }
  $children finish
}

set copies {}
set unlinked {}
set leaf_cells 0
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set child [$children next]
  if {[$child is_leaf]} {
    continue
  }
  if {[get_name [$child cell]] eq "lzc_engine"} {
    lappend copies [get_full_name $child]
  } else {
    lappend unlinked [get_full_name $child]
  }
}
$children finish
if {[lsort $copies] ne $engines} {
  refuse "engine copies [lsort $copies], expected $engines"
}
walk [sta::top_instance]
note "leaf cells       $leaf_cells"
note "unlinked cells   [llength $unlinked] (limit 0)"
if {[llength $unlinked]} {
  refuse "unlinked cells: [lrange $unlinked 0 9]"
}

# PARASITICS
# The top's SPEF comes first. Each copy's nets that reach an engine pin are then joined to the top's
# networks there. A later read of the top's SPEF would replace those networks and cut the joins, so
# it is read once only, and no timing is updated before the SDC.
elapsed "parasitics"
set spef_warnings [warning_lines [captured [list read_spef $top_spef]]]
foreach engine $engines {
  lappend spef_warnings {*}[warning_lines [captured [list read_spef -path $engine $engine_spef]]]
}
note "spef warnings    [llength $spef_warnings] (limit $max_spef_warnings)"
if {[llength $spef_warnings] > $max_spef_warnings} {
  refuse "SPEF warnings: [lrange $spef_warnings 0 4]"
}

# CONSTRAINTS
elapsed "constraints"
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set sdc_warnings [warning_lines [captured {read_sdc constraints/lzc_top.sdc}]]
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    note "port reference   [lindex [split $key ,] 1]"
  }
}

# The top's SDC times each engine by its view. Flat, the engine's own mode settings must be applied
# to every copy, as the engine's SDC applies them. Collar selects change only while every macro has
# been idle for two cycles and stays idle for two more (an RTL assertion checks this), so the select
# to macro paths are never exercised at speed, and holding the select registers' QN picks each mode's
# side of the collar muxes.
foreach engine $engines {
  set selects [get_cells [list $engine/u_history/*/sel_q_reg $engine/u_hash_banks/*/sel_q_reg]]
  if {[llength $selects] != 16} {
    refuse "$engine has [llength $selects] collar select registers, not 16"
  }
  set select_pins [get_pins -of_objects $selects -filter "direction == output"]
  if {$mode eq "func"} {
    # Functional side: stored select 0.
    set_case_analysis 1 $select_pins
  }
  if {$mode eq "bist"} {
    # BIST side: stored select 1.
    set_case_analysis 0 $select_pins
  }
}

# The SRAM views are typical only, so their arcs carry 10% at every corner, as in the engine's SDC.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64}]
if {[llength $sram_cells] != 3} {
  refuse "found [llength $sram_cells] SRAM masters, not 3"
}
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# CLOCK GATES HELD OPEN
# Where case analysis holds a clock gate's ENA or SE at 1 (every gate in shift, some in bist), the
# condition of its CLK to GCLK fall arc is true, and OpenSTA then drops the unconditional rise arc, so
# the registers behind it would see no clock. Such a pin is constant and carries no timing, so it is
# disconnected, and test_se's case value is set again to make the constants propagate afresh.
set held_open 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
      disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
      incr held_open
    }
  }
}
set scan_enable [get_ports test_se]
set scan_value [sta::pin_case_logic_value [[sta::top_instance] find_pin test_se]]
if {$scan_value ni {0 1}} {
  refuse "test_se has no case value in $mode"
}
unset_case_analysis $scan_enable
set_case_analysis $scan_value $scan_enable
note "gates held open  $held_open enable pins disconnected"

note "sdc warnings     [llength $sdc_warnings] (limit 0)"
if {[llength $sdc_warnings]} {
  refuse "SDC warnings: [lrange $sdc_warnings 0 4]"
}

# ANNOTATION
# A driver with no load (a tie cell or an output that synthesis left open) has no wire, so only
# drivers with loads count against the limit.
proc load_count {name} {
  if {[string first / $name] < 0} {
    set pin [[sta::top_instance] find_pin $name]
  } else {
    set pin [get_pins $name]
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  return $loads
}

set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  refuse "no annotation counts in the annotation report"
}
set loaded {}
set open_drivers 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
    if {[load_count $driver]} {
      lappend loaded $driver
    } else {
      incr open_drivers
    }
  }
  # A wrong SPEF leaves thousands: the first hundred with loads make the case.
  if {[llength $loaded] >= 100} {
    break
  }
}
note "unannotated      [llength $loaded] drivers with loads (limit $max_unannotated), $open_drivers without"
note "partially        $partial drivers (limit $max_unannotated)"
if {[llength $loaded] > $max_unannotated || $partial > $max_unannotated} {
  set channel [open $out_dir/${run}_unannotated.rpt w]
  puts $channel $annotation
  close $channel
  refuse "[llength $loaded] unannotated drivers with loads and $partial partially annotated, listed in $out_dir/${run}_unannotated.rpt"
}

# SLACK
elapsed "slack"
set names {max setup min hold}
foreach check $checks {
  set name [dict get $names $check]
  set wns [sta::worst_slack -$check]
  set tns [sta::total_negative_slack -$check]
  if {![string is double -strict $wns] || ![string is double -strict $tns] || abs($wns) > 1e20} {
    refuse "no $name slack"
  }
  dict set slack $name $wns
  note [format "%-6s wns_ps %9.1f  tns_ps %11.1f" $name $wns $tns]
}

set paths [open $paths_file w]
puts $paths [format "worst paths, mode %s, corner %s" $mode $corner]
close $paths
foreach check $checks {
  report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} >> $paths_file
}

# BOUNDARY PATHS
# Each copy's pins split into inputs and outputs; clk is left out, because it carries no data.
elapsed "boundary paths"
note ""
note "BOUNDARY PATHS"
note [format "%-5s  %-9s  %-4s  %9s  %s" check copy side slack_ps "startpoint -> endpoint"]
foreach check $checks {
  set name [dict get $names $check]
  foreach engine $engines {
    foreach side {in out} direction {input output} {
      set pins {}
      foreach pin [get_pins $engine/* -filter "direction == $direction"] {
        if {[get_full_name $pin] ne "$engine/clk"} {
          lappend pins $pin
        }
      }
      if {![llength $pins]} {
        refuse "$engine has no $direction pins"
      }
      set ends [find_timing_paths -through $pins -path_delay $check -group_path_count $boundary_paths \
        -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        refuse "no $name path through the $direction pins of $engine"
      }
      foreach path_end $ends {
        note [format "%-5s  %-9s  %-4s  %9.1f  %s -> %s" $name $engine $side [get_property $path_end slack] \
          [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
      }
      set paths [open $paths_file a]
      puts $paths "\nBOUNDARY $name $engine $side"
      close $paths
      report_checks -through $pins -path_delay $check -group_path_count 1 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} >> $paths_file
    }
  }
}

# CLOCK ARRIVAL
# The late arrival of the clock's rising edge at every edge-triggered register clock pin, which is
# the insertion delay since the clock has no source latency. Macro clock pins are listed but kept out
# of the registers' figures.
elapsed "clock arrival"
set clock_report [open $clock_file w]
puts $clock_report "clock arrival, mode $mode, corner $corner"
puts $clock_report [format "%-9s  %-6s  %9s  %9s  %s" level kind late_ps early_ps pin]
set arrivals {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [$pin instance]
  set name [get_full_name $pin]
  set level [lindex [split $name /] 0]
  if {$level ni $engines} {
    set level lzc_top
  }
  set kind [expr {[get_property $instance is_memory] ? "macro" : "flop"}]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} {
    lappend unclocked $name
    continue
  }
  puts $clock_report [format "%-9s  %-6s  %9.1f  %9.1f  %s" $level $kind $late $early $name]
  dict lappend arrivals $kind,$level $late
  if {$level ne "lzc_top"} {
    dict lappend arrivals $kind,engines $late
  }
  dict lappend arrivals $kind,all $late
}
close $clock_report
if {[llength $unclocked]} {
  refuse "[llength $unclocked] register clock pins see no clock: [lrange $unclocked 0 4]"
}

note ""
note "CLOCK ARRIVAL"
note [format "%-6s  %-9s  %9s  %9s  %9s  %9s  %9s" kind level count min_ps mean_ps max_ps skew_ps]
foreach kind {flop macro} {
  foreach level [concat lzc_top $engines engines all] {
    if {![dict exists $arrivals $kind,$level]} {
      if {$kind eq "macro" && $level eq "lzc_top"} continue
      refuse "no $kind clock pins in $level"
    }
    set values [dict get $arrivals $kind,$level]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    note [format "%-6s  %-9s  %9d  %9.1f  %9.1f  %9.1f  %9.1f" $kind $level [llength $values] $low $mean $high [expr {$high - $low}]]
  }
}

# VERDICT
note ""
foreach file [list $paths_file $clock_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    refuse "report $file was not written"
  }
}
set missed {}
dict for {name value} $slack {
  if {$value < 0} {
    lappend missed [format "%s %.1f ps" $name $value]
  }
}
if {[llength $missed]} {
  note "runtime_s        [expr {[clock seconds] - $started}]"
  note "MISSED: [join $missed {, }]"
  close $summary
  exit 2
}
note "runtime_s        [expr {[clock seconds] - $started}]"
note "MET"
close $summary
