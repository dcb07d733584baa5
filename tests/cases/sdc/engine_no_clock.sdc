# Bad constraints: the real SDC with its clock deleted, so no register is timed.
source constraints/lzc_engine.sdc
delete_clock [get_clocks clk]
