yosys -import

source flow/lib/kit.tcl

# READ
# The macros stay black boxes, so that their own models from sim/macros are compiled beside the copy.
set slang_args [list --top lzc_top -G COMPARE_BYTES=$::env(COMPARE_BYTES) --keep-hierarchy --no-synthesis-define]
foreach master $sram_masters {
  lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$::env(RTL_FILES) {*}[lsort [glob sim/macros/*.sv]]
hierarchy -check -top lzc_top

# An initial value would start a flop known in simulation that starts unknown in silicon.
select -assert-none a:init

# PROCESSES
# Only proc and bwmuxmap change logic here. Its x constants are kept as they are: setundef, opt_expr
# -mux_undef and the like would turn them into zeros and hide unknowns.
yosys proc
bwmuxmap
opt_clean
select -assert-none a:init
write_verilog -noattr $::env(ELAB_OUT)
