source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/detours.tcl

# Global placement with electrical repair and no timing repair, for quick checks of constraints and floorplan.
load_stage pdn
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_vt
fence_new_cells 0
global_placement -density $place_density -pad_left 1 -pad_right 1
set lengths [scan_stitch $chain_count $chain_first_port $level_dir/gpl_chains.map BUFx2_ASAP7_75t_$primary_vt]
estimate_parasitics -placement
repair_design
fence_new_cells
legalize

# New buffers and repair cells join the rails by the grid's connection rules.
global_connect

# CHECKS
check_legal
check_supply_connections
estimate_parasitics -placement
check_constrained

write_stage gpl
write_stage_report gpl
