# MODE
# Sign-off sets SIGNOFF_MODE to func, bist or shift. The flow leaves it unset and times the union of
# func and bist at speed, with test_se and the collar selects free, so that shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func bist shift}} {
  error "lzc_engine.sdc: unknown mode $mode"
}

# CLOCK
set period [expr {$mode eq "shift" ? 10000.0 : 1000.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# TEST MODE
# The collar select registers drive the memory input muxes. The selects change only while every macro has
# been idle for two cycles and stays idle for two more (an RTL assertion checks this), so the select to
# macro paths are never exercised at speed. Holding the registers' outputs untimes exactly those paths, and
# picks the side of the mux that each mode uses. QN carries the inverse of the stored select.
set collar_select_regs [get_cells {u_history/*/sel_q_reg u_hash_banks/*/sel_q_reg}]
if {[llength $collar_select_regs] != 16} {
  error "lzc_engine.sdc: found [llength $collar_select_regs] collar select registers, not 16"
}
set collar_selects [get_pins -of_objects $collar_select_regs -filter "direction == output"]
if {$mode eq "func"} {
  # Functional side of every collar mux: stored select 0.
  set_case_analysis 1 $collar_selects
}
if {$mode eq "bist"} {
  # BIST side of every collar mux: stored select 1.
  set_case_analysis 0 $collar_selects
}
if {$mode in {func bist}} {
  # Scan enable is low in functional operation and in memory BIST.
  set_case_analysis 0 [get_ports test_se]
}
if {$mode eq "shift"} {
  # Scan enable is high for the whole of scan shift.
  set_case_analysis 1 [get_ports test_se]
}

set timing_model [expr {[info exists ::timing_model] && $::timing_model}]
if {$mode eq "flow" && !$timing_model} {
  # test_se is constant in func and bist and moves only in shift, where the clock runs at 10 ns. The flow
  # gives its paths ten cycles, so the enable tree is sized for shift and not for 1 GHz.
  set_multicycle_path 10 -setup -from [get_ports test_se]
  set_multicycle_path 9 -hold -from [get_ports test_se]
}

# ELECTRICAL
# The engine's timing views are written without input drivers, because write_timing_model would
# count the driver into every arc and the top adds its own.
if {!$timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers, so the top's registers beside the engine
# pins and the engine's own port registers share each cycle whatever the insertion delay.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set token_ready [get_ports tok_ready]
set word_side {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "tok_ready"} {
    lappend word_side $port
  }
}
set outputs [all_outputs]
if {$mode eq "shift"} {
  set scan_budget [expr {0.4 * $period}]
  set_input_delay {*}$outside -max $scan_budget [concat $word_side $token_ready]
  set_input_delay {*}$outside -min 0 [concat $word_side $token_ready]
  set_output_delay {*}$outside -max $scan_budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
} else {
  set_input_delay {*}$outside -max 500 $word_side
  set_input_delay {*}$outside -min 0 $word_side
  set_input_delay {*}$outside -max 400 $token_ready
  set_input_delay {*}$outside -min 0 $token_ready
  set_output_delay {*}$outside -max 500 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
