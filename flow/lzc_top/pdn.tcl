# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps serve the top's own cells in the columns and the spine band. M7 runs across
# the whole die and reaches the engines' M6 pins. M8 and M9 follow the bumps, VDD straps under the VDD
# pads and VSS straps 20 um away under the VSS pads.
set m5_offset [expr {$m5_strap_first_x - $core_margin}]
set m6_offset [expr {$m6_strap_first_y - $core_margin}]
set m7_offset [expr {$m7_strap_first_x - $core_margin}]
set bump_strap_spacing [expr {$bump_offset - $m9_strap_width}]
set m8_offset [expr {$bump_offset - $core_margin}]
set m9_offset [expr {$bump_offset - $core_margin}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $bump_strap_spacing -pitch $bump_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $bump_strap_spacing -pitch $bump_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants 45 nm between V6 cuts and more between V8 cuts than pdngen's default arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ENGINE GRID
# The engines' supply pins are their M6 straps, reached by the M7 straps above.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells lzc_engine -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
