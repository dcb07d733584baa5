source flow/lib/common.tcl
source flow/lib/clock.tcl

set ::clock_tree_built 1
load_stage route

# NET NAMES
# A net that shares its name with an instance (the top's trunk buffers drive nets of their own name)
# stops netlist readers and splits SPEF nodes, so it is renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "final: $renamed nets renamed"

# DATABASE, DEF AND NETLISTS
# Both are written ahead of extraction, which drops the router's patches from the database.
global_connect
write_stage final
write_def $level_dir/final.def

set physical_masters {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  set signal_pins 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical_masters $master
  }
}
write_verilog -remove_cells $physical_masters $level_dir/final.v
write_verilog -include_pwr_gnd $level_dir/final_pg.v

# PARASITICS
# The kit ships one set of extraction rules, so the one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/final.spef
}

# FINAL FIGURES
write_stage_report final
write_clock_report $level_dir/final_clock.rpt
write_sdc $level_dir/final.sdc
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end > $level_dir/final_setup_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} > $level_dir/final_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $level_dir/final_hold_ends.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -format end > $level_dir/final_hold_slow_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/final_electrical.rpt
