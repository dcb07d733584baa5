# usage: tclsh scripts/pin_maps.tcl TOP_NETLIST ENGINE_NETLIST OUT_DIR
lassign $argv top_file engine_file out_dir
set engine_chains 8
set top_chains 6
set engine_count 4

proc refuse {reason} {
  puts "pin_maps: FAIL, $reason"
  exit 1
}

# NETLIST READER
# Reads one structural netlist as written by OpenROAD into the arrays of namespace NAME: cell of each
# instance, net of each instance pin, loads of each net, port directions, and assign statements.
proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

proc read_netlist {file name} {
  namespace eval ::$name {
    array set cell {}
    array set pin_net {}
    array set loads {}
    array set assigned {}
    array set port_direction {}
    array set port_width {}
  }
  upvar #0 ::${name}::cell cell ::${name}::pin_net pin_net ::${name}::loads loads \
    ::${name}::assigned assigned ::${name}::port_direction port_direction ::${name}::port_width port_width
  if {![file isfile $file] || [file size $file] == 0} {
    refuse "no netlist $file"
  }
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set modules 0
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^module\s+(\S+)} $statement -> module]} {
      incr modules
      set ::${name}::module $module
      continue
    }
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low port]} {
      set port_direction($port) $direction
      set port_width($port) [expr {$high eq "" ? 0 : $high - $low + 1}]
      continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
      lappend assigned([net_name $source]) [net_name $target]
      continue
    }
    if {![regexp {^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master instance body]} {
      continue
    }
    set instance [net_name $instance]
    set cell($instance) $master
    foreach {- pin expression} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      set expression [string trim $expression]
      if {[string index $expression 0] eq "\{"} {
        set bits [lmap element [split [string trim $expression "{}"] ,] {net_name $element}]
        set index [llength $bits]
        foreach net $bits {
          incr index -1
          set pin_net($instance,$pin\[$index\]) $net
          lappend loads($net) [list $instance $pin\[$index\]]
        }
      } elseif {$expression ne ""} {
        set net [net_name $expression]
        set pin_net($instance,$pin) $net
        lappend loads($net) [list $instance $pin]
      }
    }
  }
  if {$modules != 1} {
    refuse "$file holds $modules modules, not one"
  }
  puts "pin_maps: read [set ::${name}::module] from $file, [array size cell] instances"
}

# Buffers, inverters and assigns pass a scan path on. Every other load is functional logic.
proc scan_successors {name net} {
  upvar #0 ::${name}::cell cell ::${name}::pin_net pin_net ::${name}::loads loads \
    ::${name}::assigned assigned ::${name}::port_direction port_direction
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[regexp {^test_so\[(\d+)\]$} $net -> bit] && [info exists port_direction(test_so)]} {
      lappend found [list port $bit $inverted]
    }
    if {[info exists assigned($net)]} {
      foreach target $assigned($net) {
        lappend queue [list $target $inverted]
      }
    }
    if {![info exists loads($net)]} continue
    foreach load $loads($net) {
      lassign $load instance pin
      set master $cell($instance)
      if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        lappend queue [list $pin_net($instance,Y) $inverted]
      } elseif {[regexp {^INV} $master] && $pin eq "A"} {
        lappend queue [list $pin_net($instance,Y) [expr {!$inverted}]]
      } elseif {[regexp {^SDFH} $master] && $pin eq "SI"} {
        lappend found [list flop $instance $inverted]
      } elseif {$master eq "lzc_engine" && [regexp {^test_si\[(\d+)\]$} $pin -> bit]} {
        lappend found [list engine $instance $bit $inverted]
      }
    }
  }
  return $found
}

# A chain from scan input port BIT of netlist NAME, as {flops end inverted}: the flops in order from the
# scan input, and where the chain ends (port BIT, or an engine's scan input).
proc trace_chain {name bit} {
  upvar #0 ::${name}::pin_net pin_net
  set flops {}
  set inverted 0
  set net test_si\[$bit\]
  while 1 {
    set next [scan_successors $name $net]
    if {[llength $next] != 1} {
      refuse "$name chain from test_si\[$bit\] splits or stops after [llength $flops] flops, at net $net: $next"
    }
    set next [lindex $next 0]
    set kind [lindex $next 0]
    set inverted [expr {$inverted ^ [lindex $next end]}]
    if {$kind eq "flop"} {
      set flop [lindex $next 1]
      if {[llength $flops] > 100000} {
        refuse "$name chain from test_si\[$bit\] does not end"
      }
      lappend flops $flop
      # Each scan flop inverts from SI to QN.
      set inverted [expr {!$inverted}]
      set net $pin_net($flop,QN)
      continue
    }
    return [list $flops [lrange $next 0 end-1] $inverted]
  }
}

# Pin direction: the engine's from its netlist, the kit's cells and macros by pin name.
proc is_output {master pin} {
  if {$master eq "lzc_engine"} {
    regsub {\[\d+\]$} $pin "" port
    return [expr {$::engine::port_direction($port) eq "output"}]
  }
  return [regexp {^(Y|QN|Q|CON|SN|GCLK|rd_out.*)$} $pin]
}

# Registers reached from a net through any logic: the inputs of flip-flops, clock gates, macros and
# engines where the cone stops.
proc register_cone {name net} {
  upvar #0 ::${name}::cell cell ::${name}::pin_net pin_net ::${name}::loads loads ::${name}::assigned assigned
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[info exists assigned($net)]} {
      lappend queue {*}$assigned($net)
    }
    if {![info exists loads($net)]} continue
    foreach load $loads($net) {
      lassign $load instance pin
      set master $cell($instance)
      if {[is_output $master $pin]} continue
      if {[regexp {^(SDFH|DFF|ICG|fakeram|fakeregfile|lzc_engine)} $master]} {
        lappend found "$instance/$pin"
        continue
      }
      foreach output {Y CON SN} {
        if {[info exists pin_net($instance,$output)]} {
          lappend queue $pin_net($instance,$output)
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc scan_flop_count {name} {
  upvar #0 ::${name}::cell cell
  set count 0
  foreach instance [array names cell] {
    if {[string match SDFH* $cell($instance)]} {
      incr count
    }
  }
  return $count
}

# NETLISTS
read_netlist $engine_file engine
read_netlist $top_file top
if {$::engine::module ne "lzc_engine" || $::top::module ne "lzc_top"} {
  refuse "expected lzc_engine and lzc_top, read $::engine::module and $::top::module"
}
foreach {name count} [list engine $engine_chains top [expr {$top_chains + $engine_count * $engine_chains}]] {
  if {[set ::${name}::port_width(test_si)] != $count} {
    refuse "$name has [set ::${name}::port_width(test_si)] scan inputs, not $count"
  }
}

# ENGINE CHAINS
set engine_flops 0
for {set chain 0} {$chain < $engine_chains} {incr chain} {
  lassign [trace_chain engine $chain] flops end inverted
  if {$end ne [list port $chain]} {
    refuse "engine chain from test_si\[$chain\] ends at $end"
  }
  set engine_chain($chain) [list $flops $inverted]
  incr engine_flops [llength $flops]
}
if {$engine_flops != [scan_flop_count engine]} {
  refuse "engine chains hold $engine_flops flops of [scan_flop_count engine]"
}

# TOP CHAINS
# A chain either runs through the top's own flops, or enters an engine and leaves it on the engine
# chain of the same number.
set rows {}
set top_flops 0
set engine_ports [dict create]
for {set port 0} {$port < $top_chains + $engine_count * $engine_chains} {incr port} {
  lassign [trace_chain top $port] flops end inverted
  if {[lindex $end 0] eq "port"} {
    if {[lindex $end 1] != $port} {
      refuse "top chain from test_si\[$port\] ends at test_so\[[lindex $end 1]\]"
    }
    if {![llength $flops]} {
      refuse "top chain from test_si\[$port\] holds no flop"
    }
    lappend rows [list $port lzc_top "" "" [llength $flops] $inverted [lindex $flops 0] [lindex $flops end]]
    incr top_flops [llength $flops]
    continue
  }
  lassign $end - instance chain
  if {[llength $flops]} {
    refuse "top chain from test_si\[$port\] passes [llength $flops] top flops before $instance"
  }
  set engine_out $::top::pin_net($instance,test_so\[$chain\])
  set exits [scan_successors top $engine_out]
  if {$exits ne [list [list port $port 0]] && $exits ne [list [list port $port 1]]} {
    refuse "$instance test_so\[$chain\] reaches $exits, not test_so\[$port\]"
  }
  lassign $engine_chain($chain) inner inner_inverted
  set inverted [expr {$inverted ^ $inner_inverted ^ [lindex $exits 0 end]}]
  lappend rows [list $port lzc_engine $instance $chain [llength $inner] $inverted "$instance/[lindex $inner 0]" \
    "$instance/[lindex $inner end]"]
  dict incr engine_ports $instance
}
if {$top_flops != [scan_flop_count top]} {
  refuse "top chains hold $top_flops flops of [scan_flop_count top]"
}
if {[dict size $engine_ports] != $engine_count} {
  refuse "chains reach [dict size $engine_ports] engines, not $engine_count"
}

# BIST
# Each macro's collar holds the fail flop, whose output must reach exactly one bit of bist_fail. At the
# top every bit of an engine must reach the status register of that engine.
set macros {}
foreach instance [lsort [array names ::engine::cell]] {
  set master $::engine::cell($instance)
  if {![regexp {^(fakeram|fakeregfile)} $master]} continue
  if {![regexp {^(.*)/(u_rf|g_data\.u_ram|g_parity\.u_ram)/u_macro$} $instance -> collar]} {
    refuse "macro $instance is not inside a collar"
  }
  if {![info exists ::engine::pin_net($collar/fail_reg,QN)]} {
    refuse "collar $collar has no fail_reg"
  }
  lappend macros [list $instance $master $collar]
}
if {[llength $macros] != 16} {
  refuse "engine holds [llength $macros] macros, not 16"
}

# The fail flop reaches its port through buffers or inverters only.
proc fail_bit {collar} {
  upvar #0 ::engine::cell cell ::engine::pin_net pin_net ::engine::loads loads ::engine::assigned assigned
  set found {}
  set queue [list $pin_net($collar/fail_reg,QN)]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[regexp {^bist_fail\[(\d+)\]$} $net -> bit]} {
      lappend found $bit
    }
    if {[info exists assigned($net)]} {
      lappend queue {*}$assigned($net)
    }
    if {![info exists loads($net)]} continue
    foreach load $loads($net) {
      lassign $load instance pin
      if {[regexp {^(BUF|HB|INV)} $cell($instance)] && $pin eq "A"} {
        lappend queue $pin_net($instance,Y)
      }
    }
  }
  return $found
}

set bist_rows {}
set used [dict create]
foreach entry $macros {
  lassign $entry instance master collar
  set bits [fail_bit $collar]
  if {[llength $bits] != 1} {
    refuse "$collar/fail_reg reaches bist_fail bits {$bits}"
  }
  set bit [lindex $bits 0]
  if {[dict exists $used $bit]} {
    refuse "bist_fail\[$bit\] is reached from $collar and [dict get $used $bit]"
  }
  dict set used $bit $collar
  lappend bist_rows [list $bit $instance $master $collar]
}
set bist_rows [lsort -integer -index 0 $bist_rows]

set status {}
for {set engine 0} {$engine < $engine_count} {incr engine} {
  set instance u_engine$engine
  set registers {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend registers {*}[register_cone top $::top::pin_net($instance,bist_fail\[$bit\])]
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] != 1} {
    refuse "$instance bist_fail reaches [llength $registers] registers: [lrange $registers 0 3]"
  }
  dict set status $instance [lindex $registers 0]
}

# TABLES
file mkdir $out_dir
set generated "Generated by scripts/pin_maps.tcl (make handoff-maps) from the final netlists of lzc_top and lzc_engine."

proc rst_table {file intro header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach field $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set channel [open $file w]
  puts $channel $intro
  puts $channel ""
  puts $channel $rule
  puts $channel [string trimright [join [lmap column $header width $widths {format %-${width}s $column}] "  "]]
  puts $channel $rule
  foreach row $rows {
    puts $channel [string trimright [join [lmap field $row width $widths {format %-${width}s [expr {$field eq "" ? "\\-" : $field}]}] "  "]]
  }
  puts $channel $rule
  close $channel
}

proc csv_table {file header rows} {
  set channel [open $file w]
  puts $channel [join $header ,]
  foreach row $rows {
    puts $channel [join $row ,]
  }
  close $channel
}

set scan_header {chain test_si test_so level instance engine_chain length inverts first_flop last_flop}
set scan_csv {}
set scan_rst {}
foreach row $rows {
  lassign $row port level instance chain length inverted first last
  lappend scan_csv [list $port test_si\[$port\] test_so\[$port\] $level $instance $chain $length \
    [expr {$inverted ? "yes" : "no"}] $first $last]
  lappend scan_rst [list $port "``test_si\[$port\]``" "``test_so\[$port\]``" $level \
    [expr {$instance eq "" ? "" : "``$instance``"}] $chain $length [expr {$inverted ? "yes" : "no"}] \
    "``$first``" "``$last``"]
}
csv_table $out_dir/scan_chains.csv $scan_header $scan_csv
rst_table $out_dir/scan_chains.rst $generated \
  {chain "scan in" "scan out" level instance "its chain" length inverts "first flop" "last flop"} $scan_rst

set bist_header {engine bit macro master collar token_bit status_register}
set bist_csv {}
set bist_rst {}
for {set engine 0} {$engine < $engine_count} {incr engine} {
  foreach row $bist_rows {
    lassign $row bit instance master collar
    set register [file dirname [dict get $status u_engine$engine]]
    lappend bist_csv [list u_engine$engine $bit u_engine$engine/$instance $master u_engine$engine/$collar \
      m_tok${engine}_data\[$bit\] $register]
    lappend bist_rst [list "``u_engine$engine``" $bit "``$collar``" $master "``m_tok${engine}_data\[$bit\]``" \
      "``$register``"]
  }
}
csv_table $out_dir/bist_macros.csv $bist_header $bist_csv
rst_table $out_dir/bist_macros.rst $generated \
  {engine "bist_fail bit" collar macro "token bit" "status register"} $bist_rst

puts "pin_maps: [llength $rows] chains ($top_flops top flops, $engine_flops in each engine), [llength $bist_csv] macros"
puts "pin_maps: wrote $out_dir/scan_chains.csv, scan_chains.rst, bist_macros.csv and bist_macros.rst"
