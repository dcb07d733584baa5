# usage: tclsh tests/cases/dft/bist_fail_reset_tied.tcl TOP_NETLIST OUTPUT
# The gate that resets the test_bist_fail flop sees the spine reset tied off: its reset input is tied
# to the value that the reset net has outside reset. The gate is the first in the flop's fan-in cone,
# nearest the flop first, that takes a net of the reset tree.
lassign $argv input output
set channel [open $input r]
set text [read $channel]
close $channel

# CELLS
set name_pattern {\\\S+ |[A-Za-z_]\w*}
set pin_pattern "\\.(\\w+)\\s*\\(\\s*($name_pattern|\[^()\\s\]+)\\s*\\)"
set connection_pattern "\\.\\w+\\s*\\(\\s*(?:$name_pattern|\[^()\\s\]+)\\s*\\)"
set cell_pattern "(\\w+_ASAP7_75t_\[A-Z\]+)\\s+($name_pattern)\\s*\\(((?:\\s*$connection_pattern\\s*,?)*)\\s*\\)\\s*;"
set types [dict create]
set pins [dict create]
set spans [dict create]
set driver [dict create]
set loads [dict create]
foreach {span type name connections} [regexp -all -inline -indices $cell_pattern $text] {
  set type [string range $text {*}$type]
  set name [string trim [string range $text {*}$name]]
  dict set types $name $type
  dict set spans $name $span
  foreach {all pin net} [regexp -all -inline $pin_pattern [string range $text {*}$connections]] {
    set net [string trim $net]
    dict set pins $name $pin $net
    if {$pin in {Y QN Q GCLK H L CON SN}} {
      dict set driver $net $name
    } else {
      dict lappend loads $net [list $name $pin]
    }
  }
}
puts "bist_fail_reset_tied: [dict size $types] cells"

proc is_buffer {name} {
  global types
  return [regexp {^(BUF|HB|INV)} [dict get $types $name]]
}

proc is_flop {name} {
  global types
  return [regexp {^(DFF|SDF)} [dict get $types $name]]
}

# Follow buffers and inverters back from a net to the first other cell.
proc source_cell {net} {
  global driver pins
  while {[dict exists $driver $net]} {
    set name [dict get $driver $net]
    if {![is_buffer $name]} {
      return $name
    }
    set net [dict get $pins $name A]
  }
  return ""
}

# Levels in reset of a net and of every net that buffers and inverters copy it to.
proc tree_levels {net value} {
  global loads pins types
  set level [dict create $net $value]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {![dict exists $loads $net]} continue
    foreach load [dict get $loads $net] {
      lassign $load name pin
      if {![is_buffer $name]} continue
      set out [dict get $pins $name Y]
      if {[dict exists $level $out]} continue
      set value [dict get $level $net]
      if {[string match INV* [dict get $types $name]]} {
        set value [expr {1 - $value}]
      }
      dict set level $out $value
      lappend pending $out
    }
  }
  return $level
}

# RESET TREE
# The pin register samples rst_n, so its QN is 1 in reset.
set pin_register ""
dict for {net value} [tree_levels rst_n 0] {
  if {$value != 0 || ![dict exists $loads $net]} continue
  foreach load [dict get $loads $net] {
    lassign $load name pin
    if {[is_flop $name] && $pin eq "D"} {
      set pin_register $name
    }
  }
}
if {$pin_register eq ""} {
  puts "bist_fail_reset_tied: no flop samples rst_n"
  exit 1
}
set level [tree_levels [dict get $pins $pin_register QN] 1]

# RESET GATE OF THE FLAG
set flag [source_cell test_bist_fail]
if {$flag eq "" || ![is_flop $flag]} {
  puts "bist_fail_reset_tied: test_bist_fail is not driven by a flop"
  exit 1
}
# The reset reaches the flag's D through a few gates: the first gate of its fan-in cone, nearest the
# flop first, with an input on the reset tree takes the tie.
set reset_pin ""
set gate ""
set pending [list [dict get $pins $flag D]]
set visited [dict create]
for {set depth 0} {$depth < 6 && $reset_pin eq "" && [llength $pending]} {incr depth} {
  set next {}
  foreach net $pending {
    set cell [source_cell $net]
    if {$cell eq "" || [dict exists $visited $cell] || [is_flop $cell]} continue
    dict set visited $cell 1
    dict for {pin input} [dict get $pins $cell] {
      if {$pin in {Y QN Q CON SN}} continue
      if {[dict exists $level $input]} {
        set gate $cell
        set reset_pin $pin
        set tie [expr {1 - [dict get $level $input]}]
        break
      }
      lappend next $input
    }
    if {$reset_pin ne ""} break
  }
  set pending $next
}
if {$reset_pin eq ""} {
  puts "bist_fail_reset_tied: no gate within six of $flag takes a net of the reset tree from $pin_register"
  exit 1
}
puts "bist_fail_reset_tied: $flag, $gate ([dict get $types $gate]) pin $reset_pin tied to $tie"

# EDIT
lassign [dict get $spans $gate] first last
set cell [string range $text $first $last]
set net [dict get $pins $gate $reset_pin]
regsub "\\.$reset_pin\\s*\\(\\s*[regsub -all {\W} $net {\\&}]\\s*\\)" $cell ".$reset_pin\(1'b$tie\)" edited
if {$edited eq $cell} {
  puts "bist_fail_reset_tied: pin $reset_pin of $gate was not rewritten"
  exit 1
}
set channel [open $output w]
puts -nonewline $channel [string replace $text $first $last $edited]
close $channel
