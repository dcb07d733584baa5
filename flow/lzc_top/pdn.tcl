# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps serve the top's own cells in the columns and the spine band, and M7 straps
# reach them from above. M8 runs across the whole die in narrow straps at the smallest spacing, since
# it carries each engine's current sideways from the bumps to the engine's middle. M9 runs under the
# bump columns.
set m5_offset [expr {$m5_strap_first_x - $core_margin}]
set m6_offset [expr {$m6_strap_first_y - $core_margin}]
set m7_offset [expr {$m7_strap_first_x - $core_margin}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] \
  -pitch $m8_strap_pitch -offset [expr {$m8_strap_first_y - $core_margin}]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}] \
  -pitch $m9_strap_pitch -offset [expr {$m9_strap_first_x - $core_margin}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants 45 nm between V6 cuts and more between V8 cuts than pdngen's default arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ENGINE GRID
# The engines' supply pins are their M6 straps, and the IR check draws each engine's current at the
# middle of every one of them. Over each engine M7 therefore takes a column of straps a pair pitch
# apart around its middle, so that a VDD and a VSS strap each stand within a third of a um of it, and
# straps every M7 strap pitch across the rest of it in the same phase. The engine grid replaces the
# core grid's M7 over the engine.
set engine_master [[ord::get_db] findMaster lzc_engine]
set engine_middle [expr {[ord::dbu_to_microns [$engine_master getWidth]] / 2}]
set m7_pair [expr {2 * ($m7_strap_width + $m7_column_spacing)}]
set column_offset [expr {$engine_middle - $m7_pair / 4 - ($m7_column_straps / 2) * $m7_pair}]
define_pdn_grid -name engines -voltage_domains CORE -macro -cells lzc_engine -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid engines -layer M7 -width $m7_strap_width -spacing $m7_column_spacing -pitch $m7_pair \
  -offset $column_offset -number_of_straps $m7_column_straps
add_pdn_stripe -grid engines -layer M7 -width $m7_strap_width -spacing $m7_column_spacing -pitch $m7_strap_pitch \
  -offset [expr {fmod($column_offset, $m7_strap_pitch) + $m7_strap_pitch}]
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid engines -layers {M7 M8}

pdngen
