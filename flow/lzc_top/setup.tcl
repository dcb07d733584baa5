# DESIGN
set design lzc_top
set sdc_file constraints/lzc_top.sdc

# SYNTHESIS
set blackbox_modules {lzc_engine}
set synth_macro_libs {}
set keep_hierarchy 0
set keep_min_cost 0
set clock_gate_min_flops 4
# The input stage's and the output stages' registers, whose enables come from s_axis_tvalid and
# m_tok*_ready within the cycle, stay ungated (flow/synth.tcl).
set clock_gate_skip {beat_* *u_input_buffer.skid_data* m_tok*_data* *u_output_stage.skid_data*}
set synth_period_ps 1000

# FLOORPLAN
# Columns and band are the plan's: at least 20 um of west column for the input pins and dealer, at
# least 10 um of east column for the token registers, and a 30 um spine band between the two rows of
# engines. The outline is 3:1, and the columns share whatever width the engines leave.
set aspect_ratio 3.0
set west_column 20.0
set east_column 10.0
set spine_band 30.0
set max_channel 10.0
set core_margin 0.54
set engine_slots {
  u_engine0 {south west R0}
  u_engine1 {north west MX}
  u_engine2 {south east R0}
  u_engine3 {north east MX}
}
set macro_halo 1.0
set min_routing_layer M2
set max_routing_layer M7
set pin_layer M4
set clock_port clk
set pin_groups {
  west {rst_n s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser s_axis_tdest* s_axis_tkeep* s_axis_tdata* test_se test_si* test_so* test_bist_done test_bist_fail}
  east {m_tok2_* m_tok0_* m_tok1_* m_tok3_*}
}

# POWER
# Bumps of 16 um stand on a 40 um grid for each rail, VDD and VSS 20 um apart in both directions
# (scripts/bump_sources.tcl). The straps above M6 are sized in the plan, section Power grid.
set supply_pins 0
set bump_pitch 40.0
set bump_size 16.0
set bump_offset 20.0
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.688
set m5_strap_first_x 1.740
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.376
set m6_strap_first_y 1.808
set m7_strap_width 0.544
set m7_strap_spacing 0.416
set m7_strap_pitch 10.24
set m7_strap_first_x 2.016
set m7_column_spacing 0.096
set m7_column_straps 12
set m8_strap_width 0.496
set m8_strap_pitch 1.072
set m8_strap_first_y 0.536
set m9_strap_width 2.0
set m9_strap_pitch 6.0
set m9_strap_first_x 2.0

# SCAN
set chain_count 6
set chain_first_port 0

# PLACEMENT
set place_density 0.60
set setup_margin_ps 20
set repair_passes 10
# The engines are counted as placed area and already fill about 85% of the core.
set max_utilization 0.92
# The token stage fences span the band between the engine rows, so a cell pushed out of one leaves
# sideways, and a cell over a north engine is left to the legalizer (flow/lib/detours.tcl).
set fence_band_exits 1

# CLOCK TREE
# The register tree is built by the tree builder. The trunk to the engines' clk pins is the top's own
# (flow/lzc_top/clock.tcl), with a buffer every trunk step along the middle of the spine band.
set clock_tree_script flow/lzc_top/clock.tcl
set clock_root_buffer BUFx12_ASAP7_75t_$primary_vt
set clock_buffers [list BUFx12_ASAP7_75t_$primary_vt]
set clock_trunk_buffer BUFx12_ASAP7_75t_$primary_vt
set clock_delay_buffer BUFx2_ASAP7_75t_$primary_vt
set clock_trunk_step 80.0
set clock_tap_offset 3.0
set clock_balance_tolerance_ps 6.0
# A delay buffer adds 17 to 20 ps at SS in a chain; the first in front of a leaf on a long wire can add
# nothing or 10 ps (run T3, R18). Rounds take no step below this floor when they size the next chain.
set clock_delay_step_floor_ps 18.0
set clock_leaf_span 40.0
# Free registers on these ports get leaves of their own near the pins, and every register on them is
# trimmed to within the window of the registers' mean arrival (sign-off allows 50 ps).
set clock_port_inputs {rst_n s_axis_* m_tok*_ready}
set clock_port_outputs {s_axis_tready m_tok*}
set clock_port_window_ps 20.0
set clock_port_branch 1
set clock_wire_layer M5
# The tree is sized and balanced on M5's resistance, so its wires are routed on M5 to M7 alone, as in
# the engine, where wires on M3 and M4 made the routed tree up to 49 ps later than its estimate (R22).
set clock_min_layer M5
set cts_setup_margin_ps 10
# The engine's views are written before its final database exists, and its routed tree can come out
# later than the view said, so hold is repaired with more margin than in the engine.
set hold_margin_ps 10
# Most hold repairs are scan hops between registers of different clock gates, about 2,200 after the tree.
set hold_buffer_percent 50

# ROUTING
# M2 is left to the cells' pins and short hops, so the band's long wires go to M4 and M6. At a flat
# 0.25, M2 carried 45% of the wire and most of the first detailed-route pass's markers (run record R10).
set routing_adjustment {M2 0.6 M3 0.25 M4-M7 0.15}
set antenna_iterations 3
# Each Vt's rows take their own filler, so the filler list covers all three.
set fill_cells [concat {*}[lmap vt $vt_tags {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# ECO
# Repair after detailed routing aims under the limits by a margin, since the rerouted nets' wires
# differ from the estimate that repair sizes them with.
set eco_rounds 3
set eco_slew_margin_pct 10
set eco_cap_margin_pct 10
# Setup and hold are repaired in the rounds too, on the extracted wires and the final engine views.
set eco_timing 1

# VIEWS
set extra_lefs [list $::env(ENGINE_DIR)/lzc_engine.lef]
set extra_libs [dict create slow [list $::env(ENGINE_DIR)/lzc_engine_SS.lib] fast [list $::env(ENGINE_DIR)/lzc_engine_FF.lib]]
set view_stage final
set view_libs [dict create SS [list $::env(ENGINE_DIR)/lzc_engine_SS.lib] TT [list $::env(ENGINE_DIR)/lzc_engine_TT.lib] FF [list $::env(ENGINE_DIR)/lzc_engine_FF.lib]]
