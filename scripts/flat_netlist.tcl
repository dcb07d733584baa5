source flow/lib/kit.tcl

set top_netlist $::env(FLAT_TOP_NETLIST)
set engine_netlist $::env(FLAT_ENGINE_NETLIST)
set output $::env(FLAT_NETLIST_OUT)

# CELLS AS BLACK BOXES
foreach lib [concat [kit_liberty TT {LVT RVT SLVT}] $sram_libs] {
  yosys read_liberty -lib $lib
}

# BOTH LEVELS
yosys read_verilog $engine_netlist
yosys read_verilog $top_netlist
yosys hierarchy -check -top lzc_top
yosys stat -top lzc_top

# FLATTEN
# Names keep the hierarchy with the separator of the netlists and parasitics (u_engine0/u_fifo/...).
yosys flatten -separator / -noscopeinfo
yosys select -assert-none t:lzc_engine
yosys stat
yosys write_verilog -noattr -noexpr -nohex -nodec $output
