# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows. M5 straps cross the macros and M6 straps cross everything; the M6 straps
# are the engine's supply pins, where the top's M7 straps land.
set m5_offset [expr {$m5_strap_first_x - $core_margin}]
set m6_offset [expr {$m6_strap_first_y - $core_margin}]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The macros' rails are M4 across their whole width: the M5 straps above drop onto them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
