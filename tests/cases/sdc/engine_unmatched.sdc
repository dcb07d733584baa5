# Bad constraints: the real SDC plus a false path from a port that the engine does not have.
source constraints/lzc_engine.sdc
set_false_path -from [get_ports word_valid_q]
