# Settings and steps of the top's placement alone (flow/place.tcl sources this file after the port
# buffers and before global placement).

# LONG MACRO-TO-PORT NETS
# Engines 2 and 3 drive their scan outputs from pins at x 440 um on the band's edges, and their ports
# are on the west edge, so each net runs about 490 um through the spine band. Placement and its repair
# left buffers up to 156 um apart on them, with slews of 297 ps, and test_so[22..27] missed their
# output budget in func by up to 128.3 ps at the global route stage (run T7c, R23). Each such net now
# gets a chain of repeaters at fixed places along the band before global placement, one row for each
# net, and the repair leaves them alone. In probes on T7c's global route (R24), test_so[26] with
# BUFx12f at 58 um missed by 33.6 ps; with the first one 8 um from the engine pin, which takes the
# engine's output off the long wire (15 ps), and the rest 80 um apart, by 31.7 ps. Segments east of
# x 200 um took 47 to 66 ps and those west of it 34 ps, as the router put them on lower layers there.
set long_port_min_um 300.0
set long_port_cell BUFx12f_ASAP7_75t_SL
set long_port_first_um 8.0
set long_port_pitch_um 80.0
# Rows in the middle of the spine band (y 121.5 to 150.66 um), one for each net.
set long_port_lane_y {132.0 146.0}

# The driver of a port's net, through the port buffer that buffer_ports put in front of it.
proc port_source {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
        set driver [[$iterm getNet] getFirstOutput]
        return [list $driver $load]
      }
    }
  }
  return [list $driver [lindex [$net getITerms] 0]]
}

# A free place of a cell's width in the row at y, at or east of x, clear of every fixed cell and
# fence. Returns the x in DBU.
proc free_site_x {occupied x y width site regions} {
  set x [expr {int(ceil(double($x) / $site) * $site)}]
  while 1 {
    set clash 0
    foreach box $regions {
      lassign $box x0 y0 x1 y1
      if {$y >= $y0 && $y < $y1 && $x + $width > $x0 && $x < $x1} {
        set x [expr {int(ceil(double($x1) / $site) * $site)}]
        set clash 1
      }
    }
    if {[dict exists $occupied $y]} {
      foreach span [dict get $occupied $y] {
        lassign $span x0 x1
        if {$x + $width > $x0 && $x < $x1} {
          set x [expr {int(ceil(double($x1) / $site) * $site)}]
          set clash 1
        }
      }
    }
    if {!$clash} {
      return $x
    }
  }
}

proc repeat_long_port_nets {} {
  global long_port_min_um long_port_cell long_port_first_um long_port_pitch_um long_port_lane_y
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $long_port_cell]
  set width [$master getWidth]
  set site [[lindex [$block getRows] 0] getSpacing]
  set rows [dict create]
  foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] [$row getOrient]
  }
  set regions {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set supply [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [$net isSpecial]} {
      dict set supply [$net getSigType] $net
    }
  }
  if {[dict size $supply] != 2} {
    error "place: no single supply and ground net for the repeaters"
  }
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set lane [ord::microns_to_dbu [lindex $long_port_lane_y 0]]
  set lane_end [ord::microns_to_dbu [lindex $long_port_lane_y 1]]
  set chains 0
  set repeaters 0
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    lassign [port_source $bterm] driver load
    if {$driver eq "" || $driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} continue
    lassign [$driver getAvgXY] found px py
    set port [$bterm getBBox]
    set length [ord::dbu_to_microns [expr {abs($px - [$port xMin]) + abs($py - [$port yMin])}]]
    if {$length < $long_port_min_um} continue
    if {$lane > $lane_end} {
      error "place: no lane left for the repeaters of [$bterm getName]"
    }
    while {![dict exists $rows $lane]} {
      incr lane
    }
    # Repeaters from the driver toward the port, at the first distance and then at the pitch, while
    # more than a quarter of a pitch remains before the port.
    set step [expr {$px > [$port xMin] ? -1 : 1}]
    set xs {}
    set x [expr {$px + $step * [ord::microns_to_dbu $long_port_first_um]}]
    while {([$port xMin] - $x) * $step > [ord::microns_to_dbu $long_port_pitch_um] / 4} {
      lappend xs $x
      set x [expr {$x + $step * [ord::microns_to_dbu $long_port_pitch_um]}]
    }
    set net [$driver getNet]
    set index 0
    foreach x $xs {
      # A place inside a fence moves to the fence's nearer side.
      foreach box $regions {
        lassign $box x0 y0 x1 y1
        if {$lane >= $y0 && $lane < $y1 && $x + $width / 2 > $x0 && $x - $width / 2 < $x1} {
          set x [expr {$x - $x0 < $x1 - $x ? $x0 - $width : $x1 + $width / 2}]
        }
      }
      set x [free_site_x $occupied [expr {$x - $width / 2}] $lane $width $site $regions]
      set name "long_port_[string map {[ _ ] {}} [$bterm getName]]_$index"
      set inst [odb::dbInst_create $block $master $name]
      set out_net [odb::dbNet_create $block ${name}_net]
      $out_net setSigType SIGNAL
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
          # global_connect skips a cell that is marked do-not-touch (ODB-0383), so its supply pins
          # join the rails here.
          $iterm connect [dict get $supply $type]
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $out_net
        }
      }
      $load disconnect
      $load connect $out_net
      $inst setOrient [dict get $rows $lane]
      $inst setLocation $x $lane
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      dict lappend occupied $lane [list $x [expr {$x + $width}]]
      set net $out_net
      incr index
      incr repeaters
    }
    incr chains
    set lane [expr {$lane + [ord::microns_to_dbu 0.27]}]
  }
  puts "place: $repeaters repeaters on $chains nets from a macro pin to a port over $long_port_min_um um"
  return $repeaters
}

repeat_long_port_nets
