source flow/lib/common.tcl
source flow/lib/checks.tcl

# One flow check against a database broken in one place. The run fails unless the check refuses it.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}

switch $::env(CHECK_CASE) {
  supply_open {
    set check check_supply_connections
    set inst [lindex [$block getInsts] 100]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
  }
  macro_unfixed {
    set check check_legal
    $macro setPlacementStatus PLACED
  }
  macro_outside {
    set check check_legal
    $macro setPlacementStatus PLACED
    $macro setLocation 0 0
    $macro setPlacementStatus FIRM
  }
  default {
    error "test: unknown case $::env(CHECK_CASE)"
  }
}

if {![catch {$check} message]} {
  error "test: $check passed the $::env(CHECK_CASE) database"
}
puts "test: $check refused the $::env(CHECK_CASE) database: $message"
