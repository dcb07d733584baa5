source flow/lib/common.tcl
source flow/lib/scan.tcl

load_stage pdn
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# SYNTHESIS BUFFERS
# ABC buffers every wide fanout in chains of BUFx2 that cost up to 300 ps on the worst paths. Placement
# buffers again from real positions. No clock tree exists yet, so every buffer may go.
remove_buffers

# PORT BUFFERS
# Every port that switches gets its own buffer, so the outside sees one known load and drive.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_vt

# GLOBAL PLACEMENT
# The placer reads the router's layer adjustments to inflate cells where routing would overflow.
foreach {layers adjustment} [routing_adjustments] {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_placement -routability_driven -timing_driven -density $place_density -pad_left 1 -pad_right 1

# CELLS AT MACRO PINS
# Every cell on a macro's signal net is moved to the channel that the macro's pins face. The placer
# counts a net over a macro as a straight wire, so it had left the innermost collars on the far side of
# their own macro, and global routing then took their nets around the macro row.
if {[info exists pin_side_masters]} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $pin_side_masters} continue
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set reach [ord::microns_to_dbu $pin_side_reach]
    set target_x [expr {$pins_east ? [$box xMax] + $reach : [$box xMin] - $reach}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $macro_clock_pins} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > $pin_side_fanout} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[[$cell getMaster] isBlock] || [$cell isFixed]} continue
        lassign [$cell getLocation] x y
        set outside [expr {$pins_east ? ($x < [$box xMax] || $x > $target_x + $reach) : ($x > [$box xMin] || $x < $target_x - $reach)}]
        if {$outside} {
          $cell setLocation $target_x $pin_y
          incr moved
        }
      }
    }
  }
  puts "placement: $moved cells moved to their macro's pin channel"
}

# SCAN CHAINS
set lengths [scan_stitch $chain_count $chain_first_port $level_dir/scan_chains.map BUFx2_ASAP7_75t_$primary_vt]
puts "scan: chains of [join $lengths {, }] flops"

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
write_stage_report place_legal

# SETUP REPAIR
# Setup is repaired at SS. Hold waits for the clock tree.
repair_timing -setup -setup_margin $setup_margin_ps -max_passes $repair_passes -max_utilization [expr {100 * $max_utilization}]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

global_connect
write_stage place
write_stage_report place
set report [open $level_dir/place.rpt a]
puts $report "scan_chains        [join $lengths { }]"
close $report

# PATHS AND PICTURE
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end > $level_dir/place_setup_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} > $level_dir/place_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $level_dir/place_hold_ends.rpt
save_image -width 1600 -display_option {{Nets/*} false} -display_option {{Instances/*} true} \
  -display_option {{Instances/Physical/*} false} -display_option {{Misc/Detailed view} true} $level_dir/place.png
