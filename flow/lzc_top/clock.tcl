source flow/lzc_top/latency.tcl

# Leaves that a port branch buffer drives through each of its sub-branches (port_leaves).
set clock_port_branch_fanout 8

# The output net takes a name of its own, since Verilog gives instances and nets one name space.
proc create_buffer {name cell x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return [list $inst $net]
}

# LONG LEAVES
# The spine's registers lie thinly along 800 um, and the tree builder stops dividing a region at 15
# sinks, so a leaf could reach 150 um and give 180 ps of clock slew at TT, against a limit of 60. The
# sinks of a wider leaf are grouped along the band, a span at most per group, and each group gets a
# buffer of its own.
# A group of the free tree whose leaf driver stands more than a span away hangs on the input net of
# the free leaf buffer nearest to it instead, as deep in the tree as any leaf. Hung on its own leaf,
# the test registers at the west edge were driven over 420 um from x 440 um: the wire's repair put
# three buffers on it, they were clocked 160 ps after the registers that launch into them, and missed
# hold at FF by 153 ps (T3f, R20). A leaf driver left with no load is removed.
proc split_long_leaves {span_um cell port} {
  set block [ord::get_db_block]
  set span [ord::microns_to_dbu $span_um]
  set leaves 0
  set buffers 0
  set moved 0
  set free_nets [free_leaf_nets $port]
  set free_drivers {}
  foreach net $free_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend free_drivers [list [[[$iterm getInst] findITerm A] getNet] $x $y]
      }
    }
  }
  set emptied {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        set sinks {}
        break
      }
      lassign [$inst getLocation] x y
      lappend sinks [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $x $y]
    }
    if {$driver eq {} || [llength $sinks] < 2} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] driver_x driver_y
    set free [expr {$net in $free_nets}]
    # A free leaf whose sinks lie close together but far from their driver is one group, hung on the
    # nearest free leaf as a wide leaf's groups are. Three test registers at the west edge were left on
    # a leaf driven from far off, whose wire repair put two buffers on it: clocked 158 ps after the
    # register that launches into them at FF, they missed hold by 74 ps after the tree (run T5, R22).
    if {$extent <= $span} {
      lassign [group_centre $sinks] x y
      if {!$free || abs($x - $driver_x) + abs($y - $driver_y) <= $span} continue
      set groups [list $sinks]
    } else {
      set groups [groups_along_x $sinks $span]
    }
    foreach group $groups {
      lassign [group_centre $group] x y
      insert_buffer -load_pins [lmap sink $group {lindex $sink 0}] -buffer_cell $cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_leaf_$buffers -net_name clock_leaf_${buffers}_net
      if {$free && abs($x - $driver_x) + abs($y - $driver_y) > $span} {
        lassign [nearest_candidate $free_drivers $x $y] best
        # The buffer's name gets a number appended, so it is found from its first load.
        set input {}
        foreach iterm [[[sta::sta_to_db_pin [lindex $group 0 0]] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
          }
        }
        if {$best ne {} && $best ne [$input getNet]} {
          $input disconnect
          $input connect $best
          incr moved
          lappend emptied $driver_inst
        }
      }
      incr buffers
    }
    incr leaves
  }
  foreach inst [lsort -unique $emptied] {
    set output [$inst findITerm Y]
    set out_net [$output getNet]
    if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 1} {
      [$inst findITerm A] disconnect
      $output disconnect
      odb::dbNet_destroy $out_net
      odb::dbInst_destroy $inst
    }
  }
  return [list $leaves $buffers $moved]
}

# PORT REGISTERS
# Registers that take an input port or drive an output port, by their clock pins. The free ones among
# them leave the clock net while the tree is built. The tree builder would hang them on whichever leaf
# reaches their corner of the band, and the west input registers ended 136 ps after the registers'
# mean behind a leaf driven from 300 um away, which broke port skew and hold at FF.
proc port_register_clocks {inputs outputs} {
  set pins [concat \
    [get_fanout -from [get_ports -filter "direction == input" $inputs] -endpoints_only -flat] \
    [get_fanin -to [get_ports -filter "direction == output" $outputs] -startpoints_only -flat]]
  set iterms [dict create]
  foreach pin $pins {
    if {[sta::object_type $pin] ne "Pin"} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict set iterms [$inst getName] $iterm
      }
    }
  }
  return [dict values $iterms]
}

proc detach_free_clocks {iterms port} {
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set detached {}
  foreach iterm $iterms {
    if {[$iterm getNet] eq $root} {
      $iterm disconnect
      lappend detached $iterm
    }
  }
  return $detached
}

# Each side's registers are cut into runs along the edge of at most a leaf span, and each run gets a
# leaf buffer at its centre. The leaves hang on the input net of the free tree's leaf buffer nearest to
# them, so they stand as deep in the tree as that leaf and need few delay buffers. Fed from the clock
# pin instead, the west run needed 55 delay buffers, which legalization spread over the column, and
# came 200 ps late of the registers' mean at SS.
proc port_leaves {side iterms port} {
  global clock_leaf_span clock_trunk_buffer
  set sinks {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  # The registers are first cut into columns half a leaf span wide, and each column into runs along y,
  # so that no leaf reaches far in either direction.
  set columns [dict create]
  foreach sink $sinks {
    dict lappend columns [expr {int([lindex $sink 1] / ($clock_leaf_span / 2))}] $sink
  }
  set runs {}
  foreach column [lsort -integer [dict keys $columns]] {
    set run {}
    foreach sink [lsort -real -index 2 [dict get $columns $column]] {
      if {[llength $run] && ([lindex $sink 2] - [lindex $run 0 2] > $clock_leaf_span / 2 || [llength $run] >= 24)} {
        lappend runs $run
        set run {}
      }
      lappend run $sink
    }
    lappend runs $run
  }

  set index 0
  set parents {}
  # A level may hang all of a side's leaves on one branch buffer at their centre, so that the side's
  # port registers form one clock group that takes one chain of delay buffers.
  global clock_port_branch
  if {[info exists clock_port_branch] && $clock_port_branch} {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
    set branch_parent [free_parent_net $port $x $y]
    lassign [create_buffer clock_ports_${side}_branch $clock_trunk_buffer $x $y] inst branch_net
    [$inst findITerm A] connect $branch_parent
  }
  set leaves {}
  foreach run $runs {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $run {lindex $sink 1}]] / [llength $run]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $run {lindex $sink 2}]] / [llength $run]}]
    set parent [expr {[info exists branch_net] ? $branch_net : [free_parent_net $port $x $y]}]
    lassign [create_buffer clock_ports_${side}_$index $clock_trunk_buffer $x $y] inst net
    [$inst findITerm A] connect $parent
    foreach sink $run {
      [lindex $sink 0] connect $net
    }
    lappend leaves [list $inst $x $y]
    lappend parents [$parent getName]
    incr index
  }
  # The branch drives its leaves through sub-branches of at most a fanout each, cut along x. Driving
  # 39 leaves alone, the east branch carried 167.5 fF of wire, and a leaf behind it took 320.5 ps at
  # FF, so the token registers were clocked 275 ps after the reference register and missed hold by
  # 109 ps after the tree (run T5b, R22).
  global clock_port_branch_fanout
  if {[info exists branch_net] && [llength $leaves] > $clock_port_branch_fanout} {
    set leaves [lsort -real -index 1 $leaves]
    set count [expr {int(ceil([llength $leaves] / double($clock_port_branch_fanout)))}]
    for {set sub 0} {$sub < $count} {incr sub} {
      set part [lrange $leaves [expr {$sub * [llength $leaves] / $count}] [expr {($sub + 1) * [llength $leaves] / $count - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap leaf $part {lindex $leaf 1}]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap leaf $part {lindex $leaf 2}]] / [llength $part]}]
      lassign [create_buffer clock_ports_${side}_sub_$sub $clock_trunk_buffer $x $y] inst net
      [$inst findITerm A] connect $branch_net
      foreach leaf $part {
        set input [[lindex $leaf 0] findITerm A]
        $input disconnect
        $input connect $net
      }
    }
  }
  return [list [llength $iterms] $index [lsort -unique $parents]]
}

# The input net of the free leaf buffer whose location is nearest to a point.
proc free_parent_net {port x y} {
  set best {}
  set best_distance {}
  foreach net [free_leaf_nets $port] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {![regexp {^BUF} [[$driver getMaster] getName]] || [string match clock_ports_* [$driver getName]]} continue
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs([ord::dbu_to_microns $driver_x] - $x) + abs([ord::dbu_to_microns $driver_y] - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best [[$driver findITerm A] getNet]
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "clock: no free leaf buffer to hang the port leaves on"
  }
  return $best
}

# ENGINES OFF THE TREE
set block [ord::get_db_block]
set engine_pins [detach_macro_clocks $clock_port]
if {[llength $engine_pins] != [dict size $engine_slots]} {
  error "clock: [llength $engine_pins] engine clock pins on $clock_port, not [dict size $engine_slots]"
}

set port_registers [port_register_clocks $clock_port_inputs $clock_port_outputs]
set port_clocks [detach_free_clocks $port_registers $clock_port]
puts "clock: [llength $port_registers] port registers, [llength $port_clocks] free ones off the tree"

# REGISTER TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -dont_use_dummy_load
lassign [split_long_leaves $clock_leaf_span $clock_trunk_buffer $clock_port] leaves buffers moved
puts "clock: $leaves long leaves split by $buffers buffers, $moved of them hung on a nearer free leaf"
repair_clock_nets
set root_net [[$block findBTerm $clock_port] getNet]

# TRUNK
# The trunk runs east from the clock pin along the middle of the spine band, with a buffer every trunk
# step and one at each column of engine clk pins. Each engine's tap buffer stands just inside the band
# beside its clk pin.
set taps {}
foreach iterm $engine_pins {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "clock: [[$iterm getInst] getName]/clk has no pin shape"
  }
  dict set taps [[$iterm getInst] getName] [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set south_edge 0.0
set north_edge 1e9
dict for {name tap} $taps {
  lassign $tap iterm x y
  lassign [dict get $engine_slots $name] row
  if {$row eq "south"} {
    set south_edge [expr {max($south_edge, $y)}]
  } else {
    set north_edge [expr {min($north_edge, $y)}]
  }
}
set trunk_y [expr {($south_edge + $north_edge) / 2}]
set columns [lsort -real -unique [lmap {name tap} $taps {lindex $tap 1}]]
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set trunk_start [expr {[ord::dbu_to_microns [$port_box xMax]] + $clock_trunk_step / 8}]
set stops $columns
for {set x $trunk_start} {$x < [lindex $columns end] - $clock_trunk_step / 4} {set x [expr {$x + $clock_trunk_step}]} {
  lappend stops $x
}
set stops [lsort -real -unique $stops]

set driver_net $root_net
set column_nets {}
set index 0
foreach x $stops {
  lassign [create_buffer clock_trunk_$index $clock_trunk_buffer $x $trunk_y] inst net
  [$inst findITerm A] connect $driver_net
  set driver_net $net
  if {$x in $columns} {
    dict set column_nets $x $net
  }
  incr index
}
dict for {name tap} $taps {
  lassign $tap iterm x y
  lassign [dict get $engine_slots $name] row
  set tap_y [expr {$row eq "south" ? $y + $clock_tap_offset : $y - $clock_tap_offset}]
  lassign [create_buffer clock_tap_$name $clock_trunk_buffer $x $tap_y] inst net
  [$inst findITerm A] connect [dict get $column_nets $x]
  $iterm connect $net
}
puts "clock: trunk of [llength $stops] buffers at y $trunk_y um, taps at x [join $columns {, }] um"

# PORT LEAVES
set die_middle [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
set sides [dict create west {} east {}]
foreach iterm $port_clocks {
  lassign [[$iterm getInst] getLocation] x y
  dict lappend sides [expr {[ord::dbu_to_microns $x] < $die_middle ? "west" : "east"}] $iterm
}
dict for {side iterms} $sides {
  if {![llength $iterms]} continue
  lassign [port_leaves $side $iterms $clock_port] count leaves parents
  puts "clock: $count $side port registers on $leaves leaves, fed from [join $parents {, }]"
}
detailed_placement

# BALANCE
# Every clock group and every engine's registers are brought to the latest of them at the slow corner:
# a group or an engine's tap gets delay buffers in front of it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set group_registers {}
set group_heads {}
if {[walk_clock_net $root_net] eq "free"} {
  dict set group_heads free [lmap iterm [$root_net getITerms] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}
set latency [engine_latency_ps [lindex [dict get $extra_libs slow] 0]]
set target 0.0
dict for {group pins} $group_registers {
  set target [expr {max($target, [mean_late_arrival_ps $pins])}]
}
dict for {name tap} $taps {
  set pin [get_pins $name/[[[lindex $tap 0] getMTerm] getName]]
  set target [expr {max($target, [get_property $pin arrival_max_rise] + $latency)}]
}
puts [format "clock: %d register groups, engine latency %.1f ps, target %.1f ps" [dict size $group_registers] $latency $target]

dict for {group pins} $group_registers {
  set measure "mean_late_arrival_ps \[dict get \$group_registers [list $group]\]"
  set added [delay_group [dict get $group_heads $group] $target $measure $clock_delay_buffer clock_delay_[regsub -all {\W} $group _]]
  puts [format "clock: group %s of %d registers, %d delay buffers" $group [llength $pins] $added]
}
dict for {name tap} $taps {
  set pin [get_pins $name/[[[lindex $tap 0] getMTerm] getName]]
  set measure "expr {\[get_property \[get_pins [get_full_name $pin]\] arrival_max_rise\] + $latency}"
  set added [delay_group [list $pin] $target $measure $clock_delay_buffer clock_delay_$name]
  puts "clock: $added delay buffers ahead of $name"
}

# PORT REGISTER TRIM
# Sign-off holds every register on a port path within 5% of the period of the mean arrival of all
# registers, and a group's mean says nothing of where its port registers stand in it. A port register
# that comes more than the trim window early gets a delay buffer on its leaf, a round at a time.
set all_pins [concat {*}[dict values $group_registers]]
set port_pins [lmap iterm $port_registers {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
for {set round 0} {$round < 20} {incr round} {
  estimate_parasitics -placement
  set mean [mean_late_arrival_ps $all_pins]
  set early [dict create]
  foreach pin $port_pins {
    if {[get_property $pin arrival_max_rise] < $mean - $clock_port_window_ps} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
  }
  if {![dict size $early]} break
  set count 0
  dict for {net pins} $early {
    set iterm [sta::sta_to_db_pin [get_pins [lindex $pins 0]]]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -load_pins $pins -buffer_cell $clock_delay_buffer -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_port_trim_$round -net_name clock_port_trim_${round}_net
    incr count [llength $pins]
  }
  puts [format "clock: trim round %d, %d port registers on %d leaves over %.1f ps early of the mean %.1f ps" \
    $round $count [dict size $early] $clock_port_window_ps $mean]
}
set late [llength [lmap pin $port_pins {expr {[get_property $pin arrival_max_rise] > $mean + $clock_port_window_ps ? $pin : [continue]}}]]
puts [format "clock: port registers trimmed, %d of %d over %.1f ps late of the mean %.1f ps" $late [llength $port_pins] $clock_port_window_ps $mean]
