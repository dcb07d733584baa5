# FLOW CHECKS
# Each stops the run with an error, so make fails on it.

# Every supply pin of every instance must be on VDD or VSS.
proc check_supply_connections {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "check: [llength $open] supply pins not on their rail, first [lrange $open 0 9]"
  }
  puts "check: every supply pin is on its rail"
}

# No timing endpoint may be left without a constraint.
proc check_constrained {} {
  with_output_to_variable text { check_setup -unconstrained_endpoints }
  if {[regexp {There (are|is) (\d+) unconstrained endpoint} $text -> verb count]} {
    error "check: $count unconstrained endpoints"
  }
  puts "check: no unconstrained endpoint"
}

# Placement must be legal, macros included.
proc check_legal {} {
  check_placement -verbose
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "check: macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "check: macro [$inst getName] lies outside the core"
    }
  }
  puts "check: placement legal, every macro fixed inside the core"
}
