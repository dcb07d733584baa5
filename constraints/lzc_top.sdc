# MODE
# Sign-off sets SIGNOFF_MODE to func, bist or shift. The flow leaves it unset and times func at speed
# with test_se free, so that shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func bist shift}} {
  error "lzc_top.sdc: unknown mode $mode"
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

# TEST MODE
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
if {$mode ne "shift"} {
  # The scan inputs reach only SI pins, of the top's chains and through the engine ports of theirs, and
  # SI is taken only while test_se is 1, in shift at 10 ns. The engines' timing views cannot see test_se,
  # so the 500 um from the west pins to the east engines would otherwise be timed at 1 GHz.
  set_multicycle_path 10 -setup -from [get_ports test_si*]
  set_multicycle_path 9 -hold -from [get_ports test_si*]
}

# ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers, so insertion delay does not eat them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {$mode eq "shift"} {
  set scan_budget [expr {0.4 * $period}]
  set_input_delay {*}$outside -max $scan_budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $scan_budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
} else {
  # Before the tree the clock is ideal, and a port path loses nothing to the derates. With the tree, its
  # launch is the reference register's late arrival and its capture the port register's early one, and
  # the 5% derates set them a tenth of the insertion apart, which reconvergence pessimism removal does
  # not give back: 108 ps at 909 ps of insertion in run T5 (R22). Placement and its repair see the
  # budgets less that loss, so that they keep the port logic short; the tree stage on times them as
  # sign-off does.
  set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  set tree_loss [expr {$mode eq "flow" && !$built ? 100 : 0}]
  set_input_delay {*}$outside -max [expr {500 + $tree_loss}] $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max [expr {400 + $tree_loss}] $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
