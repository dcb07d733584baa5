yosys -import

set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
source flow/lib/kit.tcl
source flow/$level/setup.tcl
file mkdir $out

# LIBRARIES
# ABC maps to LVT and RVT only. SLVT is left to timing repair, which keeps it well under its share of the cells.
set map_libs [kit_liberty SS {LVT RVT}]
set dff_lib $lib_dir/asap7sc7p5t_SEQ_${primary_vt}VT_SS_nldm_220123.lib
foreach lib [concat $sram_libs $synth_macro_libs] {
  read_liberty -lib $lib
}
foreach lib $map_libs {
  read_liberty -lib -ignore_miss_func $lib
}

# READ
set slang_args [list --top $design -G COMPARE_BYTES=$::env(COMPARE_BYTES) --keep-hierarchy --ignore-assertions]
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Black boxes are linked to their views by name alone, so their instances keep no parameters.
foreach module $blackbox_modules {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# COARSE
synth -top $design -run :fine
if {$keep_hierarchy} {
  keep_hierarchy -min_cost $keep_min_cost
}
synth -top $design -flatten -run coarse:fine
# Kogge-Stone carry lookahead in place of the ripple adders
synth -top $design -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# Name every register after the signal that it drives.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# CLOCK GATES
# SE is tied low here and joined to test_se by the scan step, so test_se opens every gate.
# A level may leave ungated the registers whose enable comes from a port within the cycle (name
# patterns in clock_gate_skip). The tree clocks a gate ahead of its registers by the depth below it,
# and a port's path to the gate's enable loses that time: at the top, m_tok0_ready reached the gate of
# an output stage's 80 registers, clocked 221 ps before the registers' mean, and missed setup by
# 89 ps at global route (R16). Left ungated, the registers are port registers on leaves of their own.
if {[info exists clock_gate_skip]} {
  foreach pattern $clock_gate_skip {
    dffunmap -ce-only c:$pattern
  }
}
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# FLOPS
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $dff_lib {*}$dont_use_args
opt

# GATES
setundef -zero
set constraint_file $out/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$primary_vt"
puts $channel "set_load 3.898"
close $channel
set abc_args [list -script $::env(FLOW_HOME)/scripts/abc_area.script -constr $constraint_file -D $synth_period_ps]
foreach lib $map_libs {
  lappend abc_args -liberty $lib
}
abc {*}$abc_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y

# REPORT
tee -o $out/synth_check.rpt check -mapped
set stat_args {}
foreach lib [concat $map_libs $sram_libs $synth_macro_libs [list $dff_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]] {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.rpt stat -top $design {*}$stat_args
check -assert -mapped
write_verilog -noexpr -nohex -nodec $out/synth.v
