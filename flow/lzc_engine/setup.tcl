# DESIGN
set design lzc_engine
set sdc_file constraints/lzc_engine.sdc

# SYNTHESIS
set blackbox_modules {}
set synth_macro_libs {}
set keep_hierarchy 1
set keep_min_cost 0
set clock_gate_min_flops 4
set synth_period_ps 1000

# FLOORPLAN
set target_utilization 0.52
set placement_growth 1.12
set die_width auto
# The die_area_um2 goal of the sign-off limits.
set die_area_limit 46600.0
# The height makes the top 3:1 with the width that the cell area gives (the plan, section Budgets).
set die_height 121.50
set core_margin 0.54
set macro_channel 9.72
set min_routing_layer M2
set max_routing_layer M6
set pin_layer M5
set pin_edge north
# The BIST fail bits come from collars at both ends of the macro row, so they leave in the middle:
# from the west end, bank 3's fail register was 370 um from its pin, 21 ps over the port budget.
set pin_groups {
  west {rst_n word_valid word_ready word_last word_cfg word_bytes* word_data* bist_sel bist_op_* bist_clear bist_end test_se test_si* test_so*}
  middle {clk bist_fail*}
  east {tok_ready tok_valid tok_data*}
}
set macro_halo 1.0
set macro_clock_pins {clk rclk wclk}

# POWER
set supply_pins 1
# Strap centres sit on M5 and M6 tracks (0.012 + 0.048 n and 0.016 + 0.064 n from the die origin), the
# pitches are whole numbers of tracks, and each pair's second strap is a whole number of tracks from its first.
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.688
set m5_strap_first_x 1.740
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.376
set m6_strap_first_y 1.808

# SCAN
set chain_count 8
set chain_first_port 0

# PLACEMENT
set place_timing_driven 1
# At 0.60 the cells stood densest where the macros' wires leave the channels and come down from M6,
# and the detailed router left half of its markers there (R16). At 0.54 those bins hold a fifth to a
# half less cell area (run P1, R16), and the global route converges with no overflow (R17).
set place_density 0.54
set setup_margin_ps 20
set repair_passes 10
set max_utilization 0.70

# CLOCK TREE
set clock_port clk
set clock_root_buffer BUFx12_ASAP7_75t_$primary_vt
set clock_buffers [list BUFx12_ASAP7_75t_$primary_vt]
set clock_delay_buffer BUFx2_ASAP7_75t_$primary_vt
set clock_balance_tolerance_ps 6.0
set clock_wire_layer M5
# The tree is sized and balanced on M5's resistance, so its wires are routed on M5 and M6 alone. With
# M4 allowed, the global route put the east tree buffers' wires on M3 and M4 (clknet_3_4_0_clk_regs:
# 59 um of M3 in the channel between hash banks 2 and 3; clknet_1_1_1_clk_regs: 124 um of M4), and the
# macro clocks behind them came 42 to 49 ps later at FF than the tree stage had estimated, which took
# hash banks 2 and 3 to -43 ps of hold (probe on P1g, R22).
set clock_min_layer M5
set cts_setup_margin_ps 10
set hold_margin_ps 5

# ROUTING
set grt_repair_rounds 2
# The macro row is a wall 84 um high that only M6 crosses, and about 1,500 nets cross each group's
# inner edge, so M4 to M6 keep all of their tracks for global routing and M3 most of its own. At 0.25
# on M2 and M3 and 0.10 above, the channels' mouths overflowed on M3 and M5 (run record R11).
set routing_adjustment {M2 0.25 M3 0.15 M4-M6 0.0}
set antenna_iterations 3
set fill_cells [list FILLER_ASAP7_75t_$primary_vt FILLERxp5_ASAP7_75t_$primary_vt]

# ECO
# Repair after detailed routing aims under the limits by a margin, since the rerouted nets' wires
# differ from the estimate that repair sizes them with. Setup and hold are repaired in the rounds too.
# A round reads the database, repairs, and routes step by step: on the engine the route's first step
# alone builds every tile (about 35 minutes at 40 GB), and marker repair steps take 20 to 25 minutes
# each and gained little after the third (R19). One round runs until the first has been judged by
# sign-off, with five route steps.
set eco_rounds 1
set eco_route_steps 5
set eco_slew_margin_pct 10
set eco_cap_margin_pct 10
set eco_timing 1
# Sign-off holds register clock pins to 60 ps of slew at TT. The flow times only SS and FF, and a pin
# at SS is slower than at TT, so the ECO gives each leaf with a pin over 60 ps at SS a buffer at its far
# group (flow/lib/eco.tcl, split_slow_clock_leaves).
set eco_clock_slew_ps 60.0
set eco_clock_span_um 20.0
set eco_clock_buffer BUFx12_ASAP7_75t_$primary_vt

# VIEWS
set extra_lefs {}
set extra_libs {slow {} fast {}}
