set netlist $::env(SCAN_NETLIST)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Map names keep the database's escapes (u_pipe/data_q\[3\]_reg). Verilog takes them as escaped identifiers.
proc verilog_name {name} {
  return "\\[string map {\\ {}} $name] "
}

# Chains as {port instance length flops}, flops listed from the scan input. The instance is the
# engine's at the top and empty for the level's own chains.
proc read_map {file first_port instance} {
  set chains {}
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) test_si\[(\d+)\] test_so\[(\d+)\] (\d+)$} $line -> chain scan_in scan_out length]} {
      if {$scan_in != $chain || $scan_out != $chain} {
        fail "$file: chain $chain is listed on test_si\[$scan_in\] and test_so\[$scan_out\]"
      }
      lappend chains [list [expr {$first_port + $chain}] $instance $length {}]
    } elseif {[regexp {^\s+(\d+) (\S+)$} $line -> position name]} {
      set index [expr {[llength $chains] - 1}]
      set entry [lindex $chains $index]
      if {$position != [llength [lindex $entry 3]]} {
        fail "$file: position $position is out of order"
      }
      lset chains $index 3 [concat [lindex $entry 3] [list $name]]
    }
  }
  close $channel
  foreach entry $chains {
    lassign $entry port instance length flops
    if {[llength $flops] != $length} {
      fail "$file: chain on test_si\[$port\] lists [llength $flops] flops, its header says $length"
    }
  }
  return $chains
}

# DATABASE AND MAP
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set level [$block getName]

set chains {}
if {[info exists ::env(SCAN_MAP)]} {
  set chains [read_map $::env(SCAN_MAP) 0 ""]
}

# MAP AGAINST THE DATABASE
set listed [dict create]
foreach entry $chains {
  foreach name [lindex $entry 3] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "map names $name, which is not in $level"
    } elseif {![string match SDFH* [[$inst getMaster] getName]]} {
      fail "map names $name, a [[$inst getMaster] getName]"
    }
    if {[dict exists $listed $name]} {
      fail "map lists $name twice"
    }
    dict set listed $name 1
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[llength $chains] && $scan_flops != [dict size $listed]} {
  fail "$level has $scan_flops scan flops, its map lists [dict size $listed]"
}

# ENGINE CHAINS AT THE TOP
# Engine e's chain j is on the top's port 6 + 8e + j.
if {[info exists ::env(SCAN_ENGINE_MAP)] && $::env(SCAN_ENGINE_MAP) ne ""} {
  set engines 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lzc_engine"} continue
    if {![regexp {(\d+)$} [$inst getName] -> engine]} {
      fail "engine instance [$inst getName] has no number"
      continue
    }
    lappend chains {*}[read_map $::env(SCAN_ENGINE_MAP) [expr {6 + 8 * $engine}] [$inst getName]]
    incr engines
  }
  if {$engines != 4} {
    fail "$level holds $engines engines"
  }
}

# TEST CASE
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
  puts "scan_shift: applying [file tail $::env(SCAN_CASE)]"
  source $::env(SCAN_CASE)
}

# NETLIST
# Tap, fill and decap cells have no signal pins and get empty modules.
write_verilog $netlist
set stubs [open [file rootname $netlist]_physical.v w]
set seen [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $seen [$master getName]] || [$master isBlock]} continue
  dict set seen [$master getName] 1
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    puts $stubs "module [$master getName]; endmodule"
  }
}
close $stubs

# CHAIN LIST FOR THE TESTBENCH
if {[info exists ::env(SCAN_BENCH)]} {
  set ports 0
  set longest 0
  foreach entry $chains {
    lassign $entry port instance length flops
    set ports [expr {max($ports, $port + 1)}]
    set longest [expr {max($longest, $length)}]
  }
  set bench [open $::env(SCAN_BENCH) w]
  puts $bench "localparam int CHAINS = [llength $chains];"
  puts $bench "localparam int PORTS = $ports;"
  puts $bench "localparam int LONGEST = $longest;"
  puts $bench "localparam int CHAIN_PORT \[CHAINS\] = '{[join [lmap entry $chains {lindex $entry 0}] {, }]};"
  puts $bench "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join [lmap entry $chains {lindex $entry 2}] {, }]};"
  puts $bench ""
  puts $bench "function automatic void check_flops(input int edges);"
  set chain 0
  foreach entry $chains {
    lassign $entry port instance length flops
    if {$instance ne ""} {
      incr chain
      continue
    }
    set position 0
    foreach name $flops {
      puts $bench "  check_flop($chain, $position, edges, dut.[verilog_name $name].QN);"
      incr position
    }
    incr chain
  }
  puts $bench "endfunction"
  close $bench
  puts "scan_shift: $level, [llength $chains] chains, longest $longest flops"
  if {[info exists engines]} {
    puts "scan_shift: the engines' flops are not read, their chains are judged at the top's ports"
  }
}

if {$failures} {
  puts "scan_shift $level: $failures failures in the map or the database"
  exit 1
}
