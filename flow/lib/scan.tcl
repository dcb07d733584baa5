# SCAN REPLACEMENT
# OpenROAD's scan_replace fails on ASAP7, and swapMaster refuses masters with more pins, so every
# DFFHQN is rebuilt as the SDFH of the same drive and Vt. Both have only QN, so each chain inverts.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_replace_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }

  # test_se also enables every clock gate
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect $enable
    incr gates
  }
  return [list $swapped $gates]
}

# SCAN STITCHING
# Flops are dealt into equal horizontal bands by y. Each chain runs east along the lower half of its
# band and back west along the upper half, so both of its ends lie at the west, next to the scan pins.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  return $flops
}

proc chain_order {flops chain_count} {
  set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    lappend chains [concat $outward $inward]
  }
  return $chains
}

# Remove a net left with a driver and nothing to drive, and the buffer or tie cell on it.
proc drop_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# Each chain opens with a flop near its scan input pin and closes with one near its scan output pin,
# taken from all flops before the rest are dealt into bands. A band's west end can lie far from the
# pins: in the fenced engine the last flop of a band stood in the centre column or low in a channel,
# up to 100 um from its scan output, and the top's func mode times that output (run record R12, -94 ps
# at global route).
proc take_nearest {flops_name port} {
  upvar $flops_name flops
  lassign [[[ord::get_db_block] findBTerm $port] getFirstPinLocation] found px py
  set best 0
  set best_distance ""
  set index 0
  foreach entry $flops {
    lassign $entry inst x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set entry [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  return $entry
}

proc scan_stitch {chain_count first_port map_file port_buffer} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $port_buffer]
  set flops [scan_flops]
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [expr {$first_port + $chain}]
    lappend tails [take_nearest flops "test_so\[$port\]"]
    lappend heads [take_nearest flops "test_si\[$port\]"]
  }
  set chains [chain_order $flops $chain_count]
  set map [open $map_file w]
  puts $map "# chain scan_in scan_out length; then position, flop (each flop inverts: QN = !SI)"
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [expr {$first_port + $chain}]
    set scan_in "test_si\[$port\]"
    set scan_out "test_so\[$port\]"
    set flops [concat [list [lindex $heads $chain]] [lindex $chains $chain] [list [lindex $tails $chain]]]
    lappend lengths [llength $flops]
    puts $map "chain $chain $scan_in $scan_out [llength $flops]"

    set previous [port_net $scan_in]
    set position 0
    foreach entry $flops {
      set inst [lindex $entry 0]
      set scan_pin [$inst findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_${chain}_$position"]
        $output connect $previous
      }
      puts $map "  $position [$inst getName]"
      incr position
    }

    # The scan output port was tied low in the RTL: it now takes the last flop's net.
    set out_term [$block findBTerm $scan_out]
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
      $out_term disconnect
      drop_dead_net $old_net
    }
    # The port is stitched after buffer_ports, so it gets its buffer here, at the port.
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $out_term connect $out_net
    lassign [$out_term getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  close $map
  return $lengths
}
