source flow/lib/common.tcl

read_db $level_dir/floorplan.odb
source flow/$level/pdn.tcl
# The top has no supply pins of its own: bumps feed its M9 straps.
foreach net {VDD VSS} {
  if {$supply_pins} {
    check_power_grid -net $net
  } else {
    check_power_grid -net $net -dont_require_terminals
  }
}

write_stage pdn
write_stage_report pdn 0
